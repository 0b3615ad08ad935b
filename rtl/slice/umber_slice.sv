module umber_slice
  import umber_pkg::*;
#(
  parameter int TRACKED_CODEWORDS = CODEWORDS_PER_SLICE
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
  output logic         rbq_urgent,
  input  logic         rbm_valid,
  input  logic [3:0]   rbm_die,
  input  logic [17:0]  rbm_row,
  input  logic [3:0]   rbm_skip,
  input  logic         rbm_urgent,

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

  logic         rst_n;
  logic [1:0]   slice_source;
  logic         enable;
  logic [3:0]   steps;

  logic         status_valid;
  logic [7:0]   status_entry;
  logic         status_ok;

  logic         member_valid;
  logic [3:0]   member_die;
  logic [17:0]  member_row;
  logic [3:0]   member_skip;

  logic [3:0]   admit;

  logic         plane_start_valid;
  logic [1:0]   plane_start_lane;
  logic [31:0]  plane_start_header;
  logic         plane_start_credited;
  logic         plane_start_ready;
  logic         plane_start_drop;
  logic [2:0]   plane_start_buffer;
  logic         plane_done_valid;
  logic [2:0]   plane_done_buffer;

  logic [2:0]       cand_valid;
  logic [2:0][7:0]  cand_entry;
  logic [2:0][2:0]  cand_buffer;
  logic [2:0]       cand_take;
  logic             release_valid;
  logic [2:0]       release_buffer;

  logic         read_valid;
  logic [1:0]   read_bank;
  logic [7:0]   read_row;
  logic [127:0] read_data;
  logic         read_hint_valid;
  logic [1:0]   read_hint_bank;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         write_done;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_lane;
  logic [1:0]   cmd_op;
  logic [3:0]   cmd_step;
  logic [7:0]   cmd_entry;
  logic [3:0]   cmd_die;
  logic [17:0]  cmd_row;

  logic         request_valid;
  logic         request_ready;
  logic [7:0]   request_entry;
  logic [1:0]   request_lane;
  logic [3:0]   request_die;
  logic [17:0]  request_row;

  logic         table_request;
  logic         table_write;
  logic [5:0]   table_address;
  logic [27:0]  table_write_data;
  logic         table_grant;
  logic [27:0]  table_read_data;

  logic         ctx_read_valid;
  logic [8:0]   ctx_read_address;
  logic         ctx_read_done;
  logic [31:0]  ctx_read_data;

  logic [15:0]  entries_in_use;
  logic [15:0]  stray_count;
  logic [15:0]  dropped_count;
  logic [15:0]  retired_count;

`ifdef UMBER_FINAL
  logic         tick;
  logic         member_urgent;
  logic         order_urgent;
  logic         request_urgent;
  logic         request_taken;
`endif

  // pin registers of the sequencer's inputs and outputs
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    slice_source <= slice_id;
    enable <= cfg_enable;
    steps <= cfg_steps;
    status_valid <= sts_valid;
    status_entry <= sts_entry;
    status_ok <= sts_ok;
    member_valid <= rbm_valid;
    member_die <= rbm_die;
    member_row <= rbm_row;
    member_skip <= rbm_skip;
`ifdef UMBER_FINAL
    tick <= age_tick;
    member_urgent <= rbm_urgent;
`endif
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      ch_admit <= '0;
    else
      ch_admit <= admit;
  end

`ifdef UMBER_FINAL
  // the sequencer keeps the request, and its entry in use, until the engine takes it from
  // the pin register, so that the next request is loaded, and its urgency decided, only once
  // rbq_* is free. the acceptance reaches the sequencer a cycle later through this register
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      request_taken <= 1'b0;
    else
      request_taken <= rbq_valid & rbq_ready;
  end

  assign request_ready = request_taken;
`else
  // the rebuild request register takes a new request only when empty, so
  // rbq_ready reaches nothing but its valid bit.
  assign request_ready = !rbq_valid;
`endif

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      rbq_valid <= 1'b0;
    else if (rbq_valid)
      rbq_valid <= !rbq_ready;
`ifdef UMBER_FINAL
    else
      rbq_valid <= request_valid & !request_taken;
`else
    else
      rbq_valid <= request_valid;
`endif
  end

  always_ff @(posedge core_clk) begin
    if (!rbq_valid) begin
      rbq_entry <= request_entry;
      rbq_lane <= request_lane;
      rbq_die <= request_die;
      rbq_row <= request_row;
`ifdef UMBER_FINAL
      rbq_urgent <= request_urgent;
`endif
    end
  end

