-- Lane lock and alignment of one port at word level, as messages

const
  LANES : 2;
  INTERVAL : 10;
  LAG : 2;
  DEPTH : 7;
  TIMEOUT : 3;
  LOCK_COUNT : 1;
  UNLOCK_COUNT : 2;
  MISS_LIMIT : 2;
  DRIFT_LIMIT : 2;
  SLIPS : 2;
  CORRUPTIONS : 0;
  SILENCES : 0;
  CHANNEL : 3;
  LANE_TRACKS_DRIFT : true;
  REALIGN_IS_HIT : true;

  -- word values beside the index within two marker periods
  CORRUPT : 2 * INTERVAL;
  HELD : 2 * INTERVAL + 1;

type
  lane_t : 0..LANES-1;
  word_t : 0..2*INTERVAL+1;
  index_t : 0..2*INTERVAL-1;
  message_t : enum { LOCK_UP, LOCK_DOWN, OVERRUN_SET, OVERRUN_CLEAR };
  lane_state_t : enum { HUNT, CANDIDATE, LOCK };
  core_state_t : enum { RESTART, ACQUIRE, LOCKED };
  fifo_t : record
    words : array [0..DEPTH-1] of word_t;
    count : 0..DEPTH;
  end;
  channel_t : record
    messages : array [0..CHANNEL-1] of message_t;
    count : 0..CHANNEL;
  end;
  column_t : array [lane_t] of word_t;

var
  -- transmitter and lane wires
  pending : array [lane_t] of 0..LAG;
  next_word : array [lane_t] of index_t;
  silent : array [lane_t] of boolean;
  core_turn : boolean;
  slips : 0..SLIPS;
  corruptions : 0..CORRUPTIONS;
  silences : 0..SILENCES;

  -- lane inputs
  lane_state : array [lane_t] of lane_state_t;
  position : array [lane_t] of 0..INTERVAL+DRIFT_LIMIT;
  found : array [lane_t] of 0..LOCK_COUNT;
  misses : array [lane_t] of 0..UNLOCK_COUNT;
  overrun : array [lane_t] of boolean;
  fifo : array [lane_t] of fifo_t;
  channel : array [lane_t] of channel_t;

  -- deskew controller
  core_state : core_state_t;
  lock_view : array [lane_t] of boolean;
  overrun_view : array [lane_t] of boolean;
  flag : array [lane_t] of boolean;
  acquire_reads : 0..TIMEOUT;
  count : 0..INTERVAL-1;
  held : array [lane_t] of boolean;
  catch_up : array [lane_t] of 0..DRIFT_LIMIT;
  present : array [lane_t] of boolean;
  marker_misses : 0..MISS_LIMIT;

  -- checker state
  slip_at : array [lane_t] of 0..DEPTH;
  quiet : 0..2;
  passed : 0..INTERVAL;
  last_word : index_t;
  lossy : boolean;

function wrap(x : 0..4*INTERVAL) : index_t;
begin
  return x % (2 * INTERVAL);
end;

function is_marker(w : word_t) : boolean;
begin
  return w < 2 * INTERVAL & w % INTERVAL = 0;
end;

-- A word can raise two messages. The lanes wait for room, which stands
-- for synchronizers that pass every level change on.
function room(l : lane_t) : boolean;
begin
  return channel[l].count + 2 <= CHANNEL;
end;

procedure send(l : lane_t; m : message_t);
begin
  assert channel[l].count < CHANNEL "lane message channel overflow";
  channel[l].messages[channel[l].count] := m;
  channel[l].count := channel[l].count + 1;
end;

-- Lane input: FIFO write, then marker lock.
procedure lane_word(l : lane_t; w : word_t);
var
  window : 0..DRIFT_LIMIT;
