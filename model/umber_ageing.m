-- one rule is one clock cycle of the sequencer of the final revision. every register
-- and table is read as it stood at the start of the cycle and written at its end.
-- the age expires at 1 instead of 14, which keeps every step the age takes (advance,
-- expiry, saturation and the handed mark) and drops only ticks that change no control.
-- the two entries form one scanner group, which the scanner shows in every cycle, and
-- the step of that group's ages is an input in any cycle, so any delay between a tick
-- and the visit that applies it is covered

const
  ENTRIES: 2;
  LANES: 1;
  BUFFERS: 3;
  AGE_EXPIRED: 1;
  AGE_HANDED: AGE_EXPIRED + 1;
  NO_BUFFER: BUFFERS;
  NO_ENTRY: ENTRIES;

  -- input events
  EV_NONE: 0;
  EV_STATUS: 1;
  EV_HEADER: EV_STATUS + 2 * ENTRIES;
  EV_HOST: EV_HEADER + BUFFERS;
  EV_DONE: EV_HOST + LANES;
  EV_TAKE: EV_DONE + BUFFERS;
  EV_RELEASE: EV_TAKE + 2;
  EV_CMD_READY: EV_RELEASE + BUFFERS;
  EV_RBQ_READY: EV_CMD_READY + 1;
  EVENTS: EV_RBQ_READY + 1;

type
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  buffer_choice_t: 0..BUFFERS;
  plane_t: 0..2;
  class_t: 0..1;
  row_t: 0..ENTRIES-1;
  age_t: 0..AGE_HANDED;
  event_t: 0..EVENTS-1;
  kind_t: enum { HOST, SENSE_HARD, SENSE_SOFT1, SENSE_SOFT2 };
  entry_state_t: enum { FREE, CREDIT, READING, OUT, WAIT_SENSE, WAIT_REBUILD, REQUEST };
  buffer_state_t: enum { EMPTY, RESERVED, WAITING, FILLING, FULL, OFFERED, DRAINING };

  entry_r: record
    state: entry_state_t;
    sensed: boolean;
    age: age_t;
  end;

  buffer_r: record
    state: buffer_state_t;
    owner: entry_t;
    kind: kind_t;
    lane: lane_t;
  end;

  slot_r: record
    valid: boolean;
    entry: entry_t;
  end;

  command_r: record
    valid: boolean;
    lane: lane_t;
    owner: entry_t;
    row: row_t;
  end;

  request_r: record
    valid: boolean;
    entry: entry_t;
    lane: lane_t;
    row: row_t;
    urgent: boolean;
  end;

  candidate_r: record
    valid: boolean;
    owner: entry_t;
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
    owner: entry_t;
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
  issue: slot_r;
  command: command_r;
  request_load: slot_r;
  request: request_r;
  candidate: array[class_t] of candidate_r;
  context_table: array[entry_t] of record_r;
  sram: sram_r;
  held_header: header_r;
  -- ghosts
  outstanding: array[entry_t] of boolean;
  host_row: array[entry_t] of row_t;
  requested: array[entry_t] of boolean;
  request_expired: boolean;

-- buffer rules, read from the table as it stood at the start of the cycle

function triple_free(): boolean;
begin
  return forall p: plane_t do buffer[p].state = EMPTY end;
end;

function empty_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer[b].state = EMPTY then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

-- every buffer here belongs to the triple, which a waiting multi-sense read holds even when free
function single_buffer(): buffer_choice_t;
begin
  if command_slot.valid then
    return NO_BUFFER;
  end;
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
  return buffer[b].kind = HOST;
end;

function live(s: entry_state_t): boolean;
begin
  return s != FREE & s != CREDIT;
end;

-- age once this cycle's step has been applied, as the scanner's step unit gives it
function stepped(r: entry_r; step: boolean): age_t;
begin
  if step & live(r.state) & r.age < AGE_EXPIRED then
    return r.age + 1;
  end;
  return r.age;
end;

-- rebuild slot's choice: a failed soft decode, or an expired entry not yet handed over
function rebuild_due(r: entry_r): boolean;
begin
  if r.state = WAIT_REBUILD then
    return true;
  end;
  return (r.state = READING | r.state = OUT | r.state = WAIT_SENSE) & r.age = AGE_EXPIRED;
end;

-- event applicability

