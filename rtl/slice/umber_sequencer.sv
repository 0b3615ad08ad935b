module umber_sequencer
  import umber_pkg::*;
#(
  parameter int TRACKED_CODEWORDS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slice_id,
  input  logic             cfg_enable,
  input  logic [3:0]       cfg_steps,
  input  logic             scan_en,
`ifdef UMBER_FINAL
  input  logic             age_tick,
`endif

  // host read credits, one-cycle pulse per lane
  output logic [3:0]       admit,

  // plane header from ingest, one lane at a time
  input  logic             plane_start_valid,
  input  logic [1:0]       plane_start_lane,
  input  logic [31:0]      plane_start_header,
  input  logic             plane_start_credited,
  output logic             plane_start_ready,
  output logic             plane_start_drop,
  output logic [2:0]       plane_start_buffer,

  // plane fully written to staging
  input  logic             plane_done_valid,
  input  logic [2:0]       plane_done_buffer,

  // dispatch candidates, one per class
  output logic [2:0]       cand_valid,
  output logic [2:0][7:0]  cand_entry,
  output logic [2:0][2:0]  cand_buffer,
  input  logic [2:0]       cand_take,

  // plane buffer freed by dispatch after its last staging read
  input  logic             release_valid,
  input  logic [2:0]       release_buffer,

  // decoder status
  input  logic             sts_valid,
  input  logic [7:0]       sts_entry,
  input  logic             sts_ok,

  // commands to the reread generator
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [1:0]       cmd_lane,
  output logic [1:0]       cmd_op,
  output logic [3:0]       cmd_step,
  output logic [7:0]       cmd_entry,
  output logic [3:0]       cmd_die,
  output logic [17:0]      cmd_row,

  // rebuild request and member order
  output logic             rbq_valid,
  input  logic             rbq_ready,
  output logic [7:0]       rbq_entry,
  output logic [1:0]       rbq_lane,
  output logic [3:0]       rbq_die,
  output logic [17:0]      rbq_row,
`ifdef UMBER_FINAL
  output logic             rbq_urgent,
`endif
  input  logic             rbm_valid,
  input  logic [3:0]       rbm_die,
  input  logic [17:0]      rbm_row,
  input  logic [3:0]       rbm_skip,

  // context table read for configuration
  input  logic             ctx_read_valid,
  input  logic [8:0]       ctx_read_address,
  output logic             ctx_read_done,
  output logic [31:0]      ctx_read_data,

  // counters
  output logic [15:0]      entries_in_use,
  output logic [15:0]      stray_count,
  output logic [15:0]      dropped_count,
  output logic [15:0]      retired_count
);

  localparam int ENTRIES = TRACKED_CODEWORDS;
  localparam int INDEX_BITS = (ENTRIES > 128) ? 8 : 7;
  localparam int TABLE = 1 << INDEX_BITS;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_BITS = INDEX_BITS - 3;

  // entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_CREDIT = 3'd1;
  localparam logic [2:0] ENTRY_READING = 3'd2;
  localparam logic [2:0] ENTRY_OUT = 3'd3;
  localparam logic [2:0] ENTRY_WAIT_REREAD = 3'd4;
  localparam logic [2:0] ENTRY_WAIT_SENSE = 3'd5;
  localparam logic [2:0] ENTRY_WAIT_REBUILD = 3'd6;
  localparam logic [2:0] ENTRY_REQUEST = 3'd7;

  // plane buffer states
  localparam logic [2:0] BUFFER_EMPTY = 3'd0;
  localparam logic [2:0] BUFFER_RESERVED = 3'd1;
  localparam logic [2:0] BUFFER_WAITING = 3'd2;
  localparam logic [2:0] BUFFER_FILLING = 3'd3;
  localparam logic [2:0] BUFFER_FULL = 3'd4;
  localparam logic [2:0] BUFFER_OFFERED = 3'd5;
  localparam logic [2:0] BUFFER_DRAINING = 3'd6;

  function automatic logic [2:0] rotate_first(input logic [6:0] request, input logic [2:0] start);
    logic [6:0] upper;
    logic [2:0] upper_pick;
    logic [2:0] any_pick;
    upper = request & (7'h7f << start);
    upper_pick = 3'd0;
    any_pick = 3'd0;
    for (int b = 6; b >= 0; b--) begin
      if (upper[b]) begin
        upper_pick = 3'(b);
      end
      if (request[b]) begin
        any_pick = 3'(b);
      end
    end
    return (|upper) ? upper_pick : any_pick;
  endfunction

  logic [TABLE-1:0][2:0] entry_state;
  logic [TABLE-1:0][3:0] entry_rereads;
  logic [TABLE-1:0]      entry_sensed;
  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0][2:0] entry_next_state;
  logic [ENTRIES-1:0][3:0] entry_next_rereads;
  logic [ENTRIES-1:0]      entry_next_sensed;
