-- one rule is one clock cycle of the sequencer. every register and table is
-- read as it stood at the start of the cycle and written at its end

const
  ENTRIES: 2;
  LANES: 1;
  BUFFERS: 3;
  MAX_STEPS: 1;
  MEMBER_BASE: ENTRIES;
  NO_BUFFER: BUFFERS;
  NO_ENTRY: ENTRIES;

  -- input events
  EV_NONE: 0;
  EV_STATUS: 1;
  EV_HEADER: EV_STATUS + 2 * ENTRIES;
  EV_HOST: EV_HEADER + BUFFERS;
  EV_DONE: EV_HOST + LANES;
  EV_TAKE: EV_DONE + BUFFERS;
  EV_RELEASE: EV_TAKE + 3;
  EV_CMD_READY: EV_RELEASE + BUFFERS;
  EV_RBQ_READY: EV_CMD_READY + 1;
  EV_ORDER: EV_RBQ_READY + 1;
  EVENTS: EV_ORDER + 1;

type
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  buffer_choice_t: 0..BUFFERS;
  owner_t: 0..ENTRIES+LANES-1;
  plane_t: 0..2;
  class_t: 0..2;
  step_t: 0..MAX_STEPS;
  row_t: 0..ENTRIES-1;
  event_t: 0..EVENTS-1;
  kind_t: enum { HOST, REREAD, SENSE_HARD, SENSE_SOFT1, SENSE_SOFT2, MEMBER };
  op_t: enum { OP_REREAD, OP_SENSE, OP_MEMBER };
  entry_state_t: enum { FREE, CREDIT, READING, OUT, WAIT_REREAD, WAIT_SENSE, WAIT_REBUILD, REQUEST };
  buffer_state_t: enum { EMPTY, RESERVED, WAITING, FILLING, FULL, OFFERED, DRAINING };

  entry_r: record
    state: entry_state_t;
    rereads: step_t;
    sensed: boolean;
  end;

  buffer_r: record
    state: buffer_state_t;
    owner: owner_t;
    kind: kind_t;
    lane: lane_t;
  end;

  slot_r: record
    valid: boolean;
    entry: entry_t;
    sense: boolean;
  end;

  issue_r: record
    valid: boolean;
    member: boolean;
    entry: entry_t;
    lane: lane_t;
    op: op_t;
    first: buffer_t;
  end;

  command_r: record
    valid: boolean;
    lane: lane_t;
    op: op_t;
    owner: owner_t;
    row: row_t;
  end;

  request_r: record
    valid: boolean;
    entry: entry_t;
    lane: lane_t;
    row: row_t;
  end;

  candidate_r: record
    valid: boolean;
    owner: owner_t;
    first: buffer_t;
  end;

  record_r: record
    lane: lane_t;
    row: row_t;
  end;

  sram_r: record
    valid: boolean;
    entry: entry_t;
    out: record_r;
  end;

  host_r: record
    valid: boolean;
    entry: entry_t;
    lane: lane_t;
  end;

  header_r: record
    valid: boolean;
    lane: lane_t;
    kind: kind_t;
    owner: owner_t;
    target: buffer_choice_t;
  end;

var
  entry: array[entry_t] of entry_r;
  buffer: array[buffer_t] of buffer_r;
  credit: array[lane_t] of boolean;
  spare: slot_r;
  admit_pending: slot_r;
  host_pending: host_r;
  command_slot: slot_r;
  rebuild_slot: slot_r;
  issue: issue_r;
  command: command_r;
  request_load: slot_r;
  request: request_r;
  member_pending: array[lane_t] of boolean;
  candidate: array[class_t] of candidate_r;
  context_table: array[entry_t] of record_r;
  sram: sram_r;
  held_header: header_r;
  steps: step_t;
  -- ghosts
  outstanding: array[entry_t] of boolean;
  host_row: array[entry_t] of row_t;

-- buffer rules, read from the table as it stood at the start of the cycle

function triple_free(): boolean;
begin
  return forall p: plane_t do buffer[p].state = EMPTY end;
end;

