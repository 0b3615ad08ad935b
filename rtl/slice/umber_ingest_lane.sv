module umber_ingest_lane
  import umber_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // channel pins
  input  logic [31:0]  ch_data,
  input  logic         ch_sop,
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic         ch_admit,

  // header toward the sequencer
  output logic         header_pending,
  output logic [31:0]  header_word,
  output logic         header_credited,
  input  logic         header_answer,
  input  logic         header_drop,
  input  logic [2:0]   header_buffer,

  // oldest full beat toward the staging write
  output logic         beat_full,
  output logic [1:0]   beat_bank,
  output logic [7:0]   beat_row,
  output logic [2:0]   beat_buffer,
  output logic         beat_last,
  output logic [1:0][127:0] slot_beats,
  input  logic         beat_written
);

  typedef enum logic [1:0] {
    LANE_HEADER,
    LANE_WAIT,
    LANE_DATA,
    LANE_DISCARD
  } lane_state_t;

  lane_state_t state;

  logic [31:0] word_data;
  logic        word_sop;
  logic        word_valid;
  logic        word_credited;
  logic        ready_sent;
  logic        admit_seen;

  logic [9:0]  word_count;
  logic [24:0] header_bits;
  logic [7:0]  fill_row;
  logic [2:0]  plane_buffer;
  logic        fill_slot;
  logic [1:0]  write_count;

  logic [1:0]            slot_full;
  logic [1:0][3:0][31:0] slot_data;
  logic [1:0][7:0]       slot_row;
  logic [1:0][2:0]       slot_buffer;
  logic [1:0]            slot_last;

  logic accept;
  logic header_seen;
  logic data_seen;
  logic store;
  logic plane_end;
  logic beat_complete;
  logic waiting_next;
  logic [1:0] slots_held;
  logic [2:0] words_due;
  logic space;

  // pin registers
  always_ff @(posedge clk) begin
    word_data <= ch_data;
    word_sop <= ch_sop;
    word_valid <= ch_valid;
    word_credited <= admit_seen;
  end

  assign accept = word_valid & ready_sent;
  assign header_seen = accept & word_sop & (state == LANE_HEADER);
  assign data_seen = accept & (state != LANE_HEADER);
  assign store = data_seen & ((state == LANE_WAIT) | (state == LANE_DATA));
  assign plane_end = data_seen & (word_count == 10'(WORDS_PER_PLANE - 1));
  assign beat_complete = store & (state == LANE_DATA) & (word_count[1:0] == 2'd3);

  // plane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LANE_HEADER;
    end
    else begin
      case (state)
        LANE_HEADER: begin
          if (header_seen)
            state <= LANE_WAIT;
        end
        LANE_WAIT: begin
          if (header_answer && header_drop)
            state <= LANE_DISCARD;
          else if (header_answer)
            state <= LANE_DATA;
        end
        default: begin
          if (plane_end)
            state <= LANE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plane_end)
      word_count <= '0;
    else if (data_seen)
      word_count <= word_count + 10'd1;
  end

  // header fields, the other bits are zero by protocol
  always_ff @(posedge clk) begin
    if (header_seen)
      header_bits <= {word_data[31:29], word_data[21:0]};
  end

  assign header_pending = state == LANE_WAIT;
  assign header_word = {header_bits[24:22], 7'd0, header_bits[21:0]};

  // a host header may use a credit only if the pulse was on ch_admit at an
  // edge before the one that took the header, because the controller cannot
  // have sent it against a pulse that it had not yet seen. the mark is taken
  // with the word, so it covers the edges before it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      admit_seen <= 1'b0;
    else if (ch_admit)
      admit_seen <= 1'b1;
    else if (header_seen && word_data[31:29] == KIND_HOST && word_credited)
      admit_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (header_seen)
      header_credited <= word_credited;
  end

  // plane buffer rows, b * 36 is {b, b, 2'b00}
  always_ff @(posedge clk) begin
    if (header_answer) begin
      plane_buffer <= header_buffer;
      fill_row <= {header_buffer, header_buffer, 2'b00};
    end
    else if (beat_complete && word_count[3:2] == 2'd3) begin
      fill_row <= fill_row + 8'd1;
    end
  end

  // beat slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic        word_enable;
      logic        word_clk;
      logic [31:0] word;

      assign word_enable = !rst_n | (store & (fill_slot == 1'(slot)) & (word_count[1:0] == 2'(position)));

      umber_clock_gate u_gate (
        .clk(clk),
        .enable(word_enable),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= word_data;
      end

      assign slot_data[slot][position] = word;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_complete) begin
      slot_row[fill_slot] <= fill_row;
      slot_buffer[fill_slot] <= plane_buffer;
      slot_last[fill_slot] <= plane_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
      write_count <= '0;
    end
    else begin
      if (beat_complete) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
      if (beat_written) begin
        slot_full[write_count[0]] <= 1'b0;
        write_count <= write_count + 2'd1;
      end
    end
  end

  // every plane is a whole number of rows, so the count of beats written
  // gives both the bank and the slot of the oldest beat. the staging write
  // picks the slot from its own registered bank.
  assign beat_full = slot_full[write_count[0]];
  assign beat_bank = write_count;
  assign beat_row = slot_row[write_count[0]];
  assign beat_buffer = slot_buffer[write_count[0]];
  assign beat_last = slot_last[write_count[0]];
  assign slot_beats = slot_data;

  // ready is registered, so the word in the pin register and one on the pins
  // are counted as already arriving because neither can be refused.
  assign slots_held = {1'b0, slot_full[0]} + {1'b0, slot_full[1]} - {1'b0, beat_written};
  assign words_due = {1'b0, word_count[1:0]} + {2'b00, accept} + {2'b00, ch_ready};
  assign space = (slots_held == 2'd0) | ((slots_held == 2'd1) & (words_due <= 3'd3));

  assign waiting_next = header_seen | ((state == LANE_WAIT) & !header_answer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_ready <= 1'b0;
      ready_sent <= 1'b0;
    end
    else begin
      ch_ready <= space & !waiting_next;
      ready_sent <= ch_ready;
    end
  end

  // the state is arbitrary from power-up until the slice's first reset, which lasts at least
  // 16 cycles. a shorter low on rst_n before it comes from the registers' power-up values, so
  // the checks start once rst_n has been low for 16 cycles in a row.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    else
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && store && state == LANE_WAIT)
      assert (word_count[1:0] != 2'd3);
    if (rst_n && reset_seen && beat_complete)
      assert (!slot_full[fill_slot]);
    if (rst_n && reset_seen && beat_complete && !slot_full[write_count[0]])
      assert (fill_slot == write_count[0] && word_count[3:2] == write_count);
  end

endmodule
