module umber_reread
  import umber_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // commands from the sequencer
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_lane,
  input  logic [1:0]   cmd_op,
  input  logic [3:0]   cmd_step,
  input  logic [7:0]   cmd_entry,
  input  logic [3:0]   cmd_die,
  input  logic [17:0]  cmd_row,

  // command pins
  output logic [255:0] rr_cmd,
  output logic [3:0]   rr_valid,
  input  logic [3:0]   rr_ready,

  // retry-table access for configuration
  input  logic         table_request,
  input  logic         table_write,
  input  logic [5:0]   table_address,
  input  logic [27:0]  table_write_data,
  output logic         table_grant,
  output logic [27:0]  table_read_data
);

  localparam int FIELD_BITS = COMMAND_BITS - OFFSET_BITS;

  logic [3:0][1:0]                 queue_count;
  logic [3:0][FIELD_BITS-1:0]      queue_head;
  logic [3:0][FIELD_BITS-1:0]      queue_tail;
  logic [3:0]                      push;
  logic [3:0]                      pop;

  logic [FIELD_BITS-1:0]           command;
  logic [3:0]                      select_request;
  logic [3:0]                      select_grant;
  logic [1:0]                      select_index;
  logic [1:0]                      select_pointer;
  logic [3:0]                      head_member;
  logic [3:0][3:0]                 head_die;

  logic                            lookup_valid;
  logic [1:0]                      lookup_lane;
  logic                            lookup_member;
  logic [3:0]                      lookup_die;
  logic                            lookup_uses_table;

  logic                            loaded_valid;
  logic [1:0]                      loaded_lane;
  logic                            loaded_member;

  logic [27:0]                     table_data;

  // command fields as they sit in rr_cmd[63:28]
  assign command = {cmd_op, cmd_step, cmd_entry, cmd_die, cmd_row};
  assign cmd_ready = queue_count[cmd_lane] != 2'd2;

  // two-entry queue per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    assign push[lane] = cmd_valid & cmd_ready & (cmd_lane == 2'(lane));
    assign pop[lane] = lookup_valid & (lookup_lane == 2'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_count[lane] <= '0;
      else
        queue_count[lane] <= queue_count[lane] + {1'b0, push[lane]} - {1'b0, pop[lane]};
    end

    always_ff @(posedge clk) begin
      if (push[lane] && (queue_count[lane] == 2'd0 || (queue_count[lane] == 2'd1 && pop[lane])))
        queue_head[lane] <= command;
      else if (pop[lane] && queue_count[lane] == 2'd2)
        queue_head[lane] <= queue_tail[lane];
      if (push[lane] && (queue_count[lane] == 2'd2 || (queue_count[lane] == 2'd1 && !pop[lane])))
        queue_tail[lane] <= command;
    end

    assign head_member[lane] = queue_head[lane][FIELD_BITS-1-:2] == OP_MEMBER;
    assign head_die[lane] = queue_head[lane][ROW_BITS+:DIE_BITS];

    assign select_request[lane] = (queue_count[lane] != 2'd0)
                                & !rr_valid[lane]
                                & !(lookup_valid & (lookup_lane == 2'(lane)))
                                & !(loaded_valid & (loaded_lane == 2'(lane)));
  end

  // one lane a cycle, round robin, looked up in the retry table next cycle
  umber_round_robin u_select_arbiter (
    .request(select_request),
    .last(select_pointer),
    .grant(select_grant),
    .index(select_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      select_pointer <= '0;
    end
    else begin
      lookup_valid <= |select_grant;
      if (|select_grant)
        select_pointer <= select_index;
    end
    lookup_lane <= select_index;
    lookup_member <= head_member[select_index];
    lookup_die <= head_die[select_index];
  end

  // the lookup wins the table port and configuration waits
  assign lookup_uses_table = lookup_valid & !lookup_member;
  assign table_grant = table_request & !lookup_uses_table;

  umber_sram_64x28 u_retry_table (
    .clk(clk),
    .enable(lookup_uses_table | table_grant),
    .write(table_grant & table_write),
    .address(lookup_uses_table ? {lookup_lane, lookup_die} : table_address),
    .write_data(table_write_data),
    .read_data(table_data)
  );

  assign table_read_data = table_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded_valid <= 1'b0;
    else
      loaded_valid <= lookup_valid;
    loaded_lane <= lookup_lane;
    loaded_member <= lookup_member;
  end

  // command fields leave the queue for the output register with the lookup
  // and the offsets follow a cycle later, while rr_valid is still low.
  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    logic offsets_arrive;

    assign offsets_arrive = loaded_valid & (loaded_lane == 2'(lane));

    always_ff @(posedge clk) begin
      if (pop[lane])
        rr_cmd[64*lane+OFFSET_BITS+:FIELD_BITS] <= queue_head[lane];
      if (offsets_arrive)
        rr_cmd[64*lane+:OFFSET_BITS] <= loaded_member ? '0 : table_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        rr_valid[lane] <= 1'b0;
      else if (offsets_arrive)
        rr_valid[lane] <= 1'b1;
      else if (rr_ready[lane])
        rr_valid[lane] <= 1'b0;
    end
  end

endmodule
