-- Strip row ownership

-- The sizes are the smallest at which the producer can catch a held row,
-- two lanes load bands at once and a band covers two window rows. A window
-- is HEIGHT rows tall and has one column, so each window row holds one
-- window that either survives stage 7 or not.
const
  DEPTH: 3;
  HEIGHT: 2;
  ROWS: 5;
  WINDOW_ROWS: 4;
  SPAN: 2;
  LANES: 2;
  PIPE: 2;
  QUEUE: 2;
  SCANNER: LANES;

  -- 0 is the design. 1 to 3 plant one protocol bug each
  PLANT: 0;

type
  row_t: 0..ROWS - 1;
  count_t: 0..ROWS;
  window_row_t: 0..WINDOW_ROWS - 1;
  window_count_t: 0..WINDOW_ROWS;
  slot_t: 0..DEPTH - 1;
  parity_t: 0..1;
  lane_t: 0..LANES - 1;
  reader_t: 0..SCANNER;
  pipe_index_t: 0..PIPE - 1;
  pipe_count_t: 0..PIPE;
  queue_index_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;

  generation_t: record
    row: row_t;
    parity: parity_t;
  end;

  entry_kind_t: enum { SURVIVOR, ROW_END };
  entry_t: record
    kind: entry_kind_t;
    window_row: window_row_t;
  end;

  -- one tile read in the crossbar, and the strip slot it returned
  read_t: record
    busy: boolean;
    done: boolean;
    want: generation_t;
    got: generation_t;
  end;

  scanner_state_t: enum { SCAN_WAIT, SCAN_READ, SCAN_EMIT_SURVIVOR, SCAN_EMIT_END, SCAN_ABORTED };
  lane_state_t: enum { LANE_IDLE, LANE_LOAD, LANE_EVALUATE, LANE_ABORTED };

  lane_record_t: record
    state: lane_state_t;
    first: window_row_t;
    last_row: row_t;
    next_row: count_t;
    loaded: boolean;
  end;

var
  parity: parity_t;
  aborted: boolean;
  overrun: boolean;

  -- producer and strip
  produced: count_t;
  slot: array [slot_t] of generation_t;
  slot_valid: array [slot_t] of boolean;
  low_seen: count_t;

  -- crossbar, one outstanding read per reader
  read: array [reader_t] of read_t;

  -- scanner and its stage pipeline
  scanner_state: scanner_state_t;
  scan_row: window_count_t;
  scan_next: count_t;
  pipe: array [pipe_index_t] of entry_t;
  pipe_count: pipe_count_t;

  -- survivor queue and scheduler
  queue: array [queue_index_t] of window_row_t;
  queue_count: queue_count_t;
  rows_closed: window_count_t;

  lane: array [lane_t] of lane_record_t;

-- lowest row each reader states

function scanner_low(): count_t;
var low: count_t;
begin
  low := (scan_row < WINDOW_ROWS) ? scan_row : ROWS;
  if PLANT != 1 then
    for i: pipe_index_t do
      if i < pipe_count & pipe[i].window_row < low then
        low := pipe[i].window_row;
      endif;
    endfor;
  endif;
  return low;
end;

function queue_low(): count_t;
begin
  return (queue_count > 0) ? queue[0] : ROWS;
end;

-- A lane holds its band until the data of its last read has arrived.
function lane_low(l: lane_t): count_t;
begin
  if lane[l].state != LANE_LOAD then
    return ROWS;
  endif;
  if PLANT = 2 & lane[l].next_row > lane[l].last_row then
    return ROWS;
  endif;
  return lane[l].first;
end;

function strip_low(): count_t;
var low: count_t;
begin
  if aborted then
    return ROWS;
  endif;
  low := scanner_low();
  if queue_low() < low then low := queue_low(); endif;
  for l: lane_t do
    if lane_low(l) < low then low := lane_low(l); endif;
  endfor;
  return low;
end;

function in_strip(r: row_t): boolean;
begin
  return r < produced & r + DEPTH >= produced;
end;

procedure issue_read(reader: reader_t; r: row_t);
begin
  assert !read[reader].busy "a reader issued a second read";
  assert aborted | overrun | in_strip(r) "read of a row not yet written or already released";
  read[reader].busy := true;
  read[reader].done := false;
  read[reader].want.row := r;
  read[reader].want.parity := parity;
  undefine read[reader].got;
end;

