-- Late table arbitration with replay

-- Two lanes share one port of every table RAM, which is the smallest case
-- in which reads collide. Stage s of a window reads RAM s mod RAMS, so
-- consecutive stages use different RAMs as in the design. A stage is
-- issued, reads its table READ cycles later and has its threshold decided
-- LOOP cycles after issue. The lane whose turn it is wins every contest on
-- the port, and the turn moves to the next lane every cycle. Port B and its
-- lanes behave alike and are left out.
const
  LANES: 2;
  WINDOWS: 2;
  STAGES: 3;
  RAMS: 2;
  LOOP: 3;
  READ: 2;
  LOSS_BOUND: 1;
  SKIP_BOUND: 1;

  -- 0 is the design. 1 to 3 plant one bug each
  PLANT: 0;

type
  lane_t: 0..LANES - 1;
  window_t: 0..WINDOWS - 1;
  stage_t: 0..STAGES - 1;
  stage_count_t: 0..STAGES;
  ram_t: 0..RAMS - 1;
  age_t: 1..LOOP;
  loss_t: 0..LOSS_BOUND + 1;
  skip_t: 0..SKIP_BOUND + 1;
  lane_count_t: 0..LANES;
  window_count_t: 0..WINDOWS;

  -- reject is the stage whose threshold fails, or STAGES for a window
  -- that passes them all
  window_record_t: record
    active: boolean;
    reject: stage_count_t;
    committed: stage_count_t;
    next: stage_count_t;
    losses: loss_t;
    skips: skip_t;
    replay: boolean;
  end;

  flight_t: record
    valid: boolean;
    window: window_t;
    stage: stage_t;
  end;

  lane_record_t: record
    window: array [window_t] of window_record_t;
    pipe: array [age_t] of flight_t;
    pointer: window_t;
  end;

var
  lane: array [lane_t] of lane_record_t;
  turn: lane_t;

function outstanding(l: lane_t; w: window_t): 0..LOOP;
var n: 0..LOOP;
begin
  n := 0;
  for a: age_t do
    if lane[l].pipe[a].valid then
      if lane[l].pipe[a].window = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function active_windows(l: lane_t): window_count_t;
var n: window_count_t;
begin
  n := 0;
  for w: window_t do
    if lane[l].window[w].active then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_flight(l: lane_t; a: age_t);
begin
  lane[l].pipe[a].valid := false;
  undefine lane[l].pipe[a].window;
  undefine lane[l].pipe[a].stage;
end;

-- drop the stages of a window issued after the given one
procedure drop_younger(l: lane_t; w: window_t; s: stage_t);
begin
  for a: age_t do
    if lane[l].pipe[a].valid then
      if lane[l].pipe[a].window = w & lane[l].pipe[a].stage > s then
        clear_flight(l, a);
      endif;
    endif;
  endfor;
end;

procedure clear_window(l: lane_t; w: window_t);
begin
  lane[l].window[w].active := false;
  undefine lane[l].window[w].reject;
  undefine lane[l].window[w].committed;
  undefine lane[l].window[w].next;
  undefine lane[l].window[w].losses;
  undefine lane[l].window[w].skips;
  undefine lane[l].window[w].replay;
end;

-- Table reads. The lane on turn wins, then the lanes after it. A loser
-- replays from that stage and the later stages of its window already
-- issued are dropped.
procedure table_read();
var want: array [lane_t] of boolean;
var winner: lane_count_t;
var w: window_t;
var s: stage_t;
begin
  for r: ram_t do
    for l: lane_t do
      want[l] := false;
      if lane[l].pipe[READ].valid then
        if lane[l].pipe[READ].stage % RAMS = r then
          want[l] := true;
        endif;
      endif;
    endfor;

    winner := LANES;
    for i: lane_t do
      if winner = LANES & want[(turn + i) % LANES] then
        winner := (turn + i) % LANES;
      endif;
    endfor;

    for l: lane_t do
      if want[l] then
        w := lane[l].pipe[READ].window;
        s := lane[l].pipe[READ].stage;
        assert lane[l].window[w].active "stage of a finished window in the loop";
        if l = winner then
          lane[l].window[w].replay := false;
          lane[l].window[w].losses := 0;
        else
          lane[l].window[w].losses := lane[l].window[w].losses + 1;
          assert lane[l].window[w].losses <= LOSS_BOUND "replay not bounded";
          lane[l].window[w].replay := true;
          lane[l].window[w].next := s;
          clear_flight(l, READ);
          if PLANT != 1 then
            drop_younger(l, w, s);
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Threshold decisions, which must come in stage order.
procedure decide(l: lane_t);
var w: window_t;
var s: stage_t;
begin
  if lane[l].pipe[LOOP].valid then
    w := lane[l].pipe[LOOP].window;
    s := lane[l].pipe[LOOP].stage;
    assert lane[l].window[w].active "stage of a finished window decided";
    assert s = lane[l].window[w].committed "stage decided out of order or twice";
    lane[l].window[w].committed := s + 1;
    if s = lane[l].window[w].reject | s + 1 = STAGES then
      assert lane[l].window[w].committed = ((lane[l].window[w].reject = STAGES) ? STAGES : lane[l].window[w].reject + 1)
             "window finished with a stage missing";
      if PLANT != 2 then
        drop_younger(l, w, s);
      endif;
      clear_window(l, w);
    endif;
    clear_flight(l, LOOP);
  endif;
