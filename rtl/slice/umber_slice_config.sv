module umber_slice_config #(
  parameter int TRACKED_CODEWORDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // configuration pins
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [27:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // retry-table port, shared with the reread generator
  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_address,
  output logic [27:0] table_write_data,
  input  logic        table_grant,
  input  logic [27:0] table_read_data,

  // context table through the sequencer
  output logic        ctx_read_valid,
  output logic [8:0]  ctx_read_address,
  input  logic        ctx_read_done,
  input  logic [31:0] ctx_read_data,

  input  logic [15:0] entries_in_use,
  input  logic [15:0] stray_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] retired_count
);

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [27:0] access_data;

  logic        is_table;
  logic        is_counter;
  logic        is_context;
  logic        answer_now;
  logic [15:0] counter_value;

  logic        table_reading;
  logic        context_waiting;

  // pin registers
  always_ff @(posedge clk) begin
    access_valid <= cfg_valid;
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // slice address map, in 32-bit words
  assign is_table = access_address[9:6] == 4'h0;
  assign is_counter = access_address[9:2] == 8'h10;
  assign is_context = access_address[9] & ({1'b0, access_address[8:1]} < 9'(TRACKED_CODEWORDS)) & !access_write;

  always_comb begin
    case (access_address[1:0])
      2'd0: counter_value = entries_in_use;
      2'd1: counter_value = stray_count;
      2'd2: counter_value = dropped_count;
      default: counter_value = retired_count;
    endcase
  end

  // retry-table access waits for a free port cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_request <= 1'b0;
    else if (access_valid && is_table)
      table_request <= 1'b1;
    else if (table_grant)
      table_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_valid && is_table) begin
      table_write <= access_write;
      table_address <= access_address[5:0];
      table_write_data <= access_data;
    end
  end

  // context word read, answered within 12 cycles
  assign ctx_read_valid = access_valid & is_context;
  assign ctx_read_address = access_address[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_reading <= 1'b0;
      context_waiting <= 1'b0;
    end
    else begin
      table_reading <= table_grant & !table_write;
      if (ctx_read_valid)
        context_waiting <= 1'b1;
      else if (ctx_read_done)
        context_waiting <= 1'b0;
    end
  end

  // counters, writes to read-only words and unmapped words are answered at
  // once. read data is only meaningful in the cfg_done cycle.
  assign answer_now = access_valid & !is_table & !is_context;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= answer_now | (table_grant & table_write) | table_reading | (context_waiting & ctx_read_done);
  end

  always_ff @(posedge clk) begin
    if (table_reading)
      cfg_rdata <= {4'h0, table_read_data};
    else if (context_waiting)
      cfg_rdata <= ctx_read_data;
    else if (answer_now && is_counter && !access_write)
      cfg_rdata <= {16'h0000, counter_value};
    else
      cfg_rdata <= '0;
  end

endmodule