-- The data must be the row asked for, written in this frame. A frame that
-- has overrun is withheld, so its data no longer matters.
procedure consume_read(reader: reader_t);
begin
  assert overrun | (read[reader].got.row = read[reader].want.row & read[reader].got.parity = parity)
         "reader got another row generation than it asked for";
  read[reader].busy := false;
  read[reader].done := false;
  undefine read[reader].want;
  undefine read[reader].got;
end;

procedure drop_read(reader: reader_t);
begin
  read[reader].busy := false;
  read[reader].done := false;
  undefine read[reader].want;
  undefine read[reader].got;
end;

procedure reset_units();
begin
  scanner_state := SCAN_WAIT;
  scan_row := 0;
  undefine scan_next;
  pipe_count := 0;
  undefine pipe;
  queue_count := 0;
  undefine queue;
  rows_closed := 0;
  for l: lane_t do
    lane[l].state := LANE_IDLE;
    undefine lane[l].first;
    undefine lane[l].last_row;
    undefine lane[l].next_row;
    lane[l].loaded := false;
  endfor;
end;

startstate "reset"
  parity := 0;
  aborted := false;
  overrun := false;
  produced := 0;
  low_seen := 0;
  for s: slot_t do
    slot_valid[s] := false;
    undefine slot[s];
  endfor;
  for r: reader_t do
    read[r].busy := false;
    read[r].done := false;
    undefine read[r].want;
    undefine read[r].got;
  endfor;
  reset_units();
endstartstate;

-- producer, never stalls

rule "producer writes a row"
  produced < ROWS
==>
var low: count_t;
begin
  low := strip_low();
  assert low >= low_seen | aborted "strip low moved back";
  low_seen := low;
  if produced >= low + DEPTH then
    overrun := true;
  endif;
  slot[produced % DEPTH].row := produced;
  slot[produced % DEPTH].parity := parity;
  slot_valid[produced % DEPTH] := true;
  produced := produced + 1;
end;

-- A frame that is not finished when the next one starts is aborted. A read
-- returns within the tile latency and is taken at once, far inside the
-- blanking, so no read is outstanding at a frame start.
rule "next frame starts"
  produced = ROWS & (forall r: reader_t do !read[r].busy endforall)
==>
begin
  parity := 1 - parity;
  produced := 0;
  low_seen := 0;
  aborted := false;
  overrun := false;
  reset_units();
end;

-- Units wait in an aborted state, where a read still in the crossbar is
-- dropped, until the next frame starts.
rule "overrun aborts the frame"
  overrun & !aborted
==>
begin
  aborted := true;
  scanner_state := (PLANT = 3) ? SCAN_WAIT : SCAN_ABORTED;
  pipe_count := 0;
  undefine pipe;
  queue_count := 0;
  undefine queue;
  for l: lane_t do
    lane[l].state := (PLANT = 3) ? LANE_IDLE : LANE_ABORTED;
    undefine lane[l].first;
    undefine lane[l].last_row;
    undefine lane[l].next_row;
    lane[l].loaded := false;
  endfor;
end;

-- crossbar

ruleset reader: reader_t do
  rule "strip serves a read"
    read[reader].busy & !read[reader].done
  ==>
  var s: slot_t;
  begin
    s := read[reader].want.row % DEPTH;
    assert slot_valid[s] "read of a slot never written";
    read[reader].got := slot[s];
    read[reader].done := true;
  end;
endruleset;

-- scanner

rule "scanner starts a window row"
  scanner_state = SCAN_WAIT & scan_row < WINDOW_ROWS & produced >= scan_row + HEIGHT & !aborted
==>
begin
  scanner_state := SCAN_READ;
  scan_next := scan_row;
end;

rule "scanner reads a row"
  scanner_state = SCAN_READ & scan_next < scan_row + HEIGHT & !read[SCANNER].busy
==>
begin
  issue_read(SCANNER, scan_next);
  scan_next := scan_next + 1;
end;

rule "scanner takes data"
  read[SCANNER].busy & read[SCANNER].done
==>
begin
  if scanner_state = SCAN_ABORTED then
    drop_read(SCANNER);
  else
    assert scanner_state = SCAN_READ "scanner got data it did not ask for";
    consume_read(SCANNER);
  endif;
end;

ruleset pass: boolean do
  rule "scanner decides the window"
    scanner_state = SCAN_READ & scan_next = scan_row + HEIGHT & !read[SCANNER].busy
  ==>
  begin
    scanner_state := pass ? SCAN_EMIT_SURVIVOR : SCAN_EMIT_END;
  end;
endruleset;

rule "scanner emits a survivor"
  scanner_state = SCAN_EMIT_SURVIVOR & pipe_count < PIPE
