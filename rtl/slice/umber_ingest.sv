module umber_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // channel pins
  input  logic [127:0] ch_data,
  input  logic [3:0]   ch_sop,
  input  logic [3:0]   ch_valid,
  output logic [3:0]   ch_ready,
  input  logic [3:0]   ch_admit,

  // plane headers to the sequencer
  output logic         plane_start_valid,
  output logic [1:0]   plane_start_lane,
  output logic [31:0]  plane_start_header,
  output logic         plane_start_credited,
  input  logic         plane_start_ready,
  input  logic         plane_start_drop,
  input  logic [2:0]   plane_start_buffer,

  output logic         plane_done_valid,
  output logic [2:0]   plane_done_buffer,

  // bank that the staging read will probably use next cycle
  input  logic         read_hint_valid,
  input  logic [1:0]   read_hint_bank,

  // staging write
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  input  logic         write_done
);

  logic [3:0]            header_pending;
  logic [3:0][31:0]      header_word;
  logic [3:0]            header_credited;
  logic [3:0]            header_answer;

  logic [3:0]            beat_full;
  logic [3:0][1:0]       beat_bank;
  logic [3:0][7:0]       beat_row;
  logic [3:0][2:0]       beat_buffer;
  logic [3:0]            beat_last;
  logic [7:0][127:0]     slot_beats;
  logic [3:0]            beat_written;

  logic                  answered;
  logic [3:0]            present_request;
  logic [3:0]            present_grant;
  logic [1:0]            present_index;

  logic [3:0]            write_request;
  logic [3:0]            write_grant;
  logic [1:0]            write_index;
  logic [1:0]            write_pointer;
  logic                  write_retry;
  logic [1:0]            write_last_served;
  logic [2:0]            write_buffer;
  logic                  write_last;
  logic [7:0]            write_select;
  logic [1:0]            chosen_bank;
  logic [7:0]            chosen_row;
  logic [2:0]            chosen_buffer;
  logic                  chosen_last;

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    umber_ingest_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ch_data(ch_data[32*lane+:32]),
      .ch_sop(ch_sop[lane]),
      .ch_valid(ch_valid[lane]),
      .ch_ready(ch_ready[lane]),
      .ch_admit(ch_admit[lane]),
      .header_pending(header_pending[lane]),
      .header_word(header_word[lane]),
      .header_credited(header_credited[lane]),
      .header_answer(header_answer[lane]),
      .header_drop(plane_start_drop),
      .header_buffer(plane_start_buffer),
      .beat_full(beat_full[lane]),
      .beat_bank(beat_bank[lane]),
      .beat_row(beat_row[lane]),
      .beat_buffer(beat_buffer[lane]),
      .beat_last(beat_last[lane]),
      .slot_beats(slot_beats[2*lane+:2]),
      .beat_written(beat_written[lane])
    );

    assign header_answer[lane] = answered & (plane_start_lane == 2'(lane));
    assign beat_written[lane] = write_done & (write_select[2*lane] | write_select[2*lane+1]);
  end

  // header presentation, one lane at a time
  assign answered = plane_start_valid & plane_start_ready;
  assign present_request = header_pending & ~header_answer;

  umber_round_robin u_present_arbiter (
    .request(present_request),
    .last(plane_start_lane),
    .grant(present_grant),
    .index(present_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_start_valid <= 1'b0;
      plane_start_lane <= '0;
    end
    else if (!plane_start_valid || answered) begin
      plane_start_valid <= |present_grant;
      plane_start_lane <= present_index;
    end
  end

  assign plane_start_header = header_word[plane_start_lane];
  assign plane_start_credited = header_credited[plane_start_lane];

  // write arbitration picks a lane one cycle ahead and leaves out the bank
  // that dispatch is expected to read then. staging cancels the write if a
  // read starts on that bank, and the lane may be picked again at once
  // because its beat is still the oldest.
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    assign write_request[lane] = beat_full[lane]
                               & !beat_written[lane]
                               & !(read_hint_valid & (beat_bank[lane] == read_hint_bank));

    // one select per lane and slot keeps each on a single 128-bit word. bank
    // bit 0 names the slot, because beats fill the two slots in turn.
    always_ff @(posedge clk) begin
      write_select[2*lane] <= write_grant[lane] & !beat_bank[lane][0];
      write_select[2*lane+1] <= write_grant[lane] & beat_bank[lane][0];
    end
  end

  // a lane whose write was cancelled goes first again, so that one lane cannot
  // lose its turn to reads several times in a row
  assign write_retry = write_valid & !write_done;
  assign write_last_served = write_retry ? write_pointer - 2'd1 : write_pointer;

  umber_round_robin u_write_arbiter (
    .request(write_request),
    .last(write_last_served),
    .grant(write_grant),
    .index(write_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
    end
    else begin
      write_valid <= |write_grant;
      if (|write_grant)
        write_pointer <= write_index;
    end
  end

  always_comb begin
    chosen_bank = '0;
    chosen_row = '0;
    chosen_buffer = '0;
    chosen_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (write_grant[lane]) begin
        chosen_bank = chosen_bank | beat_bank[lane];
        chosen_row = chosen_row | beat_row[lane];
        chosen_buffer = chosen_buffer | beat_buffer[lane];
        chosen_last = chosen_last | beat_last[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= chosen_bank;
    write_row <= chosen_row;
    write_buffer <= chosen_buffer;
    write_last <= chosen_last;
  end

  // the chosen lane holds its beat until written, so the data is muxed late
  always_comb begin
    write_data = '0;
    for (int word = 0; word < 8; word++) begin
      if (write_select[word])
        write_data = write_data | slot_beats[word];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      plane_done_valid <= 1'b0;
    else
      plane_done_valid <= write_done & write_last;
    plane_done_buffer <= write_buffer;
  end

endmodule