end;

procedure age(l: lane_t);
begin
  for a: age_t do
    if LOOP - a >= 1 then
      lane[l].pipe[LOOP - a + 1] := lane[l].pipe[LOOP - a];
    endif;
  endfor;
  clear_flight(l, 1);
end;

-- A replay is issued only where its read lands on the lane's turn, and
-- then goes first. Next comes a window with nothing in the loop, then the
-- next stage of a window already in the loop when fewer windows than the
-- loop latency are active. The turn has moved READ times when the read
-- happens.
function on_turn(l: lane_t): boolean;
begin
  return PLANT = 3 | (turn + READ) % LANES = l;
end;

function can_issue(l: lane_t; w: window_t): boolean;
begin
  if !lane[l].window[w].active then
    return false;
  endif;
  if lane[l].window[w].next >= STAGES then
    return false;
  endif;
  return !lane[l].window[w].replay | on_turn(l);
end;

procedure issue(l: lane_t);
var chosen: window_count_t;
var w: window_t;
begin
  chosen := WINDOWS;
  for i: window_t do
    w := (lane[l].pointer + i) % WINDOWS;
    if chosen = WINDOWS & can_issue(l, w) then
      if lane[l].window[w].replay & outstanding(l, w) = 0 then
        chosen := w;
      endif;
    endif;
  endfor;
  for i: window_t do
    w := (lane[l].pointer + i) % WINDOWS;
    if chosen = WINDOWS & can_issue(l, w) then
      if outstanding(l, w) = 0 then
        chosen := w;
      endif;
    endif;
  endfor;
  if chosen = WINDOWS & active_windows(l) < LOOP then
    for i: window_t do
      w := (lane[l].pointer + i) % WINDOWS;
      if chosen = WINDOWS & can_issue(l, w) then
        if outstanding(l, w) < LOOP then
          chosen := w;
        endif;
      endif;
    endfor;
  endif;
  -- A window ready to issue with nothing in the loop must not be passed
  -- over more than SKIP_BOUND times in a row.
  for i: window_t do
    if can_issue(l, i) then
      if i != chosen & outstanding(l, i) = 0 & !lane[l].window[i].replay then
        lane[l].window[i].skips := lane[l].window[i].skips + 1;
        assert lane[l].window[i].skips <= SKIP_BOUND "window starved in its lane";
      else
        lane[l].window[i].skips := 0;
      endif;
    endif;
  endfor;

  if chosen < WINDOWS then
    lane[l].pipe[1].valid := true;
    lane[l].pipe[1].window := chosen;
    lane[l].pipe[1].stage := lane[l].window[chosen].next;
    lane[l].window[chosen].next := lane[l].window[chosen].next + 1;
    lane[l].pointer := (chosen + 1) % WINDOWS;
  endif;
end;

procedure arrive(l: lane_t; reject: stage_count_t);
var w: window_count_t;
begin
  w := WINDOWS;
  for i: window_t do
    if w = WINDOWS & !lane[l].window[i].active then
      w := i;
    endif;
  endfor;
  if w < WINDOWS then
    lane[l].window[w].active := true;
    lane[l].window[w].reject := reject;
    lane[l].window[w].committed := 0;
    lane[l].window[w].next := 0;
    lane[l].window[w].losses := 0;
    lane[l].window[w].skips := 0;
    lane[l].window[w].replay := false;
  endif;
end;

startstate "reset"
  for l: lane_t do
    for w: window_t do
      clear_window(l, w);
    endfor;
    for a: age_t do
      clear_flight(l, a);
    endfor;
    lane[l].pointer := 0;
  endfor;
  turn := 0;
endstartstate;

-- One engine cycle. The choices are which lane, if any, gets a new window
-- this cycle and at which stage that window is rejected.
ruleset arrival: 0..LANES; reject: stage_count_t do
  rule "clock"
    arrival < LANES | reject = 0
  ==>
  begin
    table_read();
    for l: lane_t do
      decide(l);
      age(l);
      issue(l);
    endfor;

    turn := (turn + 1) % LANES;
    if arrival < LANES then
      arrive(arrival, reject);
    endif;
  end;
endruleset;
