const
  ENTRIES: 2;
  LANES: 2;
  BUFFERS: 7;
  HARD_BUFFER: 6;
  MAX_STEPS: 1;
  MEMBER_BASE: ENTRIES;
  NO_BUFFER: BUFFERS;

type
  entry_t: 0..ENTRIES-1;
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  buffer_choice_t: 0..BUFFERS;
  plane_t: 0..2;
  triple_t: 0..1;
  owner_t: 0..ENTRIES+LANES-1;
  step_t: 0..MAX_STEPS;
  kind_t: enum { HOST, REREAD, SENSE_HARD, SENSE_SOFT1, SENSE_SOFT2, MEMBER };
  entry_state_t: enum { FREE, CREDIT, READING, STAGED, OUT, WAIT_REREAD, WAIT_SENSE, WAIT_REBUILD };
  buffer_state_t: enum { EMPTY, WAITING, FILLING, FULL, DRAINING };
  port_state_t: enum { IDLE, STREAMING, DECODING };
  port_t: enum { HARD_PORT, SOFT_PORT, MEMBER_PORT };
  engine_state_t: enum { ENGINE_IDLE, COLLECTING, REBUILT, SENDING };

  entry_r: record
    state: entry_state_t;
    lane: lane_t;
    rereads: step_t;
    sensed: boolean;
    base: buffer_t;
    outstanding: boolean;
  end;

  buffer_r: record
    state: buffer_state_t;
    owner: owner_t;
    kind: kind_t;
    lane: lane_t;
    data_owner: owner_t;
    data_kind: kind_t;
  end;

  channel_r: record
    credit: boolean;
    reread: array[entry_t] of boolean;
    sense: array[entry_t] of array[plane_t] of boolean;
    member: boolean;
    busy: boolean;
    plane_buffer: buffer_t;
  end;

  port_r: record
    state: port_state_t;
    rebuilt: boolean;
    owner: owner_t;
    base: buffer_t;
    planes: 1..3;
  end;

  engine_r: record
    state: engine_state_t;
    lane: lane_t;
    expected: array[lane_t] of boolean;
  end;

var
  entry: array[entry_t] of entry_r;
  buffer: array[buffer_t] of buffer_r;
  channel: array[lane_t] of channel_r;
  port: array[port_t] of port_r;
  engine: engine_r;
  member_pending: array[lane_t] of boolean;
  host_held: boolean;
  steps: step_t;

-- buffer reservation

function triple_free(t: triple_t): boolean;
begin
  return forall p: plane_t do buffer[3*t + p].state = EMPTY end;
end;

function credit_in_triple(t: triple_t): boolean;
begin
  return exists p: plane_t do
    buffer[3*t + p].state = WAITING & buffer[3*t + p].kind = HOST end;
end;

-- a waiting multi-sense read keeps new single planes out of the triple it will take: a free
-- triple, triple 0 first, or else the triple that holds no credit
function held_buffer(b: buffer_t): boolean;
var t: triple_t;
begin
  if b = HARD_BUFFER then
    return false;
  end;
  if !(exists e: entry_t do entry[e].state = WAIT_SENSE end) then
    return false;
  end;
  t := b / 3;
  if triple_free(0) then
    return t = 0;
  end;
  if triple_free(1) | credit_in_triple(0) then
    return t = 1;
  end;
  return t = 0;
end;

function single_allowed(b: buffer_t): boolean;
begin
  return buffer[b].state = EMPTY & !held_buffer(b);
end;

-- credits never occupy both triples
function credit_allowed(b: buffer_t): boolean;
begin
  if !single_allowed(b) then
    return false;
  end;
  if b = HARD_BUFFER then
    return true;
  end;
  return !credit_in_triple(1 - b / 3);
end;

-- the sequencer searches from buffer 6 down
function single_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if single_allowed(b) then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

-- member reads take any empty buffer, even one held for a multi-sense read
function member_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer[b].state = EMPTY then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

