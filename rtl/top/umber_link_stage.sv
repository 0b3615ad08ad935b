module umber_link_stage #(
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             in_fire;
  logic             skid_clock;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid & !skid_valid;
  assign main_load = !main_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (main_load)
        main_valid <= skid_valid | in_fire;
      skid_valid <= !main_load & (skid_valid | in_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (main_load)
      main_data <= skid_valid ? skid_data : in_data;
  end

  // the skid register follows the input while it is empty and stops when it holds a beat,
  // so its clock gate needs no input from the output side
  umber_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