-- every buffer here belongs to the triple, which a waiting multi-sense read holds even when free
function held(b: buffer_t): boolean;
begin
  return command_slot.valid & command_slot.sense;
end;

function single_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer[b].state = EMPTY & !held(b) then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

-- member reads ignore the hold
function member_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer[b].state = EMPTY then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

function eligible(c: class_t; b: buffer_t): boolean;
begin
  if buffer[b].state != FULL then
    return false;
  end;
  if c = 1 then
    if b != 0 then
      return false;
    end;
    return buffer[0].kind = SENSE_HARD & buffer[1].state = FULL & buffer[2].state = FULL;
  end;
  if c = 2 then
    return buffer[b].kind = MEMBER;
  end;
  return buffer[b].kind = HOST | buffer[b].kind = REREAD;
end;

function next_state(e: entry_t): entry_state_t;
begin
  if entry[e].sensed then
    return WAIT_REBUILD;
  elsif entry[e].rereads < steps then
    return WAIT_REREAD;
  end;
  return WAIT_SENSE;
end;

-- event applicability

function kind_of(k: event_t): event_t;
begin
  if k >= EV_ORDER then return EV_ORDER;
  elsif k >= EV_RBQ_READY then return EV_RBQ_READY;
  elsif k >= EV_CMD_READY then return EV_CMD_READY;
  elsif k >= EV_RELEASE then return EV_RELEASE;
  elsif k >= EV_TAKE then return EV_TAKE;
  elsif k >= EV_DONE then return EV_DONE;
  elsif k >= EV_HOST then return EV_HEADER;
  elsif k >= EV_HEADER then return EV_HEADER;
  elsif k >= EV_STATUS then return EV_STATUS;
  end;
  return EV_NONE;
end;

function applicable(k: event_t): boolean;
var b: buffer_t;
begin
  if k = EV_NONE | kind_of(k) = EV_STATUS then
    return true;
  elsif kind_of(k) = EV_HEADER then
    if held_header.valid then
      return false;
    end;
    if k >= EV_HOST then
      return true;
    end;
    b := k - EV_HEADER;
    if buffer[b].state = WAITING then
      return buffer[b].kind != HOST;
    end;
    return buffer[b].state = RESERVED & !isundefined(buffer[b].lane);
  elsif kind_of(k) = EV_DONE then
    return buffer[k - EV_DONE].state = FILLING;
  elsif kind_of(k) = EV_TAKE then
    return candidate[k - EV_TAKE].valid;
  elsif kind_of(k) = EV_RELEASE then
    return buffer[k - EV_RELEASE].state = DRAINING;
  elsif k = EV_CMD_READY then
    return command.valid;
  elsif k = EV_RBQ_READY then
    return request.valid;
  elsif kind_of(k) = EV_ORDER then
    -- the engine orders the next rebuild only after every member has arrived
    return (forall l: lane_t do !member_pending[l] end)
      & !(issue.valid & issue.member)
      & !(command.valid & command.op = OP_MEMBER)
      & (forall b: buffer_t do
          buffer[b].state = EMPTY | buffer[b].state = DRAINING | buffer[b].kind != MEMBER end);
  end;
  return false;
end;

function has(a: event_t; z: event_t; k: event_t): boolean;
begin
  return a = k | z = k;
end;

function pick(a: event_t; z: event_t; kind: event_t): event_t;
begin
  if kind_of(a) = kind & a != EV_NONE then
    return a;
  elsif kind_of(z) = kind & z != EV_NONE then
    return z;
  end;
  return EV_NONE;
end;