function kind_of(k: event_t): event_t;
begin
  if k >= EV_RBQ_READY then return EV_RBQ_READY;
  elsif k >= EV_CMD_READY then return EV_CMD_READY;
  elsif k >= EV_RELEASE then return EV_RELEASE;
  elsif k >= EV_TAKE then return EV_TAKE;
  elsif k >= EV_DONE then return EV_DONE;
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

procedure clock(a: event_t; z: event_t; step: boolean);
var
  old_entry: array[entry_t] of entry_r;
  old_buffer: array[buffer_t] of buffer_r;
  old_credit: array[lane_t] of boolean;
  old_spare: slot_r;
  old_admit_pending: slot_r;
  old_host_pending: host_r;
  old_command_slot: slot_r;
  old_rebuild_slot: slot_r;
  old_issue: slot_r;
  old_command: command_r;
  old_request_load: slot_r;
  old_request: request_r;
  old_candidate: array[class_t] of candidate_r;
  old_sram: sram_r;
  old_context_table: array[entry_t] of record_r;
  free_single: buffer_choice_t;
  free_empty: buffer_choice_t;
  free_triple: boolean;
  choice: array[class_t] of buffer_choice_t;
  header: header_r;
  k: event_t;
  e: entry_t;
  b: buffer_choice_t;
  header_write: boolean;
  writeback: boolean;
  port_busy: boolean;
  admitted: boolean;
  path_free: boolean;
  recovery: boolean;
  sram_read: boolean;
  sram_address: entry_t;
  taken: array[class_t] of boolean;
  found: entry_choice_t;
  urgent: boolean;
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
  old_candidate := candidate;
  old_sram := sram;
  old_context_table := context_table;
  free_single := single_buffer();
  free_empty := empty_buffer();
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
      if old_entry[e].age = AGE_HANDED | (old_request_load.valid & old_request_load.entry = e) then
        undefine entry[e];
        entry[e].state := FREE;
        requested[e] := false;
      elsif old_entry[e].age = AGE_EXPIRED then
        entry[e].state := WAIT_REBUILD;
      elsif (k - EV_STATUS) % 2 = 1 then
        undefine entry[e];
        entry[e].state := FREE;
      elsif old_entry[e].sensed then
        entry[e].state := WAIT_REBUILD;
      else
        entry[e].state := WAIT_SENSE;
      end;
    else
      assert !outstanding[e] "status of an outstanding dispatch taken as stray";
    end;
  end;

  -- group step. an entry freed by its status in this cycle is left alone
  for f: entry_t do
    if entry[f].state != FREE then
      entry[f].age := stepped(old_entry[f], step);
    end;
  end;

  -- entry table writes decided in the last cycle
  header_write := false;
  if old_admit_pending.valid then
    e := old_admit_pending.entry;
    assert old_entry[e].state = FREE "credit for an entry in use";
    entry[e].state := CREDIT;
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
  if old_issue.valid then
    e := old_issue.entry;
    assert old_entry[e].state = WAIT_SENSE "multi-sense read for an entry not waiting for one";
    assert old_entry[e].age != AGE_HANDED "command for an entry handed to the rebuild engine";
    entry[e].sensed := true;
    entry[e].state := READING;
  end;

  -- rebuild request, urgent when the entry has expired by this cycle's step. an entry
  -- whose read or dispatch is still out keeps its state
  undefine urgent;
  if old_request_load.valid then
    e := old_request_load.entry;
    assert rebuild_due(old_entry[e]) "rebuild request for an entry not due for one";
    assert !requested[e] "second rebuild request for one codeword";
    urgent := stepped(old_entry[e], step) = AGE_EXPIRED;
    if entry[e].state != FREE then
      requested[e] := true;
      if old_entry[e].state = READING | old_entry[e].state = OUT then
        assert urgent "normal rebuild request for an entry still reading or out";
        entry[e].age := AGE_HANDED;
      else
        entry[e].state := REQUEST;
        if urgent then
          entry[e].age := AGE_HANDED;
        end;
      end;
    end;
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
  writeback := old_issue.valid;
  undefine held_header;
  held_header.valid := false;
  if header.valid & writeback then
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
      e := old_candidate[c].owner;
      assert old_entry[e].state = READING "dispatch of an entry that is not reading";
      assert !outstanding[e] "second dispatch outstanding";
      entry[e].state := OUT;
      outstanding[e] := true;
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
    e := old_issue.entry;
    assert !command.valid "command register overwritten";
    assert old_sram.valid & old_sram.entry = e "command built from an invalid context read";
    assert old_sram.out.row = host_row[e] "command carries another entry's row";
    assert !old_host_pending.valid "two context table writes in one cycle";
    command.valid := true;
    command.lane := old_sram.out.lane;
    command.owner := e;
    command.row := old_sram.out.row;
    context_table[e].lane := old_sram.out.lane;
    context_table[e].row := old_sram.out.row;
    sram_address := e;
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
    request.urgent := urgent;
    request_expired := old_entry[e].age = AGE_EXPIRED | (step & old_entry[e].age + 1 = AGE_EXPIRED);
    undefine request_load;
    request_load.valid := false;
  end;

  -- rebuild request accepted. only an entry in REQUEST is freed, because a handed
  -- entry is freed by its own late status and may be in use again by now
  if has(a, z, EV_RBQ_READY) then
    e := old_request.entry;
    if old_entry[e].state = REQUEST then
      assert requested[e] "rebuild request for an entry not requesting";
      assert !outstanding[e] "entry freed with a dispatch outstanding";
      undefine entry[e];
      entry[e].state := FREE;
      requested[e] := false;
    else
      assert old_request.urgent "normal rebuild request accepted for an entry not requesting";
    end;
    undefine request;
    request.valid := false;
    undefine request_expired;
  end;

  -- one context table access a cycle: write-back, host record, command, rebuild
  port_busy := writeback | old_host_pending.valid | header.valid;

  -- a multi-sense read that has its triple goes ahead of a credit while the command path is free
  path_free := !old_issue.valid & (!old_command.valid | has(a, z, EV_CMD_READY));
  recovery := old_command_slot.valid & free_triple & path_free;

  -- credit. the hold for a waiting multi-sense read lapses while the command register waits
  -- for the reread generator, since the read cannot issue then
  admitted := false;
  if old_spare.valid & !recovery then
    b := free_single;
    if old_command.valid & !has(a, z, EV_CMD_READY) then
      b := free_empty;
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

  -- issue stage: the triple reserved before the command exists
  if !admitted & path_free & old_command_slot.valid & !port_busy & free_triple then
    e := old_command_slot.entry;
    assert old_entry[e].age < AGE_EXPIRED "command for an expired entry";
    for p: plane_t do
      assert buffer[p].state = EMPTY "multi-sense read reserves an owned buffer";
      buffer[p].state := RESERVED;
      buffer[p].owner := e;
      undefine buffer[p].lane;
    end;
    buffer[0].kind := SENSE_HARD;
    buffer[1].kind := SENSE_SOFT1;
    buffer[2].kind := SENSE_SOFT2;
    issue.valid := true;
    issue.entry := e;
    port_busy := true;
    sram_read := true;
    sram_address := e;
    undefine command_slot;
    command_slot.valid := false;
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

  -- the command slot lets its entry go at the step that expires it
  if command_slot.valid then
    if stepped(old_entry[command_slot.entry], step) = AGE_EXPIRED then
      undefine command_slot;
      command_slot.valid := false;
    end;
  end;

  -- scanner loads a slot from the entry table as it stood at the start of the cycle,
  -- and never in the cycle in which the last use of the slot is written to the table.
  -- the visit writes age 0 into the free entry that the spare slot takes, so a credit
  -- needs no age write. the command slot passes over an entry that this cycle's step
  -- expires, while the rebuild slot takes the ages as they stood, as the status does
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
      entry[found].age := 0;
    end;
  end;
  if !old_command_slot.valid & !old_issue.valid then
    found := NO_ENTRY;
    for f := ENTRIES - 1 to 0 by -1 do
      if old_entry[f].state = WAIT_SENSE & stepped(old_entry[f], step) < AGE_EXPIRED then
        found := f;
      end;
    end;
    if found != NO_ENTRY then
      command_slot.valid := true;
      command_slot.entry := found;
    end;
  end;
  if !old_rebuild_slot.valid & !old_request_load.valid then
    found := NO_ENTRY;
    for f := ENTRIES - 1 to 0 by -1 do
      if rebuild_due(old_entry[f]) then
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
  elsif issue.valid & issue.entry = e then
    return READING;
  elsif request_load.valid & request_load.entry = e
        & entry[e].state != READING & entry[e].state != OUT then
    return REQUEST;
  end;
  return entry[e].state;