`ifdef UMBER_FINAL
  logic [TABLE-1:0][3:0]   entry_age;
  logic [ENTRIES-1:0]      entry_expired;
  logic [ENTRIES-1:0]      entry_handed;
  logic [ENTRIES-1:0]      age_write;
  logic [ENTRIES-1:0][3:0] entry_next_age;
`endif

  logic [6:0][2:0] buffer_state;
  logic [6:0][7:0] buffer_owner;
  logic [6:0][2:0] buffer_kind;
  logic [6:0][1:0] buffer_lane;

  logic                  spare_valid;
  logic [INDEX_BITS-1:0] spare_entry;
  logic                  command_slot_valid;
  logic [INDEX_BITS-1:0] command_slot_entry;
  logic                  command_slot_sense;
  logic [3:0]            command_slot_rereads;
  logic                  rebuild_slot_valid;
  logic [INDEX_BITS-1:0] rebuild_slot_entry;

  logic       issue_valid;
  logic       issue_member;
  logic [1:0] issue_lane;
  logic [7:0] issue_entry;
  logic [1:0] issue_op;
  logic [3:0] issue_step;
  logic [2:0] issue_first;

  logic                  rebuild_load;
  logic [INDEX_BITS-1:0] rebuild_load_entry;

  logic [3:0]  member_pending;
  logic [3:0]  member_die;
  logic [17:0] member_row;

  logic       context_pending;
  logic [8:0] context_pending_address;
  logic       context_reading;
  logic       context_reading_zero;
  logic       context_reading_word;
  logic [INDEX_BITS-1:0] context_reading_entry;

  logic [63:0]           sram_read_data;
  logic                  sram_enable;
  logic                  sram_write;
  logic [INDEX_BITS-1:0] sram_address;
  logic [63:0]           sram_write_data;

  logic [2:0] hard_pointer;
  logic [2:0] member_pointer;
  logic       soft_last;
  logic [1:0] admit_last;

  // status, registered once
  logic                  status_valid_q;
  logic [7:0]            status_entry_q;
  logic                  status_ok_q;
  logic                  status_in_range;
  logic [INDEX_BITS-1:0] status_index;
  logic                  status_hit;
  logic [2:0]            status_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid_q <= 1'b0;
    end
    else begin
      status_valid_q <= sts_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_entry_q <= sts_entry;
    status_ok_q <= sts_ok;
  end

  assign status_in_range = 32'(status_entry_q) < ENTRIES;
  assign status_index = status_entry_q[INDEX_BITS-1:0];
  assign status_hit = status_valid_q && status_in_range && entry_state[status_index] == ENTRY_OUT;

  always_comb begin
    if (entry_sensed[status_index]) begin
      status_next = ENTRY_WAIT_REBUILD;
    end
    else if (entry_rereads[status_index] < cfg_steps) begin
      status_next = ENTRY_WAIT_REREAD;
    end
    else begin
      status_next = ENTRY_WAIT_SENSE;
    end
  end

  // buffer map views
  logic [6:0] buffer_empty;
  logic [1:0] triple_free;
  logic [1:0] credit_in_triple;
  logic [3:0] credit_lane;
  logic       sense_wait;
  logic       held_triple;
  logic [6:0] single_allowed;
  logic [6:0] credit_allowed;
  logic       single_found;
  logic [2:0] single_buffer;
  logic       member_found;
  logic [2:0] member_buffer;
  logic       credit_found;
  logic [2:0] credit_buffer;
  logic       sense_found;
  logic [2:0] sense_base;

  always_comb begin
    credit_lane = '0;
    credit_in_triple = '0;
    for (int b = 0; b < 7; b++) begin
      buffer_empty[b] = buffer_state[b] == BUFFER_EMPTY;
      if (buffer_state[b] == BUFFER_WAITING && buffer_kind[b] == KIND_HOST) begin
        credit_lane[buffer_lane[b]] = 1'b1;
        if (b < 3) begin
          credit_in_triple[0] = 1'b1;
        end
        else if (b < 6) begin
          credit_in_triple[1] = 1'b1;
        end
      end
    end
    triple_free[0] = &buffer_empty[2:0];
    triple_free[1] = &buffer_empty[5:3];
  end

  // a waiting multi-sense read keeps single planes out of the triple it will take, which is
  // a free triple or else the one without a credit. the hold covers the free triple too,
  // because a credit given in the cycle a triple drains would otherwise split it again.
  // credits ignore the hold while the command register waits on the reread generator: the
  // read cannot issue then, and holding the triple would stop the host reads of every lane
  logic command_stalled;

  assign sense_wait = command_slot_valid && command_slot_sense;
  assign held_triple = triple_free[0] ? 1'b0 : (triple_free[1] ? 1'b1 : credit_in_triple[0]);
  assign command_stalled = cmd_valid && !cmd_ready;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      single_allowed[b] = buffer_empty[b];
      credit_allowed[b] = buffer_empty[b];
      if (sense_wait && b < 6 && (b >= 3) == held_triple) begin
        single_allowed[b] = 1'b0;
        if (!command_stalled) begin
          credit_allowed[b] = 1'b0;
        end
      end
      if (b < 3 && credit_in_triple[1]) begin
        credit_allowed[b] = 1'b0;
      end
      if (b >= 3 && b < 6 && credit_in_triple[0]) begin
        credit_allowed[b] = 1'b0;
      end
    end
  end

  // search from the hard-only buffer down. member reads ignore the hold for a
  // waiting multi-sense read, because the rebuild engine stalls on every member
  // held back, and a stripe asks for at most four members once per rebuild.
  always_comb begin
    single_found = 1'b0;
    single_buffer = 3'd0;
    credit_found = 1'b0;
    credit_buffer = 3'd0;
    member_found = 1'b0;
    member_buffer = 3'd0;
    for (int b = 0; b < 7; b++) begin
      if (single_allowed[b]) begin
        single_found = 1'b1;
        single_buffer = 3'(b);
      end
      if (buffer_empty[b]) begin
        member_found = 1'b1;
        member_buffer = 3'(b);
      end
      if (credit_allowed[b]) begin
        credit_found = 1'b1;
        credit_buffer = 3'(b);
      end
    end
  end

  assign sense_found = triple_free[0] || triple_free[1];
  assign sense_base = triple_free[0] ? 3'd0 : 3'd3;

  // plane header match
  logic [2:0] header_kind;
  logic [6:0] header_match;
  logic       header_found;
  logic [2:0] header_buffer;
  logic       header_accept;
  logic       host_accept;
  logic [7:0] header_owner;
  logic       write_back;

  // header bits 28 to 22 carry nothing
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0] header_spare;
  // verilator lint_on UNUSEDSIGNAL

  assign header_spare = plane_start_header[28:22];
  assign header_kind = plane_start_header[31:29];
  assign write_back = issue_valid && !issue_member;

  always_comb begin
    header_found = 1'b0;
    header_buffer = 3'd0;
    for (int b = 0; b < 7; b++) begin
      header_match[b] = buffer_state[b] == BUFFER_WAITING
        && buffer_lane[b] == plane_start_lane
        && buffer_kind[b] == header_kind
        && (header_kind == KIND_HOST ? plane_start_credited : buffer_owner[b] == plane_start_header[7:0]);
      if (header_match[b]) begin
        header_found = 1'b1;
        header_buffer = 3'(b);
      end
    end
  end

  // the context table write of a host header takes the port, so headers wait out a write-back
  assign plane_start_ready = !write_back;
  assign plane_start_drop = !header_found;
  assign plane_start_buffer = header_buffer;
  assign header_accept = plane_start_valid && plane_start_ready;
  assign host_accept = header_accept && header_found && header_kind == KIND_HOST;
  assign header_owner = buffer_owner[header_buffer];

  // the record of a host plane is written, and its entry moved on, in the cycle
  // after the header. no command issues under a header, so no write-back
  // competes for that cycle
  logic                  host_write;
  logic [INDEX_BITS-1:0] host_write_entry;
  logic [63:0]           host_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_write <= 1'b0;
    end
    else begin
      host_write <= host_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      host_write_entry <= header_owner[INDEX_BITS-1:0];
      host_write_data <= {1'b0, 25'd0, 1'b0, slice_id, header_owner, header_buffer, plane_start_lane,
        plane_start_header[21:18], plane_start_header[17:0]};
    end
  end

  // credits
  logic [3:0] lane_open;
  logic [1:0] admit_lane;
  logic       issue_open;
  logic       member_ready;
  logic       recovery_ready;
  logic       admit_fire;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_open[lane] = !credit_lane[lane] && !(plane_start_valid && plane_start_lane == 2'(lane));
    end
  end

  always_comb begin
    admit_lane = admit_last;
    for (int step = 4; step >= 1; step--) begin
      if (lane_open[2'(admit_last + 2'(step))]) begin
        admit_lane = admit_last + 2'(step);
      end
    end
  end

  assign issue_open = !issue_valid && (!cmd_valid || cmd_ready);
  assign member_ready = (|member_pending) && member_found;

  // a member read, reread or multi-sense read that has its buffers goes before a credit,
  // so that steady host reads cannot take every buffer as it drains. credits go on while
  // the command path is stalled, because the channels take commands at their own pace
  assign recovery_ready = issue_open && (member_ready
    || (command_slot_valid && (command_slot_sense ? sense_found : single_found)));

  // a header already at ingest when a credit is given was sent without it, so a
  // lane with a header waiting gets no credit in that cycle
  assign admit_fire = spare_valid && cfg_enable && credit_found && (|lane_open) && !recovery_ready;

  always_comb begin
    admit = '0;
    if (admit_fire) begin
      admit[admit_lane] = 1'b1;
    end
  end

  logic                  admit_event;
  logic [INDEX_BITS-1:0] admit_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_last <= 2'd3;
      admit_event <= 1'b0;
    end
    else begin
      admit_event <= admit_fire;
      if (admit_fire) begin
        admit_last <= admit_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_fire) begin
      admit_entry <= spare_entry;
    end
  end

  // context table port, in priority order: write-back, host record, configuration read, command, rebuild request
  logic port_open;
  logic context_in_range;
  logic context_read;
  logic member_issue;
  logic [1:0] member_lane;
  logic entry_issue;
  logic issue_any;
  logic rebuild_issue;
  logic request_accept;

  assign port_open = !write_back && !host_write && !plane_start_valid;
  assign context_in_range = 32'(context_pending_address[8:1]) < ENTRIES;
  assign context_read = context_pending && context_in_range && port_open;

  assign member_issue = issue_open && member_ready;

  always_comb begin
    member_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (member_pending[lane]) begin
        member_lane = 2'(lane);
      end
    end
  end

  assign entry_issue = issue_open && !member_ready && command_slot_valid && port_open
    && !context_read && (command_slot_sense ? sense_found : single_found);
  assign issue_any = member_issue || entry_issue;
  assign rebuild_issue = rebuild_slot_valid && !rbq_valid && !rebuild_load && port_open && !context_read
    && !entry_issue;
  assign request_accept = rbq_valid && rbq_ready;

  // dispatch candidates
  logic [6:0] hard_eligible;
  logic [6:0] member_eligible;
  logic [1:0] soft_eligible;
  logic [2:0] hard_pick;
  logic [2:0] member_pick;
  logic       soft_pick;
  logic [2:0] load_candidate;
  logic [6:0] offer;
  logic [6:0] take;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      hard_eligible[b] = buffer_state[b] == BUFFER_FULL
        && (buffer_kind[b] == KIND_HOST || buffer_kind[b] == KIND_REREAD);
      member_eligible[b] = buffer_state[b] == BUFFER_FULL && buffer_kind[b] == KIND_MEMBER;
    end
    for (int t = 0; t < 2; t++) begin
      soft_eligible[t] = buffer_state[3*t] == BUFFER_FULL
        && buffer_state[3*t+1] == BUFFER_FULL
        && buffer_state[3*t+2] == BUFFER_FULL
        && buffer_kind[3*t] == KIND_SENSE_HARD;
    end
  end

  assign hard_pick = rotate_first(hard_eligible, hard_pointer);
  assign member_pick = rotate_first(member_eligible, member_pointer);
  assign soft_pick = soft_eligible[1] && (!soft_eligible[0] || !soft_last);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      load_candidate[c] = !cand_valid[c] || cand_take[c];
    end
    offer = '0;
    if (load_candidate[CLASS_HARD] && (|hard_eligible)) begin
      offer[hard_pick] = 1'b1;
    end
    if (load_candidate[CLASS_REBUILD] && (|member_eligible)) begin
      offer[member_pick] = 1'b1;
    end
    if (load_candidate[CLASS_SOFT] && (|soft_eligible)) begin
      offer[3*int'(soft_pick)] = 1'b1;
      offer[3*int'(soft_pick)+1] = 1'b1;
      offer[3*int'(soft_pick)+2] = 1'b1;
    end
  end

  always_comb begin
    take = '0;
    if (cand_take[CLASS_HARD]) begin
      take[cand_buffer[CLASS_HARD]] = 1'b1;
    end
    if (cand_take[CLASS_REBUILD]) begin
      take[cand_buffer[CLASS_REBUILD]] = 1'b1;
    end
    if (cand_take[CLASS_SOFT]) begin
      take[cand_buffer[CLASS_SOFT]] = 1'b1;
      take[cand_buffer[CLASS_SOFT]+3'd1] = 1'b1;
      take[cand_buffer[CLASS_SOFT]+3'd2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      hard_pointer <= 3'd0;
      member_pointer <= 3'd0;
      soft_last <= 1'b1;
    end
    else begin
      if (load_candidate[CLASS_HARD]) begin
        cand_valid[CLASS_HARD] <= |hard_eligible;
      end
      if (load_candidate[CLASS_SOFT]) begin
        cand_valid[CLASS_SOFT] <= |soft_eligible;
      end
      if (load_candidate[CLASS_REBUILD]) begin
        cand_valid[CLASS_REBUILD] <= |member_eligible;
      end
      if (load_candidate[CLASS_HARD] && (|hard_eligible)) begin
        hard_pointer <= (hard_pick == 3'd6) ? 3'd0 : hard_pick + 3'd1;
      end
      if (load_candidate[CLASS_REBUILD] && (|member_eligible)) begin
        member_pointer <= (member_pick == 3'd6) ? 3'd0 : member_pick + 3'd1;
      end
      if (load_candidate[CLASS_SOFT] && (|soft_eligible)) begin
        soft_last <= soft_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_candidate[CLASS_HARD] && (|hard_eligible)) begin
      cand_entry[CLASS_HARD] <= buffer_owner[hard_pick];
      cand_buffer[CLASS_HARD] <= hard_pick;
    end
    if (load_candidate[CLASS_SOFT] && (|soft_eligible)) begin
      cand_entry[CLASS_SOFT] <= soft_pick ? buffer_owner[3] : buffer_owner[0];
      cand_buffer[CLASS_SOFT] <= soft_pick ? 3'd3 : 3'd0;
    end
    if (load_candidate[CLASS_REBUILD] && (|member_eligible)) begin
      cand_entry[CLASS_REBUILD] <= buffer_owner[member_pick];
      cand_buffer[CLASS_REBUILD] <= member_pick;
    end
  end

  // buffer map
  logic       command_accept;
  logic [6:0] reserve;
  logic [2:0] reserve_first;
  logic [7:0] reserve_owner;
  logic [1:0] reserve_lane;

  assign command_accept = cmd_valid && cmd_ready;

  logic [2:0] reserve_kind;
  logic       reserve_sense;
  logic       reserve_waiting;

  always_comb begin
    reserve = '0;
    reserve_first = single_buffer;
    reserve_owner = MEMBER_BASE | 8'(member_lane);
    reserve_lane = member_lane;
    reserve_kind = KIND_MEMBER;
    reserve_sense = 1'b0;
    reserve_waiting = 1'b0;
    if (admit_fire) begin
      reserve_first = credit_buffer;
      reserve_owner = 8'(spare_entry);
      reserve_lane = admit_lane;
      reserve_kind = KIND_HOST;
      reserve_waiting = 1'b1;
      reserve[credit_buffer] = 1'b1;
    end
    else if (member_issue) begin
      reserve_first = member_buffer;
      reserve[member_buffer] = 1'b1;
    end
    else if (entry_issue) begin
      reserve_owner = 8'(command_slot_entry);
      reserve_kind = KIND_REREAD;
      if (command_slot_sense) begin
        reserve_first = sense_base;
        reserve_sense = 1'b1;
        reserve[sense_base] = 1'b1;
        reserve[sense_base+3'd1] = 1'b1;
        reserve[sense_base+3'd2] = 1'b1;
      end
      else begin
        reserve[single_buffer] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 7; b++) begin
      if (!rst_n) begin
        buffer_state[b] <= BUFFER_EMPTY;
      end
      else if (release_valid && release_buffer == 3'(b) && buffer_state[b] == BUFFER_DRAINING) begin
        buffer_state[b] <= BUFFER_EMPTY;
      end
      else if (take[b] && buffer_state[b] == BUFFER_OFFERED) begin
        buffer_state[b] <= BUFFER_DRAINING;
      end
      else if (offer[b]) begin
        buffer_state[b] <= BUFFER_OFFERED;
      end
      else if (plane_done_valid && plane_done_buffer == 3'(b) && buffer_state[b] == BUFFER_FILLING) begin
        buffer_state[b] <= BUFFER_FULL;
      end
      else if (header_accept && header_match[b]) begin
        buffer_state[b] <= BUFFER_FILLING;
      end
      else if (command_accept && buffer_state[b] == BUFFER_RESERVED) begin
        buffer_state[b] <= BUFFER_WAITING;
      end
      else if (reserve[b]) begin
        buffer_state[b] <= reserve_waiting ? BUFFER_WAITING : BUFFER_RESERVED;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 7; b++) begin
      if (command_accept && buffer_state[b] == BUFFER_RESERVED) begin
        buffer_lane[b] <= cmd_lane;
      end
      else if (reserve[b]) begin
        buffer_owner[b] <= reserve_owner;
        buffer_lane[b] <= reserve_lane;
      end
      // a triple always starts at buffer 0 or 3, so the plane kind follows from the position
      if (reserve[b]) begin
        buffer_kind[b] <= reserve_sense ? KIND_SENSE_HARD + 3'(b % 3) : reserve_kind;
      end
    end
  end

  // scanner over one group of eight entries a cycle
  logic [GROUP_BITS-1:0] scan_group;
  logic [2:0]            group_state [GROUP_SIZE];
  logic [3:0]            group_rereads [GROUP_SIZE];
  logic                  free_found;
  logic [2:0]            free_index;
  logic                  wait_found;
  logic [2:0]            wait_index;
  logic                  rebuild_found;
  logic [2:0]            rebuild_index;
  logic [INDEX_BITS-1:0] command_next;

  always_ff @(posedge clk) begin
    if (!rst_n || 32'(scan_group) == GROUPS - 1) begin
      scan_group <= '0;
    end
    else begin
      scan_group <= scan_group + 1'b1;
    end
  end

`ifdef UMBER_FINAL
  // a tick marks every group pending, and the step unit applies it to the group that the
  // scanner shows. the marks run on the free clock, so no tick is lost to a closed gate
  logic [GROUPS-1:0]     age_pending;
  logic                  step_pending;
  logic [2:0]            step_state [GROUP_SIZE];
  logic [3:0]            group_age [GROUP_SIZE];
  logic [3:0]            stepped_age [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] stepped_expired;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n || 32'(scan_group) == g) begin
        age_pending[g] <= 1'b0;
      end
      else if (age_tick) begin
        age_pending[g] <= 1'b1;
      end
    end
  end

  assign step_pending = age_pending[scan_group] || age_tick;

  // step unit. a free or credited entry is held at 0, so a codeword ages from its host record
  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      step_state[index] = entry_state[{scan_group, 3'(index)}];
      group_age[index] = entry_age[{scan_group, 3'(index)}];
      if (step_state[index] == ENTRY_FREE || step_state[index] == ENTRY_CREDIT) begin
        stepped_age[index] = 4'd0;
      end
      else if (step_pending && group_age[index] < AGE_EXPIRED) begin
        stepped_age[index] = group_age[index] + 4'd1;
      end
      else begin
        stepped_age[index] = group_age[index];
      end
      stepped_expired[index] = stepped_age[index] >= AGE_EXPIRED;
    end
  end

  // the command slot lets its entry go at the visit that expires it, which also ends its
  // hold on a triple. a command issued in that cycle still goes out
  logic command_release;

  assign command_release = command_slot_valid && scan_group == command_slot_entry[INDEX_BITS-1:3]
    && stepped_expired[command_slot_entry[2:0]];
`endif

  always_comb begin
    free_found = 1'b0;
    free_index = 3'd0;
    wait_found = 1'b0;
    wait_index = 3'd0;
    rebuild_found = 1'b0;
    rebuild_index = 3'd0;
    for (int index = GROUP_SIZE - 1; index >= 0; index--) begin
      group_state[index] = entry_state[{scan_group, 3'(index)}];
      group_rereads[index] = entry_rereads[{scan_group, 3'(index)}];
      if (group_state[index] == ENTRY_FREE) begin
        free_found = 1'b1;
        free_index = 3'(index);
      end
`ifdef UMBER_FINAL
      if ((group_state[index] == ENTRY_WAIT_REREAD || group_state[index] == ENTRY_WAIT_SENSE)
          && 3'(index) >= command_next[2:0] && !stepped_expired[index]) begin
        wait_found = 1'b1;
        wait_index = 3'(index);
      end
`else
      if ((group_state[index] == ENTRY_WAIT_REREAD || group_state[index] == ENTRY_WAIT_SENSE)
          && 3'(index) >= command_next[2:0]) begin
        wait_found = 1'b1;
        wait_index = 3'(index);
      end
`endif
`ifdef UMBER_FINAL
      // the rebuild slot reads the ages as they stood, as the status does, so that it
      // never takes an entry that a status retires in this cycle
      if (group_state[index] == ENTRY_WAIT_REBUILD
          || (group_age[index] == AGE_EXPIRED && group_state[index] >= ENTRY_READING
              && group_state[index] <= ENTRY_WAIT_SENSE)) begin
        rebuild_found = 1'b1;
        rebuild_index = 3'(index);
      end
`else
      if (group_state[index] == ENTRY_WAIT_REBUILD) begin
        rebuild_found = 1'b1;
        rebuild_index = 3'(index);
      end
`endif
    end
  end

  // the entry table is written in the cycle after a slot is used, so the slot stays
  // empty for that cycle too. loading it earlier would find the entry just used,
  // still in its old state, and use it twice
  logic spare_load;
  logic command_turn;
  logic command_slot_load;
  logic rebuild_slot_load;
  logic [GROUP_BITS-1:0] command_next_group;

  assign spare_load = !spare_valid && !admit_event;
  assign command_slot_load = !command_slot_valid && !write_back && command_turn;
  assign rebuild_slot_load = !rebuild_slot_valid && !rebuild_load;

  // the command slot takes due entries in cyclic order of entry number, starting after the
  // one it took last, so a due reread or multi-sense read waits behind each other entry
  // at most once. it loads only when the scanner shows the group of that starting point
  assign command_turn = scan_group == command_next[INDEX_BITS-1:3];
  assign command_next_group = (32'(scan_group) == GROUPS - 1) ? '0 : scan_group + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_next <= '0;
    end
    else if (command_slot_load) begin
      if (wait_found && wait_index != 3'd7) begin
        command_next <= {scan_group, wait_index + 3'd1};
      end
      else begin
        command_next <= {command_next_group, 3'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      command_slot_valid <= 1'b0;
      rebuild_slot_valid <= 1'b0;
    end
    else begin
      if (spare_load) begin
        spare_valid <= free_found;
      end
      else if (admit_fire) begin
        spare_valid <= 1'b0;
      end
      if (command_slot_load) begin
        command_slot_valid <= wait_found;
      end
      else if (entry_issue) begin
        command_slot_valid <= 1'b0;
      end
`ifdef UMBER_FINAL
      else if (command_release) begin
        command_slot_valid <= 1'b0;
      end
`endif
      if (rebuild_slot_load) begin
        rebuild_slot_valid <= rebuild_found;
      end
      else if (rebuild_issue) begin
        rebuild_slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_entry <= {scan_group, free_index};
    end
    if (command_slot_load) begin
      command_slot_entry <= {scan_group, wait_index};
      command_slot_sense <= group_state[wait_index] == ENTRY_WAIT_SENSE;
      command_slot_rereads <= group_rereads[wait_index];
    end
    if (rebuild_slot_load) begin
      rebuild_slot_entry <= {scan_group, rebuild_index};
    end
  end

  // entry table
  logic [ENTRIES-1:0] admit_select;
  logic [ENTRIES-1:0] header_select;
  logic [ENTRIES-1:0] take_select;
  logic [ENTRIES-1:0] status_select;
  logic [ENTRIES-1:0] issue_select;
  logic [ENTRIES-1:0] rebuild_select;
  logic [ENTRIES-1:0] request_select;
  logic [3:0]       issue_rereads;

  assign admit_select = admit_event ? (ENTRIES'(1) << admit_entry) : '0;
  assign header_select = host_write ? (ENTRIES'(1) << host_write_entry) : '0;
  assign status_select = status_hit ? (ENTRIES'(1) << status_index) : '0;
  assign issue_select = write_back ? (ENTRIES'(1) << issue_entry) : '0;
  assign rebuild_select = rebuild_load ? (ENTRIES'(1) << rebuild_load_entry) : '0;

`ifdef UMBER_FINAL
  // expiry of the status's and the rebuild load's entries
  logic [ENTRIES-1:0] status_decode;
  logic [ENTRIES-1:0] load_decode;
  logic               status_expired;
  logic               status_late;
  logic [2:0]         status_result;
  logic               load_urgent;

  assign status_decode = ENTRIES'(1) << status_index;
  assign load_decode = ENTRIES'(1) << rebuild_load_entry;

  // a status is late for an entry handed to the rebuild engine, or one whose rebuild
  // request loads in this cycle, and then only frees the entry. an expired codeword is
  // always rebuilt, so its status moves it to WAIT_REBUILD whatever the decoder said
  assign status_expired = |(status_decode & entry_expired);
  assign status_late = |(status_decode & entry_handed)
    || (rebuild_load && rebuild_load_entry == status_index);

  always_comb begin
    if (status_late) begin
      status_result = ENTRY_FREE;
    end
    else if (status_expired) begin
      status_result = ENTRY_WAIT_REBUILD;
    end
    else if (status_ok_q) begin
      status_result = ENTRY_FREE;
    end
    else begin
      status_result = status_next;
    end
  end

  // urgency is decided at the rebuild load, from the age after this cycle's step
  assign load_urgent = (scan_group == rebuild_load_entry[INDEX_BITS-1:3])
    ? stepped_expired[rebuild_load_entry[2:0]] : |(load_decode & entry_expired);

  // an accepted request frees only an entry in REQUEST. a handed entry is freed by its own
  // late status and may hold a new codeword by now
  logic [ENTRIES-1:0] request_state;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request_state[e] = entry_state[e] == ENTRY_REQUEST;
    end
  end

  assign request_select = (request_accept ? (ENTRIES'(1) << rbq_entry[INDEX_BITS-1:0]) : '0) & request_state;
`else
  assign request_select = request_accept ? (ENTRIES'(1) << rbq_entry[INDEX_BITS-1:0]) : '0;
`endif
  assign issue_rereads = command_slot_rereads + 4'd1;

  always_comb begin
    take_select = '0;
    if (cand_take[CLASS_HARD]) begin
      take_select = take_select | (ENTRIES'(1) << cand_entry[CLASS_HARD]);
    end
    if (cand_take[CLASS_SOFT]) begin
      take_select = take_select | (ENTRIES'(1) << cand_entry[CLASS_SOFT]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_comb begin
      entry_write[e] = admit_select[e] || header_select[e] || take_select[e] || status_select[e]
        || issue_select[e] || rebuild_select[e] || request_select[e];
      entry_next_state[e] = entry_state[e];
      entry_next_rereads[e] = entry_rereads[e];
      entry_next_sensed[e] = entry_sensed[e];
      if (admit_select[e]) begin
        entry_next_state[e] = ENTRY_CREDIT;
        entry_next_rereads[e] = 4'd0;
        entry_next_sensed[e] = 1'b0;
      end
      if (header_select[e]) begin
        entry_next_state[e] = ENTRY_READING;
      end
      if (take_select[e]) begin
        entry_next_state[e] = ENTRY_OUT;
      end
      if (status_select[e]) begin
`ifdef UMBER_FINAL
        entry_next_state[e] = status_result;
`else
        entry_next_state[e] = status_ok_q ? ENTRY_FREE : status_next;
`endif
      end
      if (issue_select[e]) begin
        entry_next_state[e] = ENTRY_READING;
        if (issue_op == OP_SENSE) begin
          entry_next_sensed[e] = 1'b1;
        end
        else begin
          entry_next_rereads[e] = issue_step;
        end
      end
`ifdef UMBER_FINAL
      // the load finds its entry reading, out or waiting, and the waiting states are those
      // with the top bit set. a reading or out entry keeps its state until its late status
      if (rebuild_select[e] && entry_state[e][2]) begin
        entry_next_state[e] = ENTRY_REQUEST;
      end
`else
      if (rebuild_select[e]) begin
        entry_next_state[e] = ENTRY_REQUEST;
      end
`endif
      if (request_select[e]) begin
        entry_next_state[e] = ENTRY_FREE;
      end
    end
  end

`ifdef UMBER_FINAL
  // every visit writes the step unit's ages to its group, and the rebuild load marks an
  // urgent entry handed. the load wins
  for (genvar e = 0; e < ENTRIES; e++) begin : g_age
    logic hand_over;

    assign hand_over = rebuild_select[e] && load_urgent;
    assign age_write[e] = hand_over || 32'(scan_group) == e / GROUP_SIZE;
    assign entry_next_age[e] = hand_over ? AGE_HANDED : stepped_age[e % GROUP_SIZE];
    assign entry_expired[e] = entry_age[e] >= AGE_EXPIRED;
    assign entry_handed[e] = entry_age[e] == AGE_HANDED;
  end
`endif

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE = (ENTRIES - FIRST < GROUP_SIZE) ? ENTRIES - FIRST : GROUP_SIZE;

    umber_sequencer_group #(
      .SIZE(SIZE)
    ) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(entry_write[FIRST +: SIZE]),
      .next_state(entry_next_state[FIRST +: SIZE]),
      .next_rereads(entry_next_rereads[FIRST +: SIZE]),
      .next_sensed(entry_next_sensed[FIRST +: SIZE]),
`ifdef UMBER_FINAL
      .age_write(age_write[FIRST +: SIZE]),
      .next_age(entry_next_age[FIRST +: SIZE]),
      .age(entry_age[FIRST +: SIZE]),
`endif
      .state(entry_state[FIRST +: SIZE]),
      .rereads(entry_rereads[FIRST +: SIZE]),
      .sensed(entry_sensed[FIRST +: SIZE])
    );
  end

  // entries past the table are never free and never waiting
  for (genvar e = ENTRIES; e < TABLE; e++) begin : g_absent
    assign entry_state[e] = ENTRY_OUT;
    assign entry_rereads[e] = 4'd0;
    assign entry_sensed[e] = 1'b0;
`ifdef UMBER_FINAL
    assign entry_age[e] = 4'd0;
`endif
  end

  // issue stage: buffers reserved, context read started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      issue_member <= member_issue;
      issue_lane <= member_lane;
      issue_first <= reserve_first;
      issue_entry <= reserve_owner;
      if (member_issue) begin
        issue_op <= OP_MEMBER;
        issue_step <= 4'd0;
      end
      else if (command_slot_sense) begin
        issue_op <= OP_SENSE;
        issue_step <= 4'd0;
      end
      else begin
        issue_op <= OP_REREAD;
        issue_step <= issue_rereads;
      end
    end
  end

  // load stage: command register, and the record written back with its new buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end
    else if (issue_valid) begin
      cmd_valid <= 1'b1;
    end
    else if (command_accept) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      cmd_op <= issue_op;
      cmd_step <= issue_step;
      cmd_entry <= issue_entry;
      if (issue_member) begin
        cmd_lane <= issue_lane;
        cmd_die <= member_die;
        cmd_row <= member_row;
      end
      else begin
        cmd_lane <= sram_read_data[23:22];
        cmd_die <= sram_read_data[21:18];
        cmd_row <= sram_read_data[17:0];
      end
    end
  end

  // rebuild request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_load <= 1'b0;
      rbq_valid <= 1'b0;
    end
    else begin
      rebuild_load <= rebuild_issue;
      if (rebuild_load) begin
        rbq_valid <= 1'b1;
      end
      else if (request_accept) begin
        rbq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_issue) begin
      rebuild_load_entry <= rebuild_slot_entry;
    end
    if (rebuild_load) begin
      rbq_entry <= 8'(rebuild_load_entry);
      rbq_lane <= sram_read_data[23:22];
      rbq_die <= sram_read_data[21:18];
      rbq_row <= sram_read_data[17:0];
`ifdef UMBER_FINAL
      rbq_urgent <= load_urgent;
`endif
    end
  end

  // member orders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_pending <= '0;
    end
    else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rbm_valid && !rbm_skip[lane]) begin
          member_pending[lane] <= 1'b1;
        end
        else if (member_issue && member_lane == 2'(lane)) begin
          member_pending[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rbm_valid) begin
      member_die <= rbm_die;
      member_row <= rbm_row;
    end
  end

  // configuration read of the context table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_pending <= 1'b0;
      context_reading <= 1'b0;
      ctx_read_done <= 1'b0;
    end
    else begin
      if (ctx_read_valid) begin
        context_pending <= 1'b1;
      end
      else if (context_read || (context_pending && !context_in_range)) begin
        context_pending <= 1'b0;
      end
      context_reading <= context_read || (context_pending && !context_in_range);
      ctx_read_done <= context_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read_valid) begin
      context_pending_address <= ctx_read_address;
    end
    if (context_pending) begin
      context_reading_zero <= !context_in_range;
      context_reading_word <= context_pending_address[0];
      context_reading_entry <= context_pending_address[INDEX_BITS:1];
    end
    if (context_reading) begin
      if (context_reading_zero) begin
        ctx_read_data <= '0;
      end
      else if (context_reading_word) begin
        ctx_read_data <= {entry_state[context_reading_entry] != ENTRY_FREE, sram_read_data[62:32]};
      end
      else begin
        ctx_read_data <= sram_read_data[31:0];
      end
    end
  end

  // context table
  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b0;
    sram_address = rebuild_slot_entry;
    sram_write_data = host_write_data;
    if (write_back) begin
      sram_write = 1'b1;
      sram_address = issue_entry[INDEX_BITS-1:0];
      sram_write_data = {sram_read_data[63:27], issue_first, sram_read_data[23:0]};
    end
    else if (host_write) begin
      sram_write = 1'b1;
      sram_address = host_write_entry;
    end
    else if (context_read) begin
      sram_address = context_pending_address[INDEX_BITS:1];
    end
    else if (entry_issue) begin
      sram_address = command_slot_entry;
    end
    else if (!rebuild_issue) begin
      sram_enable = 1'b0;
    end
  end

  if (ENTRIES > 128) begin : g_table_256
    umber_sram_256x64 u_context (
      .clk(clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data)
    );
  end
  else begin : g_table_128
    umber_sram_128x64 u_context (
      .clk(clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data)
    );
  end

  // counters
  logic retire_event;
  logic request_event;
`ifdef UMBER_FINAL
  logic free_event;
`endif
  logic stray_event;
  logic drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_event <= 1'b0;
      request_event <= 1'b0;
`ifdef UMBER_FINAL
      free_event <= 1'b0;
`endif
      stray_event <= 1'b0;
      drop_event <= 1'b0;
      entries_in_use <= '0;
      stray_count <= '0;
      dropped_count <= '0;
      retired_count <= '0;
    end
    else begin
`ifdef UMBER_FINAL
      retire_event <= status_hit && status_ok_q && !status_expired;
      free_event <= status_hit && status_result == ENTRY_FREE;
      request_event <= |request_select;
`else
      retire_event <= status_hit && status_ok_q;
      request_event <= request_accept;
`endif
      stray_event <= status_valid_q && !status_hit;
      drop_event <= header_accept && !header_found;
`ifdef UMBER_FINAL
      entries_in_use <= entries_in_use + 16'(admit_event) - 16'(free_event) - 16'(request_event);
`else
      entries_in_use <= entries_in_use + 16'(admit_event) - 16'(retire_event) - 16'(request_event);
`endif
      stray_count <= stray_count + 16'(stray_event);
      dropped_count <= dropped_count + 16'(drop_event);
      retired_count <= retired_count + 16'(retire_event);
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

  // credits never hold buffers of both triples, so one triple always drains whatever the
  // host does. a triple that a waiting multi-sense read will take stays free until that
  // read, a member read, or a credit given while the command path is stalled takes it
  credits_in_one_triple: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(credit_in_triple[0] && credit_in_triple[1]));

  for (genvar t = 0; t < 2; t++) begin : g_sense_triple
    sense_triple_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !$past(sense_wait && !command_stalled && triple_free[t] && held_triple == 1'(t) && !member_issue && !entry_issue)
      || triple_free[t]);
  end

endmodule