procedure clock(a: event_t; z: event_t);
var
  old_entry: array[entry_t] of entry_r;
  old_buffer: array[buffer_t] of buffer_r;
  old_credit: array[lane_t] of boolean;
  old_spare: slot_r;
  old_admit_pending: slot_r;
  old_host_pending: host_r;
  old_command_slot: slot_r;
  old_rebuild_slot: slot_r;
  old_issue: issue_r;
  old_command: command_r;
  old_request_load: slot_r;
  old_request: request_r;
  old_member_pending: array[lane_t] of boolean;
  old_candidate: array[class_t] of candidate_r;
  old_sram: sram_r;
  old_context_table: array[entry_t] of record_r;
  free_single: buffer_choice_t;
  free_member: buffer_choice_t;
  free_triple: boolean;
  choice: array[class_t] of buffer_choice_t;
  header: header_r;
  k: event_t;
  e: entry_t;
  l: lane_t;
  b: buffer_choice_t;
  ready: boolean;
  header_write: boolean;
  writeback: boolean;
  port_busy: boolean;
  issued: boolean;
  admitted: boolean;
  path_free: boolean;
  recovery: boolean;
  sram_read: boolean;
  sram_address: entry_t;
  taken: array[class_t] of boolean;
  found: entry_choice_t;