end;

function effective_sensed(e: entry_t): boolean;
begin
  if issue.valid & issue.entry = e then
    return true;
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

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    outstanding[e] := false;
    requested[e] := false;
    undefine host_row[e];
    undefine context_table[e];
  end;
  for b: buffer_t do
    undefine buffer[b];
    buffer[b].state := EMPTY;
  end;
  for l: lane_t do
    credit[l] := false;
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
  undefine request_expired;
end;

-- a status may come with any other input, the other inputs one at a time,
-- and the group step with any of them
ruleset a: EV_NONE..EV_HEADER-1; z: event_t; step: boolean do
  rule "cycle"
    (z = EV_NONE | z >= EV_HEADER) & applicable(z)
  ==>
  begin
    clock(a, z, step);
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
    (buffer[b].state != EMPTY & buffer[b].state != DRAINING) ->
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
  & (command_slot.valid -> entry[command_slot.entry].state = WAIT_SENSE)
  & (rebuild_slot.valid -> rebuild_due(entry[rebuild_slot.entry]))
  & (request_load.valid -> rebuild_due(entry[request_load.entry]))
  & (request.valid & !request.urgent -> entry[request.entry].state = REQUEST);

invariant "the command slot holds no expired entry"
  command_slot.valid -> entry[command_slot.entry].age < AGE_EXPIRED;

