-- Deliberately wrong: execute passes a tile on before its last group is written back.
-- Expect: write-back into a result slot that execute does not own

const
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  STAGES: 6;
  GROUPS: 2;                       -- output groups per tile
  MAX_GROUP_LENGTH: 2;             -- bundles per group
  BEATS: 2;                        -- beats per fill
  READS_IN_FLIGHT: 4;              -- manager limit, two fills of each of two epochs
  WRITE_QUEUE_DEPTH: 4;
  WRITES_OUTSTANDING: 2;
  BURSTS_PER_RESULT: 2;
  RECOVERY_LIMIT: 6;

type
  slot_t: 0..SLOTS-1;
  epoch_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  stage_t: 1..STAGES;
  group_length_t: 1..MAX_GROUP_LENGTH;

  token_t: record
    slot: slot_t;
    epoch: epoch_t;
  end;

  token_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [queue_index_t] of token_t;
  end;

  -- what follows a level's last bundle
  level_end_t: enum { CONTINUE, BRANCH_NOT_TAKEN, BRANCH_TAKEN, BRANCH_INTO_IN_PLACE,
                      IN_PLACE };
  issue_mode_t: enum { ISSUING, LEVEL_WAIT, TILE_GAP, IN_PLACE_WAIT };
  access_mode_t: enum { RUNNING, LOADING, DRAIN_WAIT };
  steer_kind_t: enum { BRANCH, IN_PLACE_REGION };
  input_state_t: enum { FREE, QUEUED, FILLING, FULL, LENT };

  bundle_t: record
    valid: boolean;
    slot: slot_t;                  -- input slot, kept to E1
    closes: boolean;               -- closes an output group
    result: slot_t;                -- closing bundles only
  end;

  steer_t: record
    valid: boolean;
    kind: steer_kind_t;
    returned: array [slot_t] of boolean;
    epoch: epoch_t;
  end;

  write_t: record
    slot: slot_t;
    last: boolean;
  end;

  port_t: record
    valid: boolean;
    slot: slot_t;
    last: boolean;
  end;

  request_t: record
    valid: boolean;
    epoch: epoch_t;
    cancelled: boolean;
  end;

  recovery_t: record
    active: boolean;
    kind: steer_kind_t;
    cycles: 0..RECOVERY_LIMIT+1;
    clean: boolean;
  end;

  state_t: record
    -- EXECUTE
    execute_epoch: epoch_t;
    in_ready: token_queue_t;
    out_free: token_queue_t;
    tile_active: boolean;
    tile_slot: slot_t;
    group_length: group_length_t;
    bundle_index: 0..MAX_GROUP_LENGTH-1;
    group_index: 0..GROUPS-1;
    result_held: boolean;
    result_slot: slot_t;
    issue_mode: issue_mode_t;
    level_end: level_end_t;
    tile_done: boolean;            -- the waiting level is the tile
    closed_last_cycle: boolean;    -- write-back flag
    coefficient_request: boolean;
    stage: array [stage_t] of bundle_t;
    writeback_phase: 0..2;
    writeback_slot: slot_t;
    steer: steer_t;

    -- ACCESS
    access_epoch: epoch_t;
    access_mode: access_mode_t;
    input_slot: array [slot_t] of input_state_t;
    next_fill: slot_t;
    fetch_order: array [slot_t] of slot_t;
    fetch_count: 0..SLOTS;
    in_free: token_queue_t;
    out_ready: token_queue_t;
    result_queued: 0..BURSTS_PER_RESULT-1;
    draining_slot: slot_t;
    result_draining: array [slot_t] of boolean;

    -- ARBITER AND AXI
    write_queue: array [0..WRITE_QUEUE_DEPTH-1] of write_t;
    write_count: 0..WRITE_QUEUE_DEPTH;
    writes_open: 0..WRITES_OUTSTANDING;
    write_read: port_t;            -- result bank port B for write data
    read_request: request_t;       -- m_axi_ar* register
    read_cancelled: array [0..READS_IN_FLIGHT-1] of boolean;
    read_count: 0..READS_IN_FLIGHT;
    head_beats: 1..BEATS;
    beats_to_drop: 0..READS_IN_FLIGHT*BEATS;
    read_data: port_t;             -- m_axi_r* register, input bank port A next

    recovery: recovery_t;
  end;