begin
  if fifo[l].count = DEPTH then
    if !overrun[l] then
      overrun[l] := true;
      send(l, OVERRUN_SET);
    end;
  else
    if overrun[l] then
      overrun[l] := false;
      send(l, OVERRUN_CLEAR);
    end;
    fifo[l].words[fifo[l].count] := w;
    fifo[l].count := fifo[l].count + 1;
  end;

  window := LANE_TRACKS_DRIFT ? DRIFT_LIMIT : 0;
  switch lane_state[l]
  case LOCK:
    position[l] := position[l] + 1;
    if is_marker(w) & position[l] + window >= INTERVAL then
      position[l] := 0;
      misses[l] := 0;
    elsif position[l] = INTERVAL + window then
      position[l] := window;
      misses[l] := misses[l] + 1;
      if misses[l] = UNLOCK_COUNT then
        lane_state[l] := HUNT;
        undefine position[l];
        undefine misses[l];
        send(l, LOCK_DOWN);
      end;
    end;
  case CANDIDATE:
    position[l] := position[l] + 1;
    if position[l] = INTERVAL & is_marker(w) then
      position[l] := 0;
      found[l] := found[l] + 1;
      if found[l] = LOCK_COUNT then
        lane_state[l] := LOCK;
        undefine found[l];
        misses[l] := 0;
        send(l, LOCK_UP);
      end;
    elsif is_marker(w) then
      position[l] := 0;
      found[l] := 0;
    elsif position[l] = INTERVAL then
      lane_state[l] := HUNT;
      undefine position[l];
      undefine found[l];
    end;
  case HUNT:
    if is_marker(w) then
      lane_state[l] := CANDIDATE;
      position[l] := 0;
      found[l] := 0;
    end;
  end;
end;

procedure lane_silent(l : lane_t);
begin
  if lane_state[l] = LOCK then
    send(l, LOCK_DOWN);
  end;
  lane_state[l] := HUNT;
  undefine position[l];
  undefine found[l];
  undefine misses[l];
end;

function pop(l : lane_t) : word_t;
var
  w : word_t;
begin
  w := fifo[l].words[0];
  fifo[l].count := fifo[l].count - 1;
  for i : 0..DEPTH-1 do
    if i < fifo[l].count then
      fifo[l].words[i] := fifo[l].words[i + 1];
    else
      undefine fifo[l].words[i];
    end;
  end;
  if !isundefined(slip_at[l]) then
    if slip_at[l] = 0 then
      quiet := 0;
      undefine slip_at[l];
    else
      slip_at[l] := slip_at[l] - 1;
    end;
  end;
  return w;
end;

procedure clear_alignment();
begin
  for l : lane_t do
    flag[l] := false;
    held[l] := false;
    catch_up[l] := 0;
    present[l] := false;
  end;
  undefine acquire_reads;
  undefine count;
  undefine marker_misses;
  undefine passed;
  undefine last_word;
end;

procedure restart();
begin
  assert core_state != LOCKED | lossy "alignment lost with no lane fault";
  core_state := RESTART;
  clear_alignment();
end;

-- Controller side of the lane messages.
procedure receive(l : lane_t; m : message_t);
begin
  switch core_state
  case RESTART:
    switch m
    case LOCK_UP: lock_view[l] := true;
    case LOCK_DOWN: lock_view[l] := false;
    case OVERRUN_SET: overrun_view[l] := true;
    case OVERRUN_CLEAR: overrun_view[l] := false;
    end;
  case ACQUIRE, LOCKED:
    switch m
    case LOCK_DOWN:
      lock_view[l] := false;
      restart();
    case OVERRUN_SET:
      overrun_view[l] := true;
      restart();
    else
      error "lane message not expected while aligning";
    end;
  end;
end;

procedure acquire();
var
  first : boolean;
begin
  if exists l : lane_t do flag[l] end & acquire_reads = TIMEOUT then
    restart();
    return;
  end;
  if !forall l : lane_t do flag[l] | fifo[l].count > 0 end then
    return;
  end;

  first := !exists l : lane_t do flag[l] end;
  if !first then
    acquire_reads := acquire_reads + 1;
  end;
  for l : lane_t do
    if !flag[l] then
      if is_marker(pop(l)) then
        flag[l] := true;
      end;
    end;
  end;
  if first & exists l : lane_t do flag[l] end then
    acquire_reads := 0;
  end;

  -- release on the marker column
  if forall l : lane_t do flag[l] end then
    clear_alignment();
    core_state := LOCKED;
    count := 1;
    passed := 0;
    marker_misses := 0;
    for l : lane_t do
      present[l] := true;
    end;
  end;
