-- Deliberately wrong: execute takes in_ready tokens without checking their epoch.
-- Expect: tile out of order

const
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  TILES: 4;
  WRITE_QUEUE_DEPTH: 4;
  WRITES_OUTSTANDING: 2;           -- manager limit on open write bursts
  READS_IN_FLIGHT: 4;              -- manager limit, two fills of each of two epochs
  BURSTS_PER_RESULT: 2;
  PENDING_MAX: 10;

type
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  epoch_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  token_t: record
    slot: slot_t;
    tile: tile_t;
    epoch: epoch_t;
  end;

  token_queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of token_t;
  end;

  steer_kind_t: enum { BRANCH, IN_PLACE };

  steer_t: record
    valid: boolean;
    kind: steer_kind_t;
    returned: array [slot_t] of boolean;
    target: tile_t;
    epoch: epoch_t;
  end;

  -- LENT: the in_ready token is posted, execute owns the slot
  input_state_t: enum { FREE, QUEUED, FILLING, FULL, LENT };

  input_slot_t: record
    state: input_state_t;
    tile: tile_t;
    stale: boolean;
  end;

  write_t: record
    slot: slot_t;
    last: boolean;
  end;

  read_t: record
    tile: tile_t;
    checked: boolean;
  end;

var
  -- TOKEN QUEUES
  in_ready: token_queue_t;
  in_free: token_queue_t;
  out_ready: token_queue_t;
  out_free: token_queue_t;
  steer: steer_t;

  -- ACCESS SIDE
  access_epoch: epoch_t;
  access_next: tile_t;
  access_waiting: boolean;         -- in-place restart held for the write drain
  access_in_place: boolean;        -- reads of this epoch must see earlier results
  input_slot: array [slot_t] of input_slot_t;
  fetch_order: array [slot_t] of slot_t;
  fetch_count: 0..SLOTS;
  reads_to_drop: 0..READS_IN_FLIGHT;
  result_queued: 0..BURSTS_PER_RESULT-1;
  result_draining: array [slot_t] of boolean;
  draining_slot: slot_t;           -- result tile being queued

  -- ARBITER AND AXI
  write_queue: array [0..WRITE_QUEUE_DEPTH-1] of write_t;
  write_count: 0..WRITE_QUEUE_DEPTH;
  writes_open: 0..WRITES_OUTSTANDING;
  read_bus: array [0..READS_IN_FLIGHT-1] of read_t;
  read_count: 0..READS_IN_FLIGHT;

  -- MEMORY REGION
  -- Result bursts posted before the last in-place steer that memory has not
  -- yet taken, counted in versions. A read sampled while this is nonzero
  -- returns an old version of the region.
  versions_behind: 0..PENDING_MAX;

  -- EXECUTE SIDE
  execute_epoch: epoch_t;
  execute_expected: tile_t;
  execute_busy: boolean;
  execute_tile: token_t;
  execute_has_result: boolean;
  execute_result: slot_t;
  execute_may_steer: boolean;

-- QUEUE OPERATIONS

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
  assert queue.count > 0 "pop from an empty queue";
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

function flip(epoch: epoch_t): epoch_t;
begin
  return 1 - epoch;
end;

function next_tile(tile: tile_t): tile_t;
begin
  return (tile + 1) % TILES;
end;

-- Bursts of results that memory has not yet written.
function writes_unperformed(): 0..PENDING_MAX;
var total: 0..PENDING_MAX;
begin
  total := out_ready.count * BURSTS_PER_RESULT;
  if result_queued > 0 then
    total := total + BURSTS_PER_RESULT - result_queued;
  end;
  total := total + write_count + writes_open;
  return total;
end;

function first_in_order(state: input_state_t): 0..SLOTS;
begin
  for i: slot_t do
    if i < fetch_count then
      if input_slot[fetch_order[i]].state = state then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

