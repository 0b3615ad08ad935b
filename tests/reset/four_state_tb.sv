`timescale 1ps/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #588 core_clk = ~core_clk;
  always #1250 hclk = ~hclk;

  // quiet but known inputs
  logic [511:0] ch_data = '0;
  logic [15:0] ch_sop = '0;
  logic [15:0] ch_valid = '0;
  wire [15:0] ch_ready;
  wire [15:0] ch_admit;
  wire [1023:0] rr_cmd;
  wire [15:0] rr_valid;
  logic [15:0] rr_ready = '1;
  wire [767:0] dec_data;
  wire [65:0] dec_tag;
  wire [5:0] dec_last;
  wire [5:0] dec_valid;
  logic [5:0] dec_ready = '1;
  logic [5:0] dec_sts_valid = '0;
  wire [5:0] dec_sts_ready;
  logic [65:0] dec_sts_tag = '0;
  logic [5:0] dec_sts_ok = '0;
  wire [127:0] rb_data;
  wire [10:0] rb_tag;
  wire rb_last;
  wire rb_valid;
  logic rb_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  umber_rrs dut (.*);

  // the bad case of the check itself: resets that never come
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      hresetn = 1'b1;
    end
  end

  // every valid, ready, credit, last and response output
  wire [88:0] control = {ch_ready, ch_admit, rr_valid, dec_last, dec_valid, dec_sts_ready, rb_last, rb_valid, ahb_hreadyout, ahb_hresp};

  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if ($isunknown(control)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t ps: %b", $time, control);
      end
    end
  end

  // reset both domains, check from the point where reset has acted
  initial begin
    repeat (12) @(posedge core_clk);
    checking = 1'b1;
    repeat (20) @(posedge core_clk);
    hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    if (unknown_cycles == 0 && checked_cycles > 200)
      $display("FOUR STATE PASS: %0d cycles, no unknown control output", checked_cycles);
    else
      $display("FOUR STATE FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
