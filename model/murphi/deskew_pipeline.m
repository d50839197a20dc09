-- Deskew read-pointer pipeline of one port, one rule per clk_core edge

const
  LANES : 3;
  INTERVAL : 16;
  SKEW : 1;
  JITTER : 3;
  TIMEOUT : 5;
  DEPTH : 11;
  PERIOD_BOUND : 3;
  HOLD_AT_FLAG_ADDRESS : true;
  TIMEOUT_RESTARTS : true;

type
  lane_t : 0..LANES-1;
  word_t : 0..2*INTERVAL-1;
  count_t : 0..INTERVAL-1;
  occupancy_t : 0..DEPTH+2;
  state_t : enum { RESTART, ACQUIRE, LOCKED };
  lanes_t : 0..(1 << LANES) - 1;

var
  -- lanes and synchronizers
  source : word_t;
  skew : array [lane_t] of 0..SKEW;
  lag : array [lane_t] of 0..JITTER;
  occupancy : array [lane_t] of occupancy_t;

  -- controller registers
  state : state_t;
  flag : array [lane_t] of boolean;
  blind : array [lane_t] of boolean;
  acquire_reads : 0..TIMEOUT;
  count : count_t;

  -- SRAM read stage
  read_valid : boolean;
  read_lane : array [lane_t] of boolean;
  read_word : array [lane_t] of word_t;
  read_pass : boolean;
  read_count : count_t;

  -- checker state
  last_word : word_t;
  markers : 0..PERIOD_BOUND;
  timeouts : 0..1;

function wrap(x : 0..6*INTERVAL) : word_t;
begin
  return x % (2 * INTERVAL);
end;

-- index of the next word to read, relative to the source
function head(l : lane_t) : word_t;
begin
  return wrap(4 * INTERVAL + source - skew[l] - lag[l] - occupancy[l]);
end;

function is_marker(w : word_t) : boolean;
begin
  return w % INTERVAL = 0;
end;

function bit(mask : lanes_t; l : lane_t) : boolean;
begin
  return (mask >> l) % 2 = 1;
end;

procedure clear_read_stage();
begin
  read_valid := false;
  read_pass := false;
  for l : lane_t do
    read_lane[l] := false;
    undefine read_word[l];
  end;
  undefine read_count;
end;

procedure issue(reading : lanes_t; pass : boolean);
begin
  read_valid := true;
  read_pass := pass;
  for l : lane_t do
    read_lane[l] := bit(reading, l);
    if bit(reading, l) then
      read_word[l] := head(l);
      occupancy[l] := occupancy[l] - 1;
    else
      undefine read_word[l];
    end;
  end;
  if pass then
    read_count := count;
  else
    undefine read_count;
  end;
end;

-- Pass a column: equal words, never a marker, in order.
procedure check_column();
var
  word : word_t;
  expect : word_t;
begin
  word := read_word[0];
  for l : lane_t do
    assert read_lane[l] "a passed column misses a lane";
    assert read_word[l] = word "released column holds words of different index";
  end;
  assert !is_marker(word) "marker column passed on";
  if isundefined(last_word) then
    assert word % INTERVAL = 1 "first column after release is not payload column 1";
  else
    expect := wrap(last_word + 1);
    if is_marker(expect) then
      expect := wrap(expect + 1);
    end;
    assert word = expect "columns out of order";
  end;
  last_word := word;
end;

function all_flags() : boolean;
begin
  return forall l : lane_t do flag[l] end;
end;

function any_flag() : boolean;
begin
  return exists l : lane_t do flag[l] end;
end;

-- lanes the decision reads at this edge
function free_lanes() : lanes_t;
var
  mask : lanes_t;
begin
  mask := 0;
  for l : lane_t do
    if !flag[l] then
      mask := mask + (1 << l);
    end;
  end;
  return mask;
end;

function ready(mask : lanes_t) : boolean;
begin
  return forall l : lane_t do !bit(mask, l) | occupancy[l] > 0 end;
end;

procedure restart();
begin
  state := RESTART;
  for l : lane_t do
    flag[l] := false;
    undefine blind[l];
  end;
  undefine acquire_reads;
  undefine count;
end;

procedure acquire(captured : lanes_t);
var
  read_now : lanes_t;
  had_flag : boolean;
