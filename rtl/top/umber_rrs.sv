module umber_rrs
  import umber_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // channel read streams
  input  logic [511:0] ch_data,
  input  logic [15:0]  ch_sop,
  input  logic [15:0]  ch_valid,
  output logic [15:0]  ch_ready,
  output logic [15:0]  ch_admit,

  // reread commands
  output logic [1023:0] rr_cmd,
  output logic [15:0]  rr_valid,
  input  logic [15:0]  rr_ready,

  // decoder links and status
  output logic [767:0] dec_data,
  output logic [65:0]  dec_tag,
  output logic [5:0]   dec_last,
  output logic [5:0]   dec_valid,
  input  logic [5:0]   dec_ready,
  input  logic [5:0]   dec_sts_valid,
  output logic [5:0]   dec_sts_ready,
  input  logic [65:0]  dec_sts_tag,
  input  logic [5:0]   dec_sts_ok,

  // rebuilt data to the host buffer
  output logic [127:0] rb_data,
  output logic [10:0]  rb_tag,
  output logic         rb_last,
  output logic         rb_valid,
  input  logic         rb_ready,

  // configuration
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