end;

procedure check_column(column : column_t; c : 0..INTERVAL-1);
var
  expect : index_t;
begin
  for l : lane_t do
    assert column[l] = column[0] "column holds words of different index";
  end;
  assert column[0] < 2 * INTERVAL & column[0] % INTERVAL = c "column out of place in its period";
  if !isundefined(last_word) then
    expect := wrap(last_word + 1);
    if is_marker(expect) then
      expect := wrap(expect + 1);
    end;
    assert column[0] = expect "columns out of order";
  end;
  last_word := column[0];
end;

procedure locked();
var
  decided : boolean;
  w : word_t;
  column : column_t;
  c : 0..INTERVAL-1;
  hit : boolean;
begin
  hit := false;

  -- early holds end at payload column 1
  if count = 1 then
    for l : lane_t do
      held[l] := false;
    end;
  end;

  -- catch-up reads advance only late lanes and are not counted
  if exists l : lane_t do catch_up[l] > 0 end then
    if forall l : lane_t do catch_up[l] = 0 | fifo[l].count > 0 end then
      for l : lane_t do
        if catch_up[l] > 0 then
          w := pop(l);
          assert !is_marker(w) "marker dropped by a catch-up read";
          catch_up[l] := catch_up[l] - 1;
        end;
      end;
    end;
    return;
  end;

  if !forall l : lane_t do held[l] | fifo[l].count > 0 end then
    return;
  end;
  c := count;
  count := (count + 1) % INTERVAL;
  for l : lane_t do
    if held[l] then
      column[l] := HELD;
    else
      column[l] := pop(l);
    end;
  end;

  -- realign on markers away from the marker column
  for l : lane_t do
    if is_marker(column[l]) then
      if c = 0 | REALIGN_IS_HIT then
        present[l] := true;
      end;
      if c >= INTERVAL - DRIFT_LIMIT then
        held[l] := true;
      elsif c >= 1 & c <= DRIFT_LIMIT then
        catch_up[l] := c;
      elsif c != 0 then
        restart();
        return;
      end;
    end;
  end;

  -- A period is a hit when every lane showed its marker. With
  -- REALIGN_IS_HIT that is decided at the end of the drift window, so a
  -- realigned lane is not a miss.
  decided := c = (REALIGN_IS_HIT ? DRIFT_LIMIT : 0);
  if decided then
    hit := forall l : lane_t do present[l] end;
    for l : lane_t do
      present[l] := false;
    end;
    if hit then
      marker_misses := 0;
    else
      marker_misses := marker_misses + 1;
      if marker_misses = MISS_LIMIT then
        restart();
        return;
      end;
    end;
  end;

  -- The marker column is removed whether or not its markers are there.
  if c = 0 then
    assert passed = INTERVAL - 1 "gearbox phase lost";
    passed := 0;
  else
    passed := passed + 1;
    if quiet = 2 then
      check_column(column, c);
    else
      undefine last_word;
    end;
  end;

  -- Columns are checked from the second period in which every marker
  -- was seen after the last slip was read.
  if decided & hit & quiet < 2 then
    quiet := quiet + 1;
  end;
end;

-- transmitter
rule "send a word"
  core_turn & forall l : lane_t do pending[l] < LAG end
==>
begin
  for l : lane_t do
    pending[l] := pending[l] + 1;
  end;
  core_turn := false;
end;