begin
  -- release on all flags
  if all_flags() then
    for l : lane_t do
      if HOLD_AT_FLAG_ADDRESS & blind[l] then
        occupancy[l] := occupancy[l] + 1;
      end;
      flag[l] := false;
      undefine blind[l];
    end;
    undefine acquire_reads;
    state := LOCKED;
    count := 1;
    if ready((1 << LANES) - 1) then
      issue((1 << LANES) - 1, true);
      count := 2;
    end;
    return;
  end;

  -- timeout
  if any_flag() & acquire_reads = TIMEOUT then
    if timeouts < 1 then
      timeouts := timeouts + 1;
    end;
    if TIMEOUT_RESTARTS then
      restart();
    else
      for l : lane_t do
        if flag[l] & HOLD_AT_FLAG_ADDRESS & blind[l] then
          occupancy[l] := occupancy[l] + 1;
        end;
        flag[l] := false;
        undefine blind[l];
      end;
      undefine acquire_reads;
    end;
    return;
  end;

  -- hold flagged lanes one past their marker
  for l : lane_t do
    if flag[l] & blind[l] & HOLD_AT_FLAG_ADDRESS then
      occupancy[l] := occupancy[l] + 1;
      blind[l] := false;
    end;
  end;
  read_now := 0;
  if ready(free_lanes()) then
    read_now := free_lanes();
    issue(read_now, false);
    if any_flag() then
      acquire_reads := acquire_reads + 1;
    end;
  end;

  -- register new flags
  had_flag := any_flag();
  for l : lane_t do
    if bit(captured, l) & !flag[l] then
      flag[l] := true;
      blind[l] := bit(read_now, l);
    end;
  end;
  if !had_flag & any_flag() then
    acquire_reads := 0;
  end;
end;

procedure locked(captured : lanes_t; previous_count : 0..INTERVAL);
begin
  -- Time wander alone must never move a marker off the marker column.
  if previous_count < INTERVAL then
    for l : lane_t do
      assert bit(captured, l) = (previous_count = 0) "marker off the marker column";
    end;
  end;
  if ready((1 << LANES) - 1) then
    issue((1 << LANES) - 1, count != 0);
    read_count := count;
    count := (count + 1) % INTERVAL;
  end;
end;

-- Lags after an edge: the source is the earliest lane, and lanes stay
-- within JITTER words of one another.
function lags_ok(step : 0..1; deliver : lanes_t) : boolean;
var
  lowest : 0..JITTER+1;
  next : -1..JITTER+1;
begin
  lowest := JITTER + 1;
  for l : lane_t do
    next := lag[l] + step - (bit(deliver, l) ? 1 : 0);
    if next < 0 | next > JITTER then
      return false;
    end;
    if next < lowest then lowest := next; end;
  end;
  return lowest = 0;
end;

ruleset step : 0..1; deliver : lanes_t do
rule "edge"
  lags_ok(step, deliver)
==>
var
  captured : lanes_t;
  previous_count : 0..INTERVAL;
begin
  -- flags from the SRAM outputs
  captured := 0;
  previous_count := INTERVAL;
  if read_valid then
    for l : lane_t do
      if read_lane[l] then
        if is_marker(read_word[l]) then
          captured := captured + (1 << l);
        end;
      end;
    end;
    if read_pass then
      check_column();
    end;
    if state = LOCKED & !isundefined(read_count) then
      previous_count := read_count;
    end;
  end;
  clear_read_stage();

  -- decision and read
  switch state
  case RESTART:
    for l : lane_t do
      occupancy[l] := 0;
    end;
    undefine last_word;
    state := ACQUIRE;
  case ACQUIRE:
    acquire(captured);
  case LOCKED:
    locked(captured, previous_count);
  end;

  -- source and synchronized write pointers
  if step = 1 then
    source := wrap(source + 1);
    if is_marker(source) & state != LOCKED then
      assert markers < PERIOD_BOUND "acquisition takes too many marker periods";
      markers := markers + 1;
    end;
  end;
  for l : lane_t do
    lag[l] := lag[l] + step - (bit(deliver, l) ? 1 : 0);
    if bit(deliver, l) then
      occupancy[l] := occupancy[l] + 1;
    end;
  end;
end;
end;

ruleset start : word_t; skew0 : 0..SKEW; skew1 : 0..SKEW; skew2 : 0..SKEW do
startstate "restart"
begin
  source := start;
  skew[0] := skew0;
  skew[1] := skew1;
  skew[2] := skew2;
  for l : lane_t do
    lag[l] := 0;
    occupancy[l] := 0;
    flag[l] := false;
    undefine blind[l];
  end;
  state := RESTART;
  undefine acquire_reads;
  undefine count;
  clear_read_stage();
  undefine last_word;
  markers := 0;
  timeouts := 0;
end;
end;

invariant "lane FIFO overrun"
  forall l : lane_t do occupancy[l] <= DEPTH end;

liveness "acquisition can complete" state = LOCKED;