==>
begin
  pipe[pipe_count].kind := SURVIVOR;
  pipe[pipe_count].window_row := scan_row;
  pipe_count := pipe_count + 1;
  scanner_state := SCAN_EMIT_END;
end;

rule "scanner ends the window row"
  scanner_state = SCAN_EMIT_END & pipe_count < PIPE
==>
begin
  pipe[pipe_count].kind := ROW_END;
  pipe[pipe_count].window_row := scan_row;
  pipe_count := pipe_count + 1;
  scan_row := scan_row + 1;
  undefine scan_next;
  scanner_state := SCAN_WAIT;
end;

-- stage pipeline into the survivor queue

rule "pipeline delivers"
  pipe_count > 0 & (pipe[0].kind = ROW_END | queue_count < QUEUE)
==>
begin
  if pipe[0].kind = SURVIVOR then
    assert queue_count = 0 | queue[queue_count - 1] < pipe[0].window_row "survivors out of order";
    queue[queue_count] := pipe[0].window_row;
    queue_count := queue_count + 1;
  else
    assert pipe[0].window_row = rows_closed "row end out of order";
    rows_closed := rows_closed + 1;
  endif;
  for i: pipe_index_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- scheduler

-- A segment takes the head survivor and the next one if its band covers
-- it. The design closes a segment when its rows are complete, or early when
-- the strip is nearly full or the queue is full, so the model lets it close
-- at any time.
ruleset l: lane_t do
  rule "scheduler hands a segment to a lane"
    queue_count > 0 & lane[l].state = LANE_IDLE & !aborted
  ==>
  var taken: queue_count_t;
  var last: window_row_t;
  begin
    taken := 1;
    last := queue[0];
    if queue_count > 1 & queue[1] <= queue[0] + SPAN - 1 then
      taken := 2;
      last := queue[1];
    endif;
    lane[l].state := LANE_LOAD;
    lane[l].first := queue[0];
    lane[l].last_row := last + HEIGHT - 1;
    lane[l].next_row := queue[0];
    lane[l].loaded := false;
    for i: queue_index_t do
      if i + taken < queue_count then
        queue[i] := queue[i + taken];
      endif;
    endfor;
    queue_count := queue_count - taken;
    for i: queue_index_t do
      if i >= queue_count then
        undefine queue[i];
      endif;
    endfor;
  end;
endruleset;

-- late lanes

ruleset l: lane_t do
  rule "lane reads a band row"
    lane[l].state = LANE_LOAD & lane[l].next_row <= lane[l].last_row & !read[l].busy
  ==>
  begin
    issue_read(l, lane[l].next_row);
    lane[l].next_row := lane[l].next_row + 1;
  end;

  rule "lane takes data"
    read[l].busy & read[l].done
  ==>
  begin
    if lane[l].state = LANE_ABORTED then
      drop_read(l);
    else
      assert lane[l].state = LANE_LOAD "lane got data it did not ask for";
      consume_read(l);
    endif;
  end;

  rule "lane has its band"
    lane[l].state = LANE_LOAD & lane[l].next_row > lane[l].last_row & !read[l].busy
  ==>
  begin
    lane[l].state := LANE_EVALUATE;
    lane[l].loaded := true;
  end;

  rule "lane finishes the segment"
    lane[l].state = LANE_EVALUATE
  ==>
  begin
    lane[l].state := LANE_IDLE;
    undefine lane[l].first;
    undefine lane[l].last_row;
    undefine lane[l].next_row;
    lane[l].loaded := false;
  end;
endruleset;

-- Every row a reader will still read, or a survivor will still load, is at
-- or above the row the strip keeps from.
invariant "no held row released"
  aborted | overrun |
  ((scanner_state != SCAN_READ | scan_row >= strip_low()) &
   (forall i: pipe_index_t do i >= pipe_count | pipe[i].window_row >= strip_low() endforall) &
   (forall i: queue_index_t do i >= queue_count | queue[i] >= strip_low() endforall) &
   (forall l: lane_t do
      lane[l].state != LANE_LOAD | (lane[l].first >= strip_low() &
      (!read[l].busy | read[l].want.row >= strip_low()))
    endforall));

invariant "queue in window row order"
  forall i: queue_index_t do
    i + 1 >= queue_count | queue[i] < queue[i + 1]
  endforall;

liveness "a frame always completes"
  produced = ROWS & !aborted & scan_row = WINDOW_ROWS & pipe_count = 0 & queue_count = 0 &
  (forall l: lane_t do lane[l].state = LANE_IDLE endforall);