ruleset l : lane_t do
  rule "receive"
    !silent[l] & pending[l] > 0 & room(l)
  ==>
  var
    w : index_t;
  begin
    w := next_word[l];
    next_word[l] := wrap(w + 1);
    pending[l] := pending[l] - 1;
    lane_word(l, w);
  end;

  rule "lose a word"
    !silent[l] & pending[l] > 0 & room(l) & slips < SLIPS & isundefined(slip_at[l]) & !is_marker(next_word[l])
  ==>
  var
    w : index_t;
  begin
    slips := slips + 1;
    slip_at[l] := fifo[l].count;
    w := wrap(next_word[l] + 1);
    next_word[l] := wrap(w + 1);
    pending[l] := pending[l] - 1;
    lane_word(l, w);
  end;

  rule "repeat a word"
    !silent[l] & pending[l] > 0 & room(l) & slips < SLIPS & isundefined(slip_at[l])
    & !is_marker(wrap(next_word[l] + 2 * INTERVAL - 1))
  ==>
  begin
    slips := slips + 1;
    slip_at[l] := fifo[l].count;
    pending[l] := pending[l] - 1;
    lane_word(l, wrap(next_word[l] + 2 * INTERVAL - 1));
  end;

  rule "corrupt a marker"
    !silent[l] & pending[l] > 0 & room(l) & corruptions < CORRUPTIONS & is_marker(next_word[l])
  ==>
  begin
    corruptions := corruptions + 1;
    lossy := true;
    next_word[l] := wrap(next_word[l] + 1);
    pending[l] := pending[l] - 1;
    lane_word(l, CORRUPT);
  end;

  rule "fall silent"
    !silent[l] & silences < SILENCES
  ==>
  begin
    silences := silences + 1;
    silent[l] := true;
    lossy := true;
  end;

  rule "lose a word while silent"
    silent[l] & pending[l] > 0
  ==>
  begin
    next_word[l] := wrap(next_word[l] + 1);
    pending[l] := pending[l] - 1;
  end;

  rule "silent limit"
    silent[l] & lane_state[l] != HUNT & room(l)
  ==>
  begin
    lane_silent(l);
  end;

  rule "signal returns"
    silent[l]
  ==>
  begin
    silent[l] := false;
    if isundefined(slip_at[l]) then
      slip_at[l] := fifo[l].count;
    end;
  end;

  rule "deliver lane message"
    channel[l].count > 0
  ==>
  var
    m : message_t;
  begin
    m := channel[l].messages[0];
    channel[l].count := channel[l].count - 1;
    for i : 0..CHANNEL-1 do
      if i < channel[l].count then
        channel[l].messages[i] := channel[l].messages[i + 1];
      else
        undefine channel[l].messages[i];
      end;
    end;
    receive(l, m);
  end;
end;

-- One column time of the core. In restart the read pointers follow the
-- write pointers, so every FIFO is emptied.
rule "core"
  true
==>
begin
  core_turn := true;
  switch core_state
  case RESTART:
    for l : lane_t do
      for i : 0..DEPTH-1 do
        undefine fifo[l].words[i];
      end;
      fifo[l].count := 0;
      undefine slip_at[l];
      if overrun[l] & room(l) then
        overrun[l] := false;
        send(l, OVERRUN_CLEAR);
      end;
    end;
    if forall l : lane_t do lock_view[l] & !overrun_view[l] end then
      core_state := ACQUIRE;
      quiet := 2;
    end;
  case ACQUIRE:
    acquire();
  case LOCKED:
    locked();
  end;
end;

ruleset start : index_t; lag0 : 0..LAG; lag1 : 0..LAG do
startstate "lanes hunting"
begin
  pending[0] := lag0;
  pending[1] := lag1;
  for l : lane_t do
    next_word[l] := wrap(start + 2 * INTERVAL - pending[l]);
    silent[l] := false;
    lane_state[l] := HUNT;
    undefine position[l];
    undefine found[l];
    undefine misses[l];
    overrun[l] := false;
    for i : 0..DEPTH-1 do
      undefine fifo[l].words[i];
    end;
    fifo[l].count := 0;
    for i : 0..CHANNEL-1 do
      undefine channel[l].messages[i];
    end;
    channel[l].count := 0;
    lock_view[l] := false;
    overrun_view[l] := false;
    undefine slip_at[l];
  end;
  core_turn := true;
  slips := 0;
  corruptions := 0;
  silences := 0;
  core_state := RESTART;
  clear_alignment();
  quiet := 2;
  lossy := false;
end;
end;

liveness "alignment can be reached" core_state = LOCKED;