-- a member read that has a buffer goes ahead of rereads and multi-sense reads
function member_due(): boolean;
begin
  return exists l: lane_t do member_pending[l] end & member_buffer() != NO_BUFFER;
end;

function credit_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if credit_allowed(b) then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

-- while the command path is stalled a credit ignores the hold for a waiting multi-sense read.
-- the model has no command path, so such a credit may come at any time
function stalled_credit_buffer(): buffer_choice_t;
begin
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer[b].state = EMPTY & (b = HARD_BUFFER | !credit_in_triple(1 - b / 3)) then
      return b;
    end;
  end;
  return NO_BUFFER;
end;

procedure reserve(b: buffer_t; owner: owner_t; kind: kind_t; lane: lane_t);
begin
  assert buffer[b].state = EMPTY "reserved buffer already owned";
  buffer[b].state := WAITING;
  buffer[b].owner := owner;
  buffer[b].kind := kind;
  buffer[b].lane := lane;
  undefine buffer[b].data_owner;
  undefine buffer[b].data_kind;
end;

procedure free_buffer(b: buffer_t);
begin
  if buffer[b].state != DRAINING then
    error "release of a buffer that is not draining";
  end;
  undefine buffer[b];
  buffer[b].state := EMPTY;
end;

procedure free_entry(e: entry_t);
begin
  assert !entry[e].outstanding "entry freed with a dispatch outstanding";
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].outstanding := false;
end;

-- plane arrival at the sequencer

function match_header(l: lane_t; kind: kind_t; owner: owner_t): buffer_choice_t;
var found: buffer_choice_t;
begin
  found := NO_BUFFER;
  for b: buffer_t do
    if buffer[b].state = WAITING then
      if buffer[b].lane = l & buffer[b].kind = kind & (kind = HOST | buffer[b].owner = owner) then
        if found != NO_BUFFER then
          error "header matches two buffers";
        end;
        found := b;
      end;
    end;
  end;
  return found;
end;

procedure accept_header(l: lane_t; kind: kind_t; owner: owner_t);
var b: buffer_choice_t;
begin
  b := match_header(l, kind, owner);
  if b = NO_BUFFER then
    error "plane that no buffer expects";
  end;
  if kind = HOST then
    if entry[buffer[b].owner].state != CREDIT then
      error "host plane for an entry not held by a credit";
    end;
    entry[buffer[b].owner].state := READING;
    entry[buffer[b].owner].base := b;
    buffer[b].data_owner := buffer[b].owner;
  else
    buffer[b].data_owner := owner;
  end;
  buffer[b].state := FILLING;
  buffer[b].data_kind := kind;
  channel[l].busy := true;
  channel[l].plane_buffer := b;
end;

function read_complete(e: entry_t): boolean;
var b: buffer_t;
begin
  b := entry[e].base;
  if entry[e].sensed then
    return buffer[b].state = FULL & buffer[b+1].state = FULL & buffer[b+2].state = FULL;
  end;
  return buffer[b].state = FULL;
end;

-- status return

procedure entry_status(e: entry_t; ok: boolean);
begin
  if entry[e].state != OUT | !entry[e].outstanding then
    error "status for an entry with no dispatch outstanding";
  end;
  entry[e].outstanding := false;
  if ok then
    free_entry(e);
  elsif entry[e].sensed then
    entry[e].state := WAIT_REBUILD;
  elsif entry[e].rereads < steps then
    entry[e].state := WAIT_REREAD;
  else
    entry[e].state := WAIT_SENSE;
  end;
end;

ruleset s: step_t do
  startstate "reset"
  begin
    for e: entry_t do
      undefine entry[e];
      entry[e].state := FREE;
      entry[e].outstanding := false;
    end;
    for b: buffer_t do
      undefine buffer[b];
      buffer[b].state := EMPTY;
    end;
    for l: lane_t do
      undefine channel[l];
      channel[l].credit := false;
      channel[l].member := false;
      channel[l].busy := false;
      for e: entry_t do
        channel[l].reread[e] := false;
        for p: plane_t do
          channel[l].sense[e][p] := false;
        end;
      end;
      member_pending[l] := false;
    end;
    for p: port_t do
      undefine port[p];
      port[p].state := IDLE;
    end;
    undefine engine;
    engine.state := ENGINE_IDLE;
    host_held := false;
    steps := s;
  end;