procedure drop_order_head();
begin
  for i: slot_t do
    if i < fetch_count - 1 then
      fetch_order[i] := fetch_order[i + 1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch_order[fetch_count];
end;

procedure free_input(slot: slot_t);
begin
  input_slot[slot].state := FREE;
  undefine input_slot[slot].tile;
  undefine input_slot[slot].stale;
end;

startstate "reset"
var token: token_t;
begin
  empty(in_ready);
  empty(in_free);
  empty(out_ready);
  empty(out_free);
  undefine steer;
  steer.valid := false;

  access_epoch := 0;
  access_next := 0;
  access_waiting := false;
  access_in_place := false;
  for s: slot_t do
    free_input(s);
    result_draining[s] := false;
  end;
  undefine fetch_order;
  fetch_count := 0;
  reads_to_drop := 0;
  result_queued := 0;
  undefine draining_slot;

  undefine write_queue;
  write_count := 0;
  writes_open := 0;
  undefine read_bus;
  read_count := 0;
  versions_behind := 0;

  execute_epoch := 0;
  execute_expected := 0;
  execute_busy := false;
  undefine execute_tile;
  execute_has_result := false;
  undefine execute_result;
  execute_may_steer := false;

  -- both result slots start with execute
  undefine token;
  for s: slot_t do
    token.slot := s;
    push(out_free, token);
  end;
end;

-- ACCESS: FETCH

ruleset s: slot_t do
  rule "access claims a free slot"
    !access_waiting & input_slot[s].state = FREE
  ==>
  begin
    input_slot[s].state := QUEUED;
    input_slot[s].tile := access_next;
    access_next := next_tile(access_next);
    fetch_order[fetch_count] := s;
    fetch_count := fetch_count + 1;
  end;
end;

rule "arbiter issues a read"
  first_in_order(QUEUED) < SLOTS & read_count < READS_IN_FLIGHT
==>
var slot: slot_t;
begin
  slot := fetch_order[first_in_order(QUEUED)];
  input_slot[slot].state := FILLING;
  read_bus[read_count].tile := input_slot[slot].tile;
  read_bus[read_count].checked := access_in_place;
  read_count := read_count + 1;
end;

rule "read data lands"
  read_count > 0
==>
var
  index: 0..SLOTS;
  slot: slot_t;
begin
  if reads_to_drop > 0 then
    reads_to_drop := reads_to_drop - 1;
  else
    index := first_in_order(FILLING);
    if index = SLOTS then
      error "read data with no fill waiting for it";
    end;
    slot := fetch_order[index];
    if execute_busy & execute_tile.slot = slot then
      error "port A fills the slot that execute reads";
    end;
    if read_bus[0].tile != input_slot[slot].tile then
      error "read data lands in the slot of another tile";
    end;
    input_slot[slot].state := FULL;
    input_slot[slot].stale := read_bus[0].checked & versions_behind > 0;
  end;

  for i: 0..READS_IN_FLIGHT-1 do
    if i < read_count - 1 then
      read_bus[i] := read_bus[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_bus[read_count];
end;

-- Stale tokens can fill in_ready, so access waits for room.
rule "access posts in_ready"
  fetch_count > 0 & input_slot[fetch_order[0]].state = FULL
  & in_ready.count < QUEUE_DEPTH
==>
var
  token: token_t;
  slot: slot_t;
begin
  slot := fetch_order[0];
  token.slot := slot;
  token.tile := input_slot[slot].tile;
  token.epoch := access_epoch;
  push(in_ready, token);
  input_slot[slot].state := LENT;
  drop_order_head();
end;

-- An in_free of the old epoch names a slot that the steer has taken back.
rule "access takes in_free"
  in_free.count > 0
==>
var slot: slot_t;
begin
  slot := in_free.entry[0].slot;
  if in_free.entry[0].epoch = access_epoch then
    if input_slot[slot].state != LENT then
      error "in_free names a slot that execute does not own";
    end;
    free_input(slot);
  end;
  pop(in_free);
end;

-- ACCESS: STEER

rule "access takes the steer"
  steer.valid & !access_waiting
==>
var slot: slot_t;
begin
  if steer.epoch != flip(access_epoch) then
    error "steer of an unexpected epoch";
  end;

  for s: slot_t do
    if steer.returned[s] & input_slot[s].state != LENT then
      error "steer returns a slot that execute does not own";
    end;
  end;

  -- both slots back, fills cancelled
  for s: slot_t do
    if input_slot[s].state = FILLING then
      reads_to_drop := reads_to_drop + 1;
    end;
    free_input(s);
  end;
  undefine fetch_order;
  fetch_count := 0;

  -- Every in_free still queued is of the old epoch. It goes now, because after
  -- a second steer its epoch bit would match again.
  empty(in_free);

  access_epoch := flip(access_epoch);
  access_next := steer.target;
  access_in_place := steer.kind = IN_PLACE;
  access_waiting := steer.kind = IN_PLACE;
  undefine steer;
  steer.valid := false;
end;

-- The in-place restart waits for every result posted before the steer to
-- have its write response.
rule "access restarts after the write drain"
  access_waiting & out_ready.count = 0 & result_queued = 0
  & write_count = 0 & writes_open = 0
==>
begin
  access_waiting := false;
end;

-- ACCESS: RESULT DRAIN

rule "access queues a result burst"
  (result_queued > 0 | out_ready.count > 0) & write_count < WRITE_QUEUE_DEPTH
==>
begin
  if result_queued = 0 then
    draining_slot := out_ready.entry[0].slot;
    if result_draining[draining_slot] then
      error "out_ready names a slot that access already drains";
    end;
    result_draining[draining_slot] := true;
    pop(out_ready);
  end;
  write_queue[write_count].slot := draining_slot;
  write_queue[write_count].last := result_queued = BURSTS_PER_RESULT - 1;
  write_count := write_count + 1;
  if result_queued = BURSTS_PER_RESULT - 1 then
    result_queued := 0;
    undefine draining_slot;
  else
    result_queued := result_queued + 1;
  end;
end;

-- read first
rule "arbiter issues a write"
  write_count > 0 & first_in_order(QUEUED) = SLOTS
  & writes_open < WRITES_OUTSTANDING
==>
var
  token: token_t;
  slot: slot_t;
begin
  slot := write_queue[0].slot;
  if !result_draining[slot] then
    error "port B reads a result slot that access does not own";
  end;
  if write_queue[0].last then
    result_draining[slot] := false;
    undefine token;
    token.slot := slot;
    push(out_free, token);
  end;
  for i: 0..WRITE_QUEUE_DEPTH-1 do
    if i < write_count - 1 then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  writes_open := writes_open + 1;
end;

-- Responses return in order (one AWID), so each response completes the
-- oldest open burst.
rule "write response"
  writes_open > 0
==>
begin
  writes_open := writes_open - 1;
  if versions_behind > 0 then
    versions_behind := versions_behind - 1;
  end;
end;

-- EXECUTE

rule "execute takes out_free"
  !execute_has_result & out_free.count > 0
==>
begin
  execute_has_result := true;
  execute_result := out_free.entry[0].slot;
  pop(out_free);
end;

rule "execute drops a stale in_ready token"
  false
==>
begin
  pop(in_ready);
end;

rule "execute starts a tile"
  !execute_busy & execute_has_result
  & in_ready.count > 0
==>
var token: token_t;
begin
  token := in_ready.entry[0];
  if token.tile != execute_expected then
    error "tile out of order";
  end;
  if input_slot[token.slot].state != LENT then
    error "execute reads a slot that access owns";
  end;
  if input_slot[token.slot].tile != token.tile then
    error "slot holds another tile";
  end;
  if input_slot[token.slot].stale then
    error "tile read before the last write to its region";
  end;
  pop(in_ready);
  execute_busy := true;
  execute_tile := token;
end;

-- Write-back of the last result comes first, so out_ready is posted with the
-- tile's in_free. An in-place descriptor may follow.
rule "execute finishes a tile"
  execute_busy
==>
var token: token_t;
begin
  undefine token;
  token.slot := execute_result;
  push(out_ready, token);
  execute_has_result := false;
  undefine execute_result;

  token := execute_tile;
  undefine token.tile;
  push(in_free, token);
  execute_busy := false;
  undefine execute_tile;
  execute_expected := next_tile(execute_expected);
  execute_may_steer := true;
end;

procedure post_steer(kind: steer_kind_t; target: tile_t);
begin
  if steer.valid then
    error "steer posted while the last one is still queued";
  end;
  steer.valid := true;
  steer.kind := kind;
  for s: slot_t do
    steer.returned[s] := false;
  end;
  if execute_busy then
    steer.returned[execute_tile.slot] := true;
  end;
  -- a stale token is flushed but not named, access has it back already
  for i: queue_index_t do
    if i < in_ready.count then
      if in_ready.entry[i].epoch = execute_epoch then
        steer.returned[in_ready.entry[i].slot] := true;
      end;
    end;
  end;
  empty(in_ready);
  execute_epoch := flip(execute_epoch);
  steer.epoch := execute_epoch;
  steer.target := target;
  execute_expected := target;
end;

ruleset target: tile_t do
  -- A taken branch abandons the tile: its input slot goes back with the
  -- steer, and the result slot stays with execute for the next tile.
  rule "execute branches"
    execute_busy & !steer.valid
  ==>
  begin
    post_steer(BRANCH, target);
    execute_busy := false;
    undefine execute_tile;
    execute_may_steer := true;
  end;

  rule "execute steers for an in-place region"
    !execute_busy & execute_may_steer & !steer.valid
  ==>
  begin
    versions_behind := writes_unperformed();
    post_steer(IN_PLACE, target);
    execute_may_steer := false;
  end;
end;

-- OWNERSHIP
-- A pending steer holds every lent slot, because access takes both back when
-- it takes the steer. A token whose epoch access has left owns nothing.

function input_holders(slot: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if input_slot[slot].state != LENT then
    count := count + 1;
  elsif steer.valid then
    count := count + 1;
  end;
  if execute_busy then
    if execute_tile.slot = slot then
      count := count + 1;
    end;
  end;
  if !steer.valid then
    for i: queue_index_t do
      if i < in_ready.count then
        if in_ready.entry[i].slot = slot & in_ready.entry[i].epoch = access_epoch then
          count := count + 1;
        end;
      end;
      if i < in_free.count then
        if in_free.entry[i].slot = slot & in_free.entry[i].epoch = access_epoch then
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
  if result_draining[slot] then
    count := count + 1;
  end;
  if execute_has_result then
    if execute_result = slot then
      count := count + 1;
    end;
  end;
  for i: queue_index_t do
    if i < out_free.count then
      if out_free.entry[i].slot = slot then
        count := count + 1;
      end;
    end;
    if i < out_ready.count then
      if out_ready.entry[i].slot = slot then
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

liveness "execute keeps starting tiles"
  execute_busy;