var
  now: state_t;

-- COMMON FUNCTIONS

function flip(epoch: epoch_t): epoch_t;
begin
  return 1 - epoch;
end;

procedure push(var queue: token_queue_t; token: token_t);
begin
  if queue.count = QUEUE_DEPTH then
    error "token pushed into a full queue";
  end;
  queue.entry[queue.count] := token;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: token_queue_t);
begin
  for i: queue_index_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty(var queue: token_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure idle_bundle(var bundle: bundle_t);
begin
  undefine bundle;
  bundle.valid := false;
end;

procedure idle_port(var port: port_t);
begin
  undefine port;
  port.valid := false;
end;

function first_in_order(state: input_state_t): 0..SLOTS;
begin
  for i: slot_t do
    if i < now.fetch_count then
      if now.input_slot[now.fetch_order[i]] = state then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

-- The slot that the next kept beat goes to. A slot whose last beat sits in
-- the read data register is finished.
function fill_destination(): 0..SLOTS;
begin
  for i: slot_t do
    if i < now.fetch_count then
      if now.input_slot[now.fetch_order[i]] = FILLING
         & !(now.read_data.valid & now.read_data.last
             & now.read_data.slot = now.fetch_order[i]) then
        return now.fetch_order[i];
      end;
    end;
  end;
  return SLOTS;
end;

function pipeline_empty(): boolean;
begin
  return forall k: stage_t do !now.stage[k].valid end
    & now.writeback_phase = 0;
end;

function writes_drained(): boolean;
begin
  return now.out_ready.count = 0 & now.result_queued = 0
    & now.write_count = 0 & now.writes_open = 0;
end;

function beats_owed(): 0..READS_IN_FLIGHT*BEATS;
var owed: 0..READS_IN_FLIGHT*BEATS;
begin
  owed := 0;
  if now.read_request.valid then
    owed := BEATS;
  end;
  if now.read_count > 0 then
    owed := owed + now.head_beats + (now.read_count - 1) * BEATS;
  end;
  return owed;
end;

-- E0 DECISION

function next_closes(length: group_length_t): boolean;
begin
  if now.tile_active then
    return now.bundle_index = now.group_length - 1;
  end;
  return length = 1;
end;

function fresh_tile_waiting(): boolean;
begin
  return now.in_ready.count > 0
    & now.in_ready.entry[0].epoch = now.execute_epoch
    & (now.result_held | now.out_free.count > 0);
end;

function issues(length: group_length_t): boolean;
begin
  if now.issue_mode != ISSUING then
    return false;
  end;
  if !now.tile_active & !fresh_tile_waiting() then
    return false;
  end;
  return !now.coefficient_request
    & !(now.closed_last_cycle & next_closes(length));
end;

function issues_closing(): boolean;
begin
  return now.tile_active & issues(1) & next_closes(1);
end;

function issues_tile_last(): boolean;
begin
  return issues_closing() & now.group_index = GROUPS - 1;
end;

-- INITIAL STATE

startstate "reset"
var token: token_t;
begin
  undefine now;

  now.execute_epoch := 0;
  empty(now.in_ready);
  empty(now.out_free);
  undefine token;
  for s: slot_t do
    token.slot := s;
    push(now.out_free, token);
  end;
  now.tile_active := false;
  now.result_held := false;
  now.issue_mode := ISSUING;
  now.closed_last_cycle := false;
  now.coefficient_request := false;
  for k: stage_t do
    idle_bundle(now.stage[k]);
  end;
  now.writeback_phase := 0;
  now.steer.valid := false;

  now.access_epoch := 0;
  now.access_mode := RUNNING;
  for s: slot_t do
    now.input_slot[s] := FREE;
    now.result_draining[s] := false;
  end;
  now.next_fill := 0;
  now.fetch_count := 0;
  empty(now.in_free);
  empty(now.out_ready);
  now.result_queued := 0;

  now.write_count := 0;
  now.writes_open := 0;
  idle_port(now.write_read);
  now.read_request.valid := false;
  now.read_count := 0;
  now.beats_to_drop := 0;
  idle_port(now.read_data);

  now.recovery.active := false;
end;

-- ONE CLOCK CYCLE
-- The rule parameters are the inputs of the cycle. A parameter that cannot
-- matter in a state is pinned to one value to avoid duplicate successors.

ruleset
  arready: boolean;
  rvalid: boolean;
  bvalid: boolean;
  coefficient_write: boolean;
  length: group_length_t;
  level_end: level_end_t
do
rule "clock"
  (arready | !now.read_request.valid)
  & (!rvalid | now.read_count > 0)
  & (!bvalid | now.writes_open > 0)
  & (!coefficient_write | !now.coefficient_request)
  & (length = 1 | (!now.tile_active & issues(length)))
  & (level_end = CONTINUE | issues_closing())
  & (level_end != IN_PLACE | issues_tile_last())
==>
var
  next: state_t;
  bundle: bundle_t;
  token: token_t;
  issue: boolean;
  closes: boolean;
  post: boolean;
  kind: steer_kind_t;
  take: boolean;
  read_goes: boolean;
  index: 0..SLOTS;
  slot: slot_t;
begin
  next := now;

  -- PORT CHECKS
  if now.read_data.valid & now.stage[1].valid then
    if now.read_data.slot = now.stage[1].slot then
      error "input bank ports A and B address one slot";
    end;
  end;
  if now.read_data.valid then
    if now.input_slot[now.read_data.slot] != FILLING then
      error "port A writes an input slot that is not being filled";
    end;
  end;
  if now.writeback_phase != 0 & now.write_read.valid then
    if now.writeback_slot = now.write_read.slot then
      error "result bank ports A and B address one slot";
    end;
  end;
  if now.writeback_phase != 0 then
    if !(now.result_held & now.result_slot = now.writeback_slot) then
      error "write-back into a result slot that execute does not own";
    end;
  end;
  if now.write_read.valid then
    if !now.result_draining[now.write_read.slot] then
      error "port B reads a result slot that access does not own";
    end;
  end;
  if now.stage[6].valid & now.stage[6].closes & now.writeback_phase = 1 then
    error "group result overwritten before its write-back";
  end;

  -- E0: TOKENS AND ISSUE
  issue := issues(length);
  post := false;
  idle_bundle(bundle);

  if now.issue_mode = ISSUING & !now.tile_active & now.in_ready.count > 0 then
    if now.in_ready.entry[0].epoch != now.execute_epoch then
      -- stale token
      pop(next.in_ready);
    elsif issue then
      token := now.in_ready.entry[0];
      pop(next.in_ready);
      next.tile_active := true;
      next.tile_slot := token.slot;
      next.group_length := length;
      next.bundle_index := 0;
      next.group_index := 0;
      if !now.result_held then
        next.result_held := true;
        next.result_slot := now.out_free.entry[0].slot;
        pop(next.out_free);
      end;
    end;
  end;

  if issue then
    closes := next.bundle_index = next.group_length - 1;
    bundle.valid := true;
    bundle.slot := next.tile_slot;
    bundle.closes := closes;
    if closes then
      bundle.result := next.result_slot;
      next.bundle_index := 0;
      if next.group_index = GROUPS - 1 then
        next.issue_mode := LEVEL_WAIT;
        next.level_end := level_end;
        next.tile_done := true;
        undefine next.group_length;
        undefine next.bundle_index;
        undefine next.group_index;
      else
        next.group_index := next.group_index + 1;
        if level_end != CONTINUE then
          next.issue_mode := LEVEL_WAIT;
          next.level_end := level_end;
          next.tile_done := false;
        end;
      end;
    else
      next.bundle_index := next.bundle_index + 1;
    end;
  end;

  -- E0: LEVEL END
  -- The level's bundles are all written back first, so the lane flag is
  -- final and the last result is in the result bank.
  if now.issue_mode = LEVEL_WAIT
     & (pipeline_empty() | now.tile_done & now.level_end = CONTINUE) then
    switch now.level_end
    case CONTINUE, BRANCH_NOT_TAKEN, IN_PLACE:
      if now.tile_done then
        token.slot := now.tile_slot;
        token.epoch := now.execute_epoch;
        push(next.in_free, token);
        undefine token;
        token.slot := now.result_slot;
        push(next.out_ready, token);
        next.tile_active := false;
        undefine next.tile_slot;
        next.result_held := false;
        undefine next.result_slot;
        if now.level_end = IN_PLACE then
          next.issue_mode := IN_PLACE_WAIT;
        else
          next.issue_mode := TILE_GAP;
        end;
      else
        next.issue_mode := ISSUING;
      end;
    case BRANCH_TAKEN, BRANCH_INTO_IN_PLACE:
      if !now.steer.valid then
        post := true;
        kind := BRANCH;
        next.tile_active := false;
        undefine next.tile_slot;
        undefine next.group_length;
        undefine next.bundle_index;
        undefine next.group_index;
        if now.level_end = BRANCH_INTO_IN_PLACE then
          next.issue_mode := IN_PLACE_WAIT;
        else
          next.issue_mode := ISSUING;
        end;
      end;
    end;
    if next.issue_mode != LEVEL_WAIT then
      undefine next.level_end;
      undefine next.tile_done;
    end;
  end;

  if now.issue_mode = TILE_GAP then
    next.issue_mode := ISSUING;
  end;

  -- An in-place steer leaves on the tokens' cycle if the steer queue is free.
  if next.issue_mode = IN_PLACE_WAIT & !now.steer.valid & !post then
    post := true;
    kind := IN_PLACE_REGION;
    next.issue_mode := ISSUING;
  end;

  if post then
    next.steer.valid := true;
    next.steer.kind := kind;
    for s: slot_t do
      next.steer.returned[s] := false;
    end;
    if kind = BRANCH then
      next.steer.returned[now.tile_slot] := true;
    end;
    for i: queue_index_t do
      if i < now.in_ready.count then
        if now.in_ready.entry[i].epoch = now.execute_epoch then
          next.steer.returned[now.in_ready.entry[i].slot] := true;
        end;
      end;
    end;
    empty(next.in_ready);
    next.execute_epoch := flip(now.execute_epoch);
    next.steer.epoch := next.execute_epoch;
    next.recovery.active := true;
    next.recovery.kind := kind;
    next.recovery.cycles := 1;
    next.recovery.clean := true;
  end;

  next.closed_last_cycle := bundle.valid & bundle.closes;
  next.coefficient_request := coefficient_write;

  -- E1 TO E6
  for k: stage_t do
    if k > 1 then
      next.stage[k] := now.stage[k - 1];
    end;
  end;
  if next.stage[2].valid then
    undefine next.stage[2].slot;
  end;
  next.stage[1] := bundle;

  -- WRITE-BACK
  if now.stage[6].valid & now.stage[6].closes then
    next.writeback_phase := 1;
    next.writeback_slot := now.stage[6].result;
  elsif now.writeback_phase = 1 then
    next.writeback_phase := 2;
  else
    next.writeback_phase := 0;
    undefine next.writeback_slot;
  end;

  -- ACCESS: STEER
  take := now.steer.valid & now.access_mode = RUNNING;

  if take then
    if now.steer.epoch != flip(now.access_epoch) then
      error "steer of an unexpected epoch";
    end;
    for s: slot_t do
      if now.steer.returned[s] & now.input_slot[s] != LENT then
        error "steer returns a slot that execute does not own";
      end;
      next.input_slot[s] := FREE;
    end;
    undefine next.fetch_order;
    next.fetch_count := 0;
    next.next_fill := 0;
    next.access_epoch := flip(now.access_epoch);
    if now.steer.kind = BRANCH | writes_drained() then
      next.access_mode := LOADING;
    else
      next.access_mode := DRAIN_WAIT;
    end;
    undefine next.steer;
    next.steer.valid := false;
    if now.read_request.valid then
      next.read_request.cancelled := true;
    end;
    for i: 0..READS_IN_FLIGHT-1 do
      if i < now.read_count then
        next.read_cancelled[i] := true;
      end;
    end;
  elsif now.access_mode = DRAIN_WAIT & writes_drained() then
    next.access_mode := LOADING;
  elsif now.access_mode = LOADING then
    next.access_mode := RUNNING;
  end;

  -- ACCESS: READ DATA
  -- Every read carries one ARID, so data returns in request order and the
  -- beats owed at the steer are the next ones to arrive.
  if take then
    next.beats_to_drop := beats_owed();
  end;
  idle_port(next.read_data);
  if rvalid then
    if take | now.beats_to_drop > 0 then
      if !now.read_cancelled[0] & !take then
        error "beat of a live fill dropped";
      end;
      next.beats_to_drop := next.beats_to_drop - 1;
    else
      if now.read_cancelled[0] then
        error "beat of a cancelled fill kept";
      end;
      index := fill_destination();
      if index = SLOTS then
        error "read data with no fill waiting for it";
      end;
      next.read_data.valid := true;
      next.read_data.slot := index;
      next.read_data.last := now.head_beats = 1;
    end;
    if now.head_beats = 1 then
      for i: 0..READS_IN_FLIGHT-1 do
        if i < now.read_count - 1 then
          next.read_cancelled[i] := next.read_cancelled[i + 1];
        end;
      end;
      next.read_count := now.read_count - 1;
      undefine next.read_cancelled[next.read_count];
      if next.read_count > 0 then
        next.head_beats := BEATS;
      else
        undefine next.head_beats;
      end;
    else
      next.head_beats := now.head_beats - 1;
    end;
  end;

  -- a fill that ends in the steer's cycle is not passed on
  if now.read_data.valid & now.read_data.last & !take then
    next.input_slot[now.read_data.slot] := FULL;
  end;

  -- ACCESS: TOKENS
  if now.in_free.count > 0 then
    slot := now.in_free.entry[0].slot;
    if now.in_free.entry[0].epoch = now.access_epoch & !take then
      if now.input_slot[slot] != LENT then
        error "in_free names a slot that execute does not own";
      end;
      next.input_slot[slot] := FREE;
    end;
    pop(next.in_free);
  end;

  -- Every in_free still queued is of the old epoch. It goes now, because after
  -- a second steer its epoch bit would match again.
  if take then
    empty(next.in_free);
  end;

  if !take & now.fetch_count > 0 & now.in_ready.count < QUEUE_DEPTH then
    slot := now.fetch_order[0];
    if now.input_slot[slot] = FULL then
      token.slot := slot;
      token.epoch := now.access_epoch;
      push(next.in_ready, token);
      next.input_slot[slot] := LENT;
      for i: slot_t do
        if i < next.fetch_count - 1 then
          next.fetch_order[i] := next.fetch_order[i + 1];
        end;
      end;
      next.fetch_count := next.fetch_count - 1;
      undefine next.fetch_order[next.fetch_count];
    end;
  end;

  -- slot 0 first, then alternating
  if !take & now.access_mode = RUNNING & now.input_slot[now.next_fill] = FREE then
    next.input_slot[now.next_fill] := QUEUED;
    next.fetch_order[next.fetch_count] := now.next_fill;
    next.fetch_count := next.fetch_count + 1;
    next.next_fill := 1 - now.next_fill;
  end;

  -- ARBITER
  -- A waiting read holds back every write. No read is picked in the cycle
  -- that takes a steer.
  read_goes := !take & first_in_order(QUEUED) < SLOTS
    & (!now.read_request.valid | arready)
    & now.read_count + 1 < READS_IN_FLIGHT;

  if now.read_request.valid & arready then
    next.read_cancelled[next.read_count] := next.read_request.cancelled;
    if next.read_count = 0 then
      next.head_beats := BEATS;
    end;
    next.read_count := next.read_count + 1;
    undefine next.read_request;
    next.read_request.valid := false;
  end;

  if read_goes then
    slot := now.fetch_order[first_in_order(QUEUED)];
    next.input_slot[slot] := FILLING;
    next.read_request.valid := true;
    next.read_request.epoch := now.access_epoch;
    next.read_request.cancelled := take;
  end;

  idle_port(next.write_read);
  if first_in_order(QUEUED) = SLOTS & now.write_count > 0
     & now.writes_open < WRITES_OUTSTANDING then
    next.write_read.valid := true;
    next.write_read.slot := now.write_queue[0].slot;
    next.write_read.last := now.write_queue[0].last;
    for i: 0..WRITE_QUEUE_DEPTH-1 do
      if i < now.write_count - 1 then
        next.write_queue[i] := now.write_queue[i + 1];
      end;
    end;
    next.write_count := now.write_count - 1;
    undefine next.write_queue[next.write_count];
    next.writes_open := next.writes_open + 1;
  end;
  if bvalid then
    next.writes_open := next.writes_open - 1;
  end;

  -- ACCESS: RESULT DRAIN
  -- A result slot goes back once its data is out of the bank.
  if now.write_read.valid & now.write_read.last then
    next.result_draining[now.write_read.slot] := false;
    undefine token;
    token.slot := now.write_read.slot;
    push(next.out_free, token);
  end;

  if (now.result_queued > 0 | now.out_ready.count > 0)
     & now.write_count < WRITE_QUEUE_DEPTH then
    if now.result_queued = 0 then
      slot := now.out_ready.entry[0].slot;
      next.result_draining[slot] := true;
      next.draining_slot := slot;
      pop(next.out_ready);
    else
      slot := now.draining_slot;
    end;
    next.write_queue[next.write_count].slot := slot;
    next.write_queue[next.write_count].last := now.result_queued = BURSTS_PER_RESULT - 1;
    next.write_count := next.write_count + 1;
    if now.result_queued = BURSTS_PER_RESULT - 1 then
      next.result_queued := 0;
      undefine next.draining_slot;
    else
      next.result_queued := now.result_queued + 1;
    end;
  end;

  -- RECOVERY TIME
  -- An in-place steer is timed from the cycle of its last write response.
  if now.recovery.active & !post then
    if now.read_request.valid & now.read_request.epoch = now.execute_epoch
       & !now.read_request.cancelled then
      undefine next.recovery;
      next.recovery.active := false;
    else
      next.recovery.clean := now.recovery.clean & arready;
      if now.recovery.kind = IN_PLACE_REGION & !writes_drained() then
        next.recovery.cycles := 1;
      elsif now.recovery.cycles <= RECOVERY_LIMIT then
        next.recovery.cycles := now.recovery.cycles + 1;
      end;
    end;
  end;

  now := next;
end;
end;

-- PROPERTIES
-- A pending steer holds every lent slot, because access takes both back when
-- it takes the steer. A token whose epoch access has left owns nothing.

function input_holders(slot: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if now.input_slot[slot] != LENT then
    count := count + 1;
  elsif now.steer.valid then
    count := count + 1;
  end;
  if now.tile_active then
    if now.tile_slot = slot then
      count := count + 1;
    end;
  end;
  if !now.steer.valid then
    for i: queue_index_t do
      if i < now.in_ready.count then
        if now.in_ready.entry[i].slot = slot
           & now.in_ready.entry[i].epoch = now.access_epoch then
          count := count + 1;
        end;
      end;
      if i < now.in_free.count then
        if now.in_free.entry[i].slot = slot
           & now.in_free.entry[i].epoch = now.access_epoch then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function result_holders(slot: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if now.result_draining[slot] then
    count := count + 1;
  end;
  if now.result_held then
    if now.result_slot = slot then
      count := count + 1;
    end;
  end;
  for i: queue_index_t do
    if i < now.out_free.count then
      if now.out_free.entry[i].slot = slot then
        count := count + 1;
      end;
    end;
    if i < now.out_ready.count then
      if now.out_ready.entry[i].slot = slot then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "every input slot has exactly one owner"
  forall s: slot_t do input_holders(s) = 1 end;

invariant "every result slot has exactly one owner"
  forall s: slot_t do result_holders(s) = 1 end;

invariant "recovery within six cycles"
  now.recovery.active & now.recovery.clean
    -> now.recovery.cycles <= RECOVERY_LIMIT;

liveness "issue continues"
  now.stage[1].valid;