end;

-- credits and host planes

procedure admit(l: lane_t; e: entry_t; b: buffer_t);
begin
  assert !entry[e].outstanding "entry reused before its status";
  reserve(b, e, HOST, l);
  entry[e].state := CREDIT;
  entry[e].lane := l;
  entry[e].rereads := 0;
  entry[e].sensed := false;
  channel[l].credit := true;
end;

ruleset l: lane_t; e: entry_t do
  rule "admit"
    !channel[l].credit & entry[e].state = FREE & credit_buffer() != NO_BUFFER
  ==>
  begin
    admit(l, e, credit_buffer());
  end;

  rule "admit while the command path is stalled"
    !channel[l].credit & entry[e].state = FREE & stalled_credit_buffer() != NO_BUFFER
  ==>
  begin
    admit(l, e, stalled_credit_buffer());
  end;
end;

ruleset l: lane_t do
  rule "host plane"
    channel[l].credit & !host_held & !channel[l].busy
  ==>
  begin
    channel[l].credit := false;
    accept_header(l, HOST, 0);
  end;

  rule "member plane"
    channel[l].member & !channel[l].busy
  ==>
  begin
    channel[l].member := false;
    accept_header(l, MEMBER, MEMBER_BASE + l);
  end;

  rule "plane done"
    channel[l].busy
  ==>
  var b: buffer_t;
  var owner: owner_t;
  begin
    b := channel[l].plane_buffer;
    if buffer[b].state != FILLING then
      error "plane done for a buffer that is not filling";
    end;
    buffer[b].state := FULL;
    channel[l].busy := false;
    undefine channel[l].plane_buffer;
    owner := buffer[b].owner;
    if owner < MEMBER_BASE then
      if entry[owner].state != READING then
        error "plane done for an entry that is not reading";
      end;
      if read_complete(owner) then
        entry[owner].state := STAGED;
      end;
    end;
  end;

end;

ruleset l: lane_t do
  rule "issue member read"
    member_pending[l] & member_buffer() != NO_BUFFER
  ==>
  var b: buffer_t;
  begin
    b := member_buffer();
    assert !channel[l].member "second member read on one lane";
    reserve(b, MEMBER_BASE + l, MEMBER, l);
    member_pending[l] := false;
    channel[l].member := true;
  end;
end;

-- answers to rereads and multi-sense reads

ruleset l: lane_t; e: entry_t do
  rule "reread plane"
    channel[l].reread[e] & !channel[l].busy
  ==>
  begin
    channel[l].reread[e] := false;
    accept_header(l, REREAD, e);
  end;
end;

ruleset l: lane_t; e: entry_t; p: plane_t do
  rule "sense plane"
    channel[l].sense[e][p] & !channel[l].busy
  ==>
  begin
    channel[l].sense[e][p] := false;
    if p = 0 then
      accept_header(l, SENSE_HARD, e);
    elsif p = 1 then
      accept_header(l, SENSE_SOFT1, e);
    else
      accept_header(l, SENSE_SOFT2, e);
    end;
  end;
end;

-- commands

ruleset e: entry_t do
  rule "issue reread"
    entry[e].state = WAIT_REREAD & !member_due() & single_buffer() != NO_BUFFER
  ==>
  var b: buffer_t;
  begin
    b := single_buffer();
    assert entry[e].rereads < steps & !entry[e].sensed "reread out of order";
    reserve(b, e, REREAD, entry[e].lane);
    assert !channel[entry[e].lane].reread[e] "second reread outstanding";
    channel[entry[e].lane].reread[e] := true;
    entry[e].rereads := entry[e].rereads + 1;
    entry[e].state := READING;
    entry[e].base := b;
  end;