begin
  old_entry := entry;
  old_buffer := buffer;
  old_credit := credit;
  old_spare := spare;
  old_admit_pending := admit_pending;
  old_host_pending := host_pending;
  old_command_slot := command_slot;
  old_rebuild_slot := rebuild_slot;
  old_issue := issue;
  old_command := command;
  old_request_load := request_load;
  old_request := request;
  old_member_pending := member_pending;
  old_candidate := candidate;
  old_sram := sram;
  old_context_table := context_table;
  free_single := single_buffer();
  free_member := member_buffer();
  free_triple := triple_free();
  for c: class_t do
    choice[c] := NO_BUFFER;
    for bb := BUFFERS - 1 to 0 by -1 do
      if eligible(c, bb) then
        choice[c] := bb;
      end;
    end;
  end;
  sram_read := false;
  undefine sram_address;

  -- decoder status
  k := pick(a, z, EV_STATUS);
  if k != EV_NONE then
    e := (k - EV_STATUS) / 2;
    if old_entry[e].state = OUT then
      assert outstanding[e] "out without a dispatch";
      outstanding[e] := false;
      if (k - EV_STATUS) % 2 = 1 then
        undefine entry[e];
        entry[e].state := FREE;
      else
        entry[e].state := next_state(e);
      end;
    else
      assert !outstanding[e] "status of an outstanding dispatch taken as stray";
    end;
  end;

  -- entry table writes decided in the last cycle
  header_write := false;
  if old_admit_pending.valid then
    e := old_admit_pending.entry;
    assert old_entry[e].state = FREE "credit for an entry in use";
    entry[e].state := CREDIT;
    entry[e].rereads := 0;
    entry[e].sensed := false;
    undefine admit_pending;
    admit_pending.valid := false;
  end;
  if old_host_pending.valid then
    e := old_host_pending.entry;
    assert old_entry[e].state = CREDIT "host plane for an entry without a credit";
    entry[e].state := READING;
    header_write := true;
    context_table[e].lane := old_host_pending.lane;
    context_table[e].row := e;
    sram_address := e;
    undefine host_pending;
    host_pending.valid := false;
  end;
  if old_issue.valid & !old_issue.member then
    e := old_issue.entry;
    if old_issue.op = OP_SENSE then
      assert old_entry[e].state = WAIT_SENSE "multi-sense read for an entry not waiting for one";
      entry[e].sensed := true;
    else
      assert old_entry[e].state = WAIT_REREAD "reread for an entry not waiting for one";
      entry[e].rereads := old_entry[e].rereads + 1;
    end;
    entry[e].state := READING;
  end;
  if old_request_load.valid then
    e := old_request_load.entry;
    assert old_entry[e].state = WAIT_REBUILD "rebuild request for an entry not waiting for one";
    entry[e].state := REQUEST;
  end;

  -- plane header, held by ingest until ready
  undefine header;
  header.valid := false;
  if held_header.valid then
    header := held_header;
  else
    k := pick(a, z, EV_HEADER);
    if k != EV_NONE then
      header.valid := true;
      if k >= EV_HOST then
        header.lane := k - EV_HOST;
        header.kind := HOST;
        header.target := NO_BUFFER;
        for c: buffer_t do
          if old_buffer[c].state = WAITING & old_buffer[c].kind = HOST & old_buffer[c].lane = header.lane then
            header.target := c;
          end;
        end;
      else
        b := k - EV_HEADER;
        header.lane := old_buffer[b].lane;
        header.kind := old_buffer[b].kind;
        header.owner := old_buffer[b].owner;
        if old_buffer[b].state = WAITING then
          header.target := b;
        else
          header.target := NO_BUFFER;
        end;
      end;
    end;
  end;
  writeback := old_issue.valid & !old_issue.member;
  ready := !writeback;
  undefine held_header;
  held_header.valid := false;
  if header.valid & !ready then
    held_header := header;
  elsif header.valid then
    b := NO_BUFFER;
    for c: buffer_t do
      if old_buffer[c].state = WAITING & old_buffer[c].lane = header.lane & old_buffer[c].kind = header.kind
         & (header.kind = HOST | old_buffer[c].owner = header.owner) then
        assert b = NO_BUFFER "header matches two buffers";
        b := c;
      end;
    end;
    assert b = header.target "plane lands in a buffer not reserved for it";
    if b != NO_BUFFER then
      buffer[b].state := FILLING;
      if header.kind = HOST then
        e := old_buffer[b].owner;
        credit[header.lane] := false;
        host_pending.valid := true;
        host_pending.entry := e;
        host_pending.lane := header.lane;
        host_row[e] := e;
      end;
    end;
  end;

  -- plane written, taken by dispatch, released by dispatch
  k := pick(a, z, EV_DONE);
  if k != EV_NONE then
    buffer[k - EV_DONE].state := FULL;
  end;

  for c: class_t do
    taken[c] := has(a, z, EV_TAKE + c);
    if taken[c] then
      b := old_candidate[c].first;
      for p: plane_t do
        if p = 0 | c = 1 then
          assert old_buffer[b+p].state = OFFERED "taken buffer not offered";
          assert old_buffer[b+p].owner = old_candidate[c].owner "candidate streams another owner's plane";
          buffer[b+p].state := DRAINING;
        end;
      end;
      if c != 2 then
        e := old_candidate[c].owner;
        assert old_entry[e].state = READING "dispatch of an entry that is not reading";
        assert !outstanding[e] "second dispatch outstanding";
        entry[e].state := OUT;
        outstanding[e] := true;
      end;
      undefine candidate[c];
      candidate[c].valid := false;
    end;
  end;

  k := pick(a, z, EV_RELEASE);
  if k != EV_NONE then
    undefine buffer[k - EV_RELEASE];
    buffer[k - EV_RELEASE].state := EMPTY;
  end;

  -- next candidate of each class, lowest buffer first
  for c: class_t do
    if !old_candidate[c].valid | taken[c] then
      if choice[c] != NO_BUFFER then
        candidate[c].valid := true;
        candidate[c].owner := old_buffer[choice[c]].owner;
        candidate[c].first := choice[c];
        for p: plane_t do
          if p = 0 | c = 1 then
            buffer[candidate[c].first + p].state := OFFERED;
          end;
        end;
      end;
    end;
  end;

  -- command accepted by the reread generator
  if has(a, z, EV_CMD_READY) then
    for c: buffer_t do
      if old_buffer[c].state = RESERVED then
        buffer[c].state := WAITING;
      end;
    end;
    undefine command;
    command.valid := false;
  end;

  -- load stage: command register from the context table, and the record written back
  if old_issue.valid then
    assert !command.valid "command register overwritten";
    command.valid := true;
    command.op := old_issue.op;
    if old_issue.member then
      command.lane := old_issue.lane;
      command.owner := MEMBER_BASE + old_issue.lane;
      undefine command.row;
    else
      e := old_issue.entry;
      assert old_sram.valid & old_sram.entry = e "command built from an invalid context read";
      assert old_sram.out.row = host_row[e] "command carries another entry's row";
      command.lane := old_sram.out.lane;
      command.owner := e;
      command.row := old_sram.out.row;
      assert !old_host_pending.valid "two context table writes in one cycle";
      context_table[e].lane := old_sram.out.lane;
      context_table[e].row := old_sram.out.row;
      sram_address := e;
    end;
    for c: buffer_t do
      if old_buffer[c].state = RESERVED then
        buffer[c].lane := command.lane;
      end;
    end;
    undefine issue;
    issue.valid := false;
  end;

  if old_request_load.valid then
    e := old_request_load.entry;
    assert old_sram.valid & old_sram.entry = e "rebuild request built from an invalid context read";
    assert old_sram.out.row = host_row[e] "rebuild request carries another entry's row";
    request.valid := true;
    request.entry := e;
    request.lane := old_sram.out.lane;
    request.row := old_sram.out.row;
    undefine request_load;
    request_load.valid := false;
  end;

  -- rebuild request accepted, entry freed
  if has(a, z, EV_RBQ_READY) then
    e := old_request.entry;
    assert old_entry[e].state = REQUEST "rebuild request for an entry not requesting";
    assert !outstanding[e] "entry freed with a dispatch outstanding";
    undefine entry[e];
    entry[e].state := FREE;
    undefine request;
    request.valid := false;
  end;

  -- member order
  k := pick(a, z, EV_ORDER);
  if k != EV_NONE then
    for m: lane_t do
      member_pending[m] := true;
    end;
  end;

  -- one context table access a cycle: write-back, host record, command, rebuild
  port_busy := writeback | old_host_pending.valid | header.valid;

  -- a member read, reread or multi-sense read that has its buffers goes ahead of a credit
  -- while the command path is free
  path_free := !old_issue.valid & (!old_command.valid | has(a, z, EV_CMD_READY));
  recovery := false;
  for m: lane_t do
    if old_member_pending[m] & free_member != NO_BUFFER then
      recovery := true;
    end;
  end;
  if old_command_slot.valid then
    if old_command_slot.sense then
      recovery := recovery | free_triple;
    else
      recovery := recovery | free_single != NO_BUFFER;
    end;
  end;
  recovery := recovery & path_free;

  -- credit. the hold for a waiting multi-sense read lapses while the command register waits
  -- for the reread generator, since the read cannot issue then
  admitted := false;
  if old_spare.valid & !recovery then
    b := free_single;
    if old_command.valid & !has(a, z, EV_CMD_READY) then
      b := free_member;
    end;
    for m: lane_t do
      if spare.valid & !old_credit[m] & b != NO_BUFFER & !(header.valid & header.lane = m) then
        e := old_spare.entry;
        assert !outstanding[e] "entry reused before its status";
        assert buffer[b].state = EMPTY "credit reserves an owned buffer";
        buffer[b].state := WAITING;
        buffer[b].owner := e;
        buffer[b].kind := HOST;
        buffer[b].lane := m;
        admit_pending.valid := true;
        admit_pending.entry := e;
        admitted := true;
        credit[m] := true;
        undefine spare;
        spare.valid := false;
      end;
    end;
  end;

  -- issue stage: buffers reserved before the command exists
  issued := false;
  if !admitted & path_free then
    for m: lane_t do
      if !issued & old_member_pending[m] & free_member != NO_BUFFER then
        b := free_member;
        assert buffer[b].state = EMPTY "member read reserves an owned buffer";
        buffer[b].state := RESERVED;
        buffer[b].owner := MEMBER_BASE + m;
        buffer[b].kind := MEMBER;
        undefine buffer[b].lane;
        member_pending[m] := false;
        issue.valid := true;
        issue.member := true;
        issue.lane := m;
        issue.op := OP_MEMBER;
        issue.first := b;
        issued := true;
      end;
    end;
    if !issued & old_command_slot.valid & !port_busy then
      e := old_command_slot.entry;
      if old_command_slot.sense then
        b := NO_BUFFER;
        if free_triple then
          b := 0;
        end;
      else
        b := free_single;
      end;
      if b != NO_BUFFER then
        if old_command_slot.sense then
          for p: plane_t do
            assert buffer[p].state = EMPTY "multi-sense read reserves an owned buffer";
            buffer[p].state := RESERVED;
            buffer[p].owner := e;
            undefine buffer[p].lane;
          end;
          buffer[0].kind := SENSE_HARD;
          buffer[1].kind := SENSE_SOFT1;
          buffer[2].kind := SENSE_SOFT2;
          issue.op := OP_SENSE;
        else
          assert buffer[b].state = EMPTY "reread reserves an owned buffer";
          buffer[b].state := RESERVED;
          buffer[b].owner := e;
          buffer[b].kind := REREAD;
          undefine buffer[b].lane;
          issue.op := OP_REREAD;
        end;
        issue.valid := true;
        issue.member := false;
        issue.entry := e;
        issue.first := b;
        issued := true;
        port_busy := true;
        sram_read := true;
        sram_address := e;
        undefine command_slot;
        command_slot.valid := false;
      end;
    end;
  end;

  -- rebuild request stage
  if old_rebuild_slot.valid & !old_request.valid & !old_request_load.valid & !port_busy then
    e := old_rebuild_slot.entry;
    request_load.valid := true;
    request_load.entry := e;
    port_busy := true;
    sram_read := true;
    sram_address := e;
    undefine rebuild_slot;
    rebuild_slot.valid := false;
  end;

  -- scanner loads a slot from the entry table as it stood at the start of the cycle,
  -- and never in the cycle in which the last use of the slot is written to the table
  if !old_spare.valid & !old_admit_pending.valid then
    found := NO_ENTRY;
    for f := ENTRIES - 1 to 0 by -1 do
      if old_entry[f].state = FREE then
        found := f;
      end;
    end;
    if found != NO_ENTRY then
      spare.valid := true;
      spare.entry := found;
    end;
  end;
  if !old_command_slot.valid & !(old_issue.valid & !old_issue.member) then
    found := NO_ENTRY;
    for f := ENTRIES - 1 to 0 by -1 do
      if old_entry[f].state = WAIT_REREAD | old_entry[f].state = WAIT_SENSE then
        found := f;
      end;
    end;
    if found != NO_ENTRY then
      command_slot.valid := true;
      command_slot.entry := found;
      command_slot.sense := old_entry[found].state = WAIT_SENSE;
    end;
  end;
  if !old_rebuild_slot.valid & !old_request_load.valid then
    found := NO_ENTRY;
    for f := ENTRIES - 1 to 0 by -1 do
      if old_entry[f].state = WAIT_REBUILD then
        found := f;
      end;
    end;
    if found != NO_ENTRY then
      rebuild_slot.valid := true;
      rebuild_slot.entry := found;
    end;
  end;

  -- context table output register, valid only after a cycle with an access
  if sram_read | header_write | writeback then
    sram.valid := true;
    sram.entry := sram_address;
    sram.out := old_context_table[sram_address];
  else
    undefine sram;
    sram.valid := false;
  end;
