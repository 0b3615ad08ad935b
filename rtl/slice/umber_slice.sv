module umber_slice
  import umber_pkg::*;
#(
  parameter int TRACKED_CODEWORDS = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   slice_id,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_steps,

  // channel read streams
  input  logic [127:0] ch_data,
  input  logic [3:0]   ch_sop,
  input  logic [3:0]   ch_valid,
  output logic [3:0]   ch_ready,
  output logic [3:0]   ch_admit,

  // reread commands
  output logic [255:0] rr_cmd,
  output logic [3:0]   rr_valid,
  input  logic [3:0]   rr_ready,

  // link to the crossbar
  output logic [127:0] dsp_data,
  output logic [10:0]  dsp_tag,
  output logic         dsp_last,
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [2:0]   dsp_req,
  output logic [23:0]  dsp_req_tag,
  output logic         dsp_req_urgent,
  input  logic [2:0]   dsp_gnt,

  // decoder status
  input  logic         sts_valid,
  input  logic [7:0]   sts_entry,
  input  logic         sts_ok,

  // rebuild request and member order
  output logic         rbq_valid,
  input  logic         rbq_ready,
  output logic [7:0]   rbq_entry,
  output logic [1:0]   rbq_lane,
  output logic [3:0]   rbq_die,
  output logic [17:0]  rbq_row,
  input  logic         rbm_valid,
  input  logic [3:0]   rbm_die,
  input  logic [17:0]  rbm_row,
  input  logic [3:0]   rbm_skip,

  // configuration access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,

  input  logic         age_tick,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