end;

ruleset e: entry_t do
  rule "issue multi-sense read"
    entry[e].state = WAIT_SENSE & !member_due() & (triple_free(0) | triple_free(1))
  ==>
  var t: triple_t;
  begin
    if triple_free(0) then
      t := 0;
    else
      t := 1;
    end;
    assert entry[e].rereads = steps & !entry[e].sensed "multi-sense read out of order";
    for p: plane_t do
      reserve(3*t + p, e, SENSE_HARD, entry[e].lane);
      channel[entry[e].lane].sense[e][p] := true;
    end;
    buffer[3*t + 1].kind := SENSE_SOFT1;
    buffer[3*t + 2].kind := SENSE_SOFT2;
    entry[e].sensed := true;
    entry[e].state := READING;
    entry[e].base := 3*t;
  end;
end;

ruleset e: entry_t do

  -- dispatch

  rule "dispatch hard"
    entry[e].state = STAGED & !entry[e].sensed & port[HARD_PORT].state = IDLE
  ==>
  var b: buffer_t;
  begin
    b := entry[e].base;
    assert buffer[b].data_owner = e "hard codeword streams another entry's plane";
    assert buffer[b].data_kind = HOST | buffer[b].data_kind = REREAD "hard codeword streams a soft plane";
    assert !entry[e].outstanding "second dispatch outstanding";
    buffer[b].state := DRAINING;
    entry[e].state := OUT;
    entry[e].outstanding := true;
    port[HARD_PORT].state := STREAMING;
    port[HARD_PORT].rebuilt := false;
    port[HARD_PORT].owner := e;
    port[HARD_PORT].base := b;
    port[HARD_PORT].planes := 1;
  end;

  rule "dispatch soft"
    entry[e].state = STAGED & entry[e].sensed & port[SOFT_PORT].state = IDLE
  ==>
  var b: buffer_t;
  begin
    b := entry[e].base;
    assert buffer[b].data_owner = e & buffer[b+1].data_owner = e & buffer[b+2].data_owner = e "soft codeword mixes entries";
    assert buffer[b].data_kind = SENSE_HARD & buffer[b+1].data_kind = SENSE_SOFT1 & buffer[b+2].data_kind = SENSE_SOFT2 "soft planes out of order";
    assert !entry[e].outstanding "second dispatch outstanding";
    for p: plane_t do
      buffer[b+p].state := DRAINING;
    end;
    entry[e].state := OUT;
    entry[e].outstanding := true;
    port[SOFT_PORT].state := STREAMING;
    port[SOFT_PORT].rebuilt := false;
    port[SOFT_PORT].owner := e;
    port[SOFT_PORT].base := b;
    port[SOFT_PORT].planes := 3;
  end;

  -- rebuild request, accepted only by an idle engine

  rule "rebuild request"
    entry[e].state = WAIT_REBUILD & engine.state = ENGINE_IDLE
  ==>
  begin
    for l: lane_t do
      if member_pending[l] | channel[l].member then
        error "member order while members are outstanding";
      end;
      engine.expected[l] := l != entry[e].lane;
      member_pending[l] := l != entry[e].lane;
    end;
    engine.state := COLLECTING;
    engine.lane := entry[e].lane;
    free_entry(e);
  end;
end;

ruleset b: buffer_t do
  rule "dispatch member"
    buffer[b].state = FULL & buffer[b].kind = MEMBER & port[MEMBER_PORT].state = IDLE
  ==>
  begin
    if engine.state != COLLECTING then
      error "member plane with no rebuild running";
    end;
    if !engine.expected[buffer[b].lane] then
      error "member plane the engine does not expect";
    end;
    assert buffer[b].data_owner = MEMBER_BASE + buffer[b].lane "member stream carries another plane";
    buffer[b].state := DRAINING;
    port[MEMBER_PORT].state := STREAMING;
    port[MEMBER_PORT].rebuilt := false;
    port[MEMBER_PORT].owner := buffer[b].owner;
    port[MEMBER_PORT].base := b;
    port[MEMBER_PORT].planes := 1;
  end;