end;

-- entry state once the writes decided in the last cycle have landed
function effective(e: entry_t): entry_state_t;
begin
  if admit_pending.valid & admit_pending.entry = e then
    return CREDIT;
  elsif host_pending.valid & host_pending.entry = e then
    return READING;
  elsif issue.valid & !issue.member & issue.entry = e then
    return READING;
  elsif request_load.valid & request_load.entry = e then
    return REQUEST;
  end;
  return entry[e].state;
end;

function effective_sensed(e: entry_t): boolean;
begin
  if issue.valid & !issue.member & issue.entry = e then
    return issue.op = OP_SENSE;
  end;
  return entry[e].state != FREE & entry[e].sensed;
end;

function owned(e: entry_t): 0..BUFFERS;
var count: 0..BUFFERS;
begin
  count := 0;
  for b: buffer_t do
    if buffer[b].state != EMPTY & buffer[b].state != DRAINING & buffer[b].owner = e then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset s: 1..MAX_STEPS do
  startstate "reset"
  begin
    for e: entry_t do
      undefine entry[e];
      entry[e].state := FREE;
      outstanding[e] := false;
      undefine host_row[e];
      undefine context_table[e];
    end;
    for b: buffer_t do
      undefine buffer[b];
      buffer[b].state := EMPTY;
    end;
    for l: lane_t do
      credit[l] := false;
      member_pending[l] := false;
    end;
    for c: class_t do
      undefine candidate[c];
      candidate[c].valid := false;
    end;
    undefine spare;
    spare.valid := false;
    undefine admit_pending;
    admit_pending.valid := false;
    undefine host_pending;
    host_pending.valid := false;
    undefine command_slot;
    command_slot.valid := false;
    undefine rebuild_slot;
    rebuild_slot.valid := false;
    undefine issue;
    issue.valid := false;
    undefine command;
    command.valid := false;
    undefine request_load;
    request_load.valid := false;
    undefine request;
    request.valid := false;
    undefine sram;
    sram.valid := false;
    undefine held_header;
    held_header.valid := false;
    steps := s;
  end;