invariant "a request is urgent exactly when its entry had expired at the load"
  request.valid -> request.urgent = request_expired;

invariant "a handed entry is reading, out or requesting"
  forall e: entry_t do
    (live(entry[e].state) & entry[e].age = AGE_HANDED) ->
      (requested[e] & (entry[e].state = READING | entry[e].state = OUT | entry[e].state = REQUEST))
  end;

invariant "an expired entry is rebuilt once"
  forall e: entry_t do
    (live(entry[e].state) & entry[e].age = AGE_EXPIRED & entry[e].state != REQUEST) -> !requested[e]
  end;

invariant "a credit holds an entry of age 0"
  forall e: entry_t do
    entry[e].state = CREDIT -> entry[e].age = 0
  end;

invariant "reserved buffers belong to the command in flight"
  forall b: buffer_t do
    buffer[b].state = RESERVED -> (issue.valid | command.valid)
  end;

invariant "the context record keeps the entry's row"
  forall e: entry_t do
    live(entry[e].state) -> context_table[e].row = host_row[e]
  end;

cover "every entry back to free or credit"
  forall e: entry_t do entry[e].state = FREE | entry[e].state = CREDIT end;

cover "host header held by the write-back" held_header.valid;
cover "multi-sense read holding the triple" command_slot.valid & !triple_free();
cover "command and rebuild request in flight together" command.valid & request.valid;

cover "expired while reading"
  exists e: entry_t do entry[e].state = READING & entry[e].age = AGE_EXPIRED end;
cover "expired while out"
  exists e: entry_t do entry[e].state = OUT & entry[e].age = AGE_EXPIRED end;
cover "expired while the multi-sense read is due"
  exists e: entry_t do entry[e].state = WAIT_SENSE & entry[e].age = AGE_EXPIRED end;
cover "expired after a failed soft decode"
  exists e: entry_t do entry[e].state = WAIT_REBUILD & entry[e].age = AGE_EXPIRED & entry[e].sensed end;
cover "handed while reading"
  exists e: entry_t do entry[e].state = READING & entry[e].age = AGE_HANDED end;
cover "handed while out"
  exists e: entry_t do entry[e].state = OUT & entry[e].age = AGE_HANDED end;
cover "urgent request with the entry's read in flight"
  request.valid & request.urgent & entry[request.entry].state = READING;
cover "urgent request waiting while its entry is in use again"
  request.valid & request.urgent & !requested[request.entry] & live(entry[request.entry].state);
cover "normal request for an entry that has since expired"
  request.valid & !request.urgent & entry[request.entry].age = AGE_EXPIRED;

liveness "the table can drain"
  forall e: entry_t do entry[e].state = FREE | entry[e].state = CREDIT end;