`ifdef UMBER_FINAL
  // urgency of the last member order, which every member plane in the slice belongs to
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      order_urgent <= 1'b0;
    else if (member_valid)
      order_urgent <= member_urgent;
  end
`else
  // base revision
  assign dsp_req_urgent = 1'b0;
  assign rbq_urgent = 1'b0;
`endif

  // chains are stitched by the flow
  assign scan_out = '0;

  umber_ingest u_ingest (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ch_data(ch_data),
    .ch_sop(ch_sop),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_admit(ch_admit),
    .plane_start_valid(plane_start_valid),
    .plane_start_lane(plane_start_lane),
    .plane_start_header(plane_start_header),
    .plane_start_credited(plane_start_credited),
    .plane_start_ready(plane_start_ready),
    .plane_start_drop(plane_start_drop),
    .plane_start_buffer(plane_start_buffer),
    .plane_done_valid(plane_done_valid),
    .plane_done_buffer(plane_done_buffer),
    .read_hint_valid(read_hint_valid),
    .read_hint_bank(read_hint_bank),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_done(write_done)
  );

  umber_staging u_staging (
    .clk(core_clk),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_done(write_done)
  );

  umber_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_source),
    .dsp_data(dsp_data),
    .dsp_tag(dsp_tag),
    .dsp_last(dsp_last),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_req(dsp_req),
    .dsp_req_tag(dsp_req_tag),
`ifdef UMBER_FINAL
    .dsp_req_urgent(dsp_req_urgent),
    .order_urgent(order_urgent),
`endif
    .dsp_gnt(dsp_gnt),
    .cand_valid(cand_valid),
    .cand_entry(cand_entry),
    .cand_buffer(cand_buffer),
    .cand_take(cand_take),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_data(read_data),
    .read_hint_valid(read_hint_valid),
    .read_hint_bank(read_hint_bank)
  );

  umber_reread u_reread (
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_lane(cmd_lane),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_entry(cmd_entry),
    .cmd_die(cmd_die),
    .cmd_row(cmd_row),
    .rr_cmd(rr_cmd),
    .rr_valid(rr_valid),
    .rr_ready(rr_ready),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data)
  );

  umber_slice_config #(
    .TRACKED_CODEWORDS(TRACKED_CODEWORDS)
  ) u_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[27:0]),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data),
    .ctx_read_valid(ctx_read_valid),
    .ctx_read_address(ctx_read_address),
    .ctx_read_done(ctx_read_done),
    .ctx_read_data(ctx_read_data),
    .entries_in_use(entries_in_use),
    .stray_count(stray_count),
    .dropped_count(dropped_count),
    .retired_count(retired_count)
  );

  umber_sequencer #(
    .TRACKED_CODEWORDS(TRACKED_CODEWORDS)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(rst_n),
    .slice_id(slice_source),
    .cfg_enable(enable),
    .cfg_steps(steps),
    .scan_en(scan_en),
`ifdef UMBER_FINAL
    .age_tick(tick),
`endif
    .admit(admit),
    .plane_start_valid(plane_start_valid),
    .plane_start_lane(plane_start_lane),
    .plane_start_header(plane_start_header),
    .plane_start_credited(plane_start_credited),
    .plane_start_ready(plane_start_ready),
    .plane_start_drop(plane_start_drop),
    .plane_start_buffer(plane_start_buffer),
    .plane_done_valid(plane_done_valid),
    .plane_done_buffer(plane_done_buffer),
    .cand_valid(cand_valid),
    .cand_entry(cand_entry),
    .cand_buffer(cand_buffer),
    .cand_take(cand_take),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .sts_valid(status_valid),
    .sts_entry(status_entry),
    .sts_ok(status_ok),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_lane(cmd_lane),
    .cmd_op(cmd_op),
    .cmd_step(cmd_step),
    .cmd_entry(cmd_entry),
    .cmd_die(cmd_die),
    .cmd_row(cmd_row),
    .rbq_valid(request_valid),
    .rbq_ready(request_ready),
    .rbq_entry(request_entry),
    .rbq_lane(request_lane),
    .rbq_die(request_die),
    .rbq_row(request_row),
`ifdef UMBER_FINAL
    .rbq_urgent(request_urgent),
`endif
    .rbm_valid(member_valid),
    .rbm_die(member_die),
    .rbm_row(member_row),
    .rbm_skip(member_skip),
    .ctx_read_valid(ctx_read_valid),
    .ctx_read_address(ctx_read_address),
    .ctx_read_done(ctx_read_done),
    .ctx_read_data(ctx_read_data),
    .entries_in_use(entries_in_use),
    .stray_count(stray_count),
    .dropped_count(dropped_count),
    .retired_count(retired_count)
  );

endmodule