end;

-- a status may come with any other input, the other inputs one at a time
ruleset a: EV_NONE..EV_HEADER-1; z: event_t do
  rule "cycle"
    (z = EV_NONE | z >= EV_HEADER) & applicable(z)
  ==>
  begin
    clock(a, z);
  end;
end;

-- checks

invariant "a credit is one waiting buffer"
  forall l: lane_t do
    credit[l] = (exists b: buffer_t do
      buffer[b].state = WAITING & buffer[b].kind = HOST & buffer[b].lane = l end)
  end;

invariant "a buffer in use has a live owner"
  forall b: buffer_t do
    (buffer[b].state != EMPTY & buffer[b].state != DRAINING & buffer[b].owner < MEMBER_BASE) ->
      (effective(buffer[b].owner) = CREDIT | effective(buffer[b].owner) = READING)
  end;

invariant "an entry holds exactly the buffers of its read"
  forall e: entry_t do
    (effective(e) = CREDIT -> owned(e) = 1)
    & (effective(e) = READING -> (effective_sensed(e) -> owned(e) = 3) & (!effective_sensed(e) -> owned(e) = 1))
    & (effective(e) != CREDIT & effective(e) != READING -> owned(e) = 0)
  end;

invariant "dispatch outstanding exactly while out"
  forall e: entry_t do
    outstanding[e] = (entry[e].state = OUT)
  end;