end;

rule "dispatch rebuilt codeword"
  engine.state = REBUILT & port[HARD_PORT].state = IDLE
==>
begin
  engine.state := SENDING;
  port[HARD_PORT].state := STREAMING;
  port[HARD_PORT].rebuilt := true;
end;

-- streams end, buffers are released and decoders answer

ruleset p: port_t do
  rule "stream end"
    port[p].state = STREAMING
  ==>
  var l: lane_t;
  begin
    if !port[p].rebuilt then
      for k := 0 to port[p].planes - 1 do
        free_buffer(port[p].base + k);
      end;
    end;
    if p = MEMBER_PORT then
      l := port[p].owner - MEMBER_BASE;
      engine.expected[l] := false;
      if forall m: lane_t do !engine.expected[m] end then
        engine.state := REBUILT;
      end;
      undefine port[p];
      port[p].state := IDLE;
    else
      port[p].state := DECODING;
    end;
  end;
end;

ruleset p: port_t; ok: boolean do
  rule "status"
    port[p].state = DECODING
  ==>
  begin
    if port[p].rebuilt then
      if engine.state != SENDING then
        error "rebuild status with no rebuilt codeword out";
      end;
      undefine engine;
      engine.state := ENGINE_IDLE;
    else
      entry_status(port[p].owner, ok);
    end;
    undefine port[p];
    port[p].state := IDLE;
  end;
end;

-- the controller may hold host reads for ever

rule "hold host reads"
  !host_held
==>
begin
  host_held := true;
end;

function drained(): boolean;
begin
  return (forall e: entry_t do entry[e].state = FREE | entry[e].state = CREDIT end)
    & engine.state = ENGINE_IDLE
    & (forall l: lane_t do !member_pending[l] & !channel[l].member & !channel[l].busy end);
end;

rule "quiescent"
  host_held & drained()
==>
begin
end;

-- checks

invariant "one credit per lane and one buffer per credit"
  forall l: lane_t do
    channel[l].credit ->
      (exists b: buffer_t do buffer[b].state = WAITING & buffer[b].kind = HOST & buffer[b].lane = l end)
  end;

invariant "credits never occupy both triples"
  !(credit_in_triple(0) & credit_in_triple(1));

invariant "an entry holds exactly the buffers of its read"
  forall e: entry_t do
    (entry[e].state = CREDIT | entry[e].state = READING | entry[e].state = STAGED) ->
      (exists b: buffer_t do
        buffer[b].state != EMPTY & buffer[b].state != DRAINING & buffer[b].owner = e end)
  end;

invariant "a buffer in use has a live owner"
  forall b: buffer_t do
    (buffer[b].state != EMPTY & buffer[b].state != DRAINING & buffer[b].owner < MEMBER_BASE) ->
      (entry[buffer[b].owner].state = CREDIT | entry[buffer[b].owner].state = READING
        | entry[buffer[b].owner].state = STAGED)
  end;

invariant "dispatch outstanding exactly while out"
  forall e: entry_t do
    entry[e].outstanding = (entry[e].state = OUT)
  end;

invariant "member reads only for a running rebuild"
  forall l: lane_t do
    (member_pending[l] | channel[l].member) -> engine.state = COLLECTING
  end;

liveness "the table drains with host reads held"
  drained();

cover "every entry taken with host reads held"
  host_held & (forall e: entry_t do entry[e].state != FREE end)
    & (exists e: entry_t do entry[e].state = WAIT_SENSE end);

cover "rebuild while another entry waits for a triple"
  engine.state = COLLECTING & (exists e: entry_t do entry[e].state = WAIT_SENSE end);

cover "member read in the triple held for a multi-sense read"
  exists b: buffer_t do
    buffer[b].state != EMPTY & buffer[b].state != DRAINING & buffer[b].kind = MEMBER & held_buffer(b)
  end;