invariant "slots hold entries in the matching state"
  (spare.valid -> entry[spare.entry].state = FREE)
  & (command_slot.valid & command_slot.sense -> entry[command_slot.entry].state = WAIT_SENSE)
  & (command_slot.valid & !command_slot.sense -> entry[command_slot.entry].state = WAIT_REREAD)
  & (rebuild_slot.valid -> entry[rebuild_slot.entry].state = WAIT_REBUILD)
  & (request_load.valid -> entry[request_load.entry].state = WAIT_REBUILD)
  & (request.valid -> entry[request.entry].state = REQUEST);

invariant "a candidate is an offered plane"
  forall c: class_t do
    candidate[c].valid ->
      (buffer[candidate[c].first].state = OFFERED & buffer[candidate[c].first].owner = candidate[c].owner)
  end;

invariant "reserved buffers belong to the command in flight"
  forall b: buffer_t do
    buffer[b].state = RESERVED -> (issue.valid | command.valid)
  end;

invariant "the context record keeps the entry's row"
  forall e: entry_t do
    (entry[e].state != FREE & entry[e].state != CREDIT) -> context_table[e].row = host_row[e]
  end;

cover "every entry back to free or credit"
  forall e: entry_t do entry[e].state = FREE | entry[e].state = CREDIT end;

cover "host header held by the write-back" held_header.valid;
cover "multi-sense read holding the triple" command_slot.valid & command_slot.sense & !triple_free();
cover "command and rebuild request in flight together" command.valid & request.valid;
cover "member read and reread in flight together"
  (exists b: buffer_t do buffer[b].state = WAITING & buffer[b].kind = MEMBER end)
  & (exists b: buffer_t do buffer[b].state = WAITING & buffer[b].kind = REREAD end);

cover "member read in the triple held for a multi-sense read"
  command_slot.valid & command_slot.sense
    & (exists b: buffer_t do buffer[b].state = WAITING & buffer[b].kind = MEMBER end);
