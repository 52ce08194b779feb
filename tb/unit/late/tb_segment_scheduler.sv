// Segment scheduler unit testbench
module tb_segment_scheduler;
  import kb_pkg::*;

  localparam int BAND_REACH = 72;
  localparam int GUARD_ROWS = 3;
  localparam int MAX_SEGMENT = LATE_SEGMENT_WINDOWS;
  // keep_row may lag a lane's band_loaded by the sweep of 10 cycles, plus the input register
  localparam int SWEEP_LAG = 11;
  // The specification puts a segment's first window 20 to 30 cycles after the choice, and
  // the group is read within that time. Checks that need the read cycle take a survivor as
  // known to the dispatcher only when it arrived this long before the first window.
  localparam int DISPATCH_AGE = 48;
  // Cycles from a change of the waiting survivors to the head row starting to move
  localparam int HEAD_DELAY = 4;
  localparam int HISTORY = 256;
  localparam int DONE_LIMIT = 64;
  localparam int DONE_START = 4;
  localparam int STALL_LIMIT = 20000;
  localparam int ABORT_LIMIT = 64;
  localparam int FRAME_LIMIT = 2000000;
  localparam int MAX_ITEMS = 40000;
  localparam int MAX_ROWS = 1024;
  localparam int SHOWN_FAILURES = 6;
  localparam longint NEVER = -(64'sd1 << 40);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config;
  logic frame_done;
  logic [1:0] survivor_valid = '0;
  logic [1:0] survivor_ready;
  survivor_t [1:0] survivor;
  row_t rows_written [SCALES];
  logic [LATE_LANES-1:0] lane_valid;
  logic [LATE_LANES-1:0] lane_ready = '0;
  window_t lane_window;
  logic lane_last;
  row_t lane_band_top;
  logic [3:0] lane_band_rows;
  logic [LATE_LANES-1:0] lane_idle = '1;
  logic [LATE_LANES-1:0] lane_band_loaded = '1;
  logic [LATE_LANES-1:0] lane_committed = '0;
  row_t [SCALES-1:0] keep_row;
  logic [31:0] late_evaluations;

  kb_segment_scheduler dut (.*);

  // Checks and their failure counts
  typedef enum int {
    CHECK_RESET, CHECK_ONCE, CHECK_ORDER, CHECK_SCORE, CHECK_ARRIVAL, CHECK_GROUP, CHECK_BAND,
    CHECK_COLUMNS, CHECK_LIMIT, CHECK_TILE_ROWS, CHECK_COMPLETE, CHECK_START, CHECK_FORM,
    CHECK_LANE, CHECK_HOLD, CHECK_KEEP_SAFE, CHECK_KEEP_LAG, CHECK_KEEP_IDLE, CHECK_DONE,
    CHECK_EVALUATIONS, CHECK_ABORT, CHECK_END, CHECK_KINDS
  } check_kind_t;

  int passed = 0;
  int failed = 0;
  int failures [CHECK_KINDS];
  longint now = 0;

  function automatic string check_name(check_kind_t kind);
    case (kind)
      CHECK_RESET: return "reset";
      CHECK_ONCE: return "exactly once";
      CHECK_ORDER: return "row order";
      CHECK_SCORE: return "score";
      CHECK_ARRIVAL: return "arrival";
      CHECK_GROUP: return "group";
      CHECK_BAND: return "band";
      CHECK_COLUMNS: return "column order";
      CHECK_LIMIT: return "window limit";
      CHECK_TILE_ROWS: return "tile rows";
      CHECK_COMPLETE: return "segment complete";
      CHECK_START: return "segment start";
      CHECK_FORM: return "segment close";
      CHECK_LANE: return "idle lane";
      CHECK_HOLD: return "lane handshake";
      CHECK_KEEP_SAFE: return "keep_row safe";
      CHECK_KEEP_LAG: return "keep_row lag";
      CHECK_KEEP_IDLE: return "keep_row all ones";
      CHECK_DONE: return "frame_done";
      CHECK_EVALUATIONS: return "late_evaluations";
      CHECK_ABORT: return "frame_abort";
      CHECK_END: return "frame end";
      default: return "unknown";
    endcase
  endfunction

  function automatic void fail(check_kind_t kind, string message);
    failed++;
    failures[kind]++;
    if (failures[kind] <= SHOWN_FAILURES)
      $display("FAIL %s: cycle %0d: %s", check_name(kind), now, message);
    if (failures[kind] == SHOWN_FAILURES)
      $display("FAIL %s: further failures of this check are counted only", check_name(kind));
  endfunction

  function automatic void check(bit condition, check_kind_t kind, string message);
    if (condition)
      passed++;
    else
      fail(kind, message);
  endfunction

  // Scale sizes, the strip depth and the survivor places of each scale
  function automatic int scale_places(int scale);
    case (scale)
      0, 1: return 1024;
      2: return 384;
      3: return 256;
      4: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic int tile_rows_for(int offset);
    return (offset + WINDOW + TILE_ROWS - 1) / TILE_ROWS;
  endfunction

  // Frame settings
  int seed = 1;
  int density;
  int scanner_gap;
  int write_pace;
  int ready_percent;
  int load_max;
  int work_max;
  int commit_percent;
  int columns [SCALES];
  int window_rows [SCALES];
  int heights [SCALES];
  int reference_rows [SCALES];

  // Scanner entries of each scale in delivery order
  typedef struct {
    bit row_end;
    int x;
    int y;
    int score;
  } item_t;

  item_t items [SCALES][MAX_ITEMS];
  int item_count [SCALES];
  int cursor [SCALES];
  int survivors_made;

  // Reference of the survivors that reached the scheduler, per scale and window row
  int accepted [SCALES][MAX_ROWS];
  int sent [SCALES][MAX_ROWS];
  int entry_x [int];
  int entry_score [int];
  longint entry_time [int];
  int waiting [SCALES];
  int rows_ended [SCALES];
  int newest_x [SCALES];
  int ideal_head [SCALES];
  int slow_head [SCALES];
  int ideal_history [SCALES][HISTORY];
  int slow_history [SCALES][HISTORY];
  longint last_full [SCALES];
  longint last_guard [SCALES];

  function automatic int entry_key(int scale, int row, int index);
    return (scale << 21) | (row << 11) | index;
  endfunction

  function automatic bit scale_complete(int scale);
    return rows_ended[scale] >= reference_rows[scale];
  endfunction

  // Frame state
  bit scanning = 1'b0;
  bit frame_open = 1'b0;
  bit aborted = 1'b0;
  bit before_frame = 1'b1;
  longint frame_start_time = 0;
  longint abort_time = 0;
  longint reset_time = 0;
  longint done_since = NEVER;
  int commits = 0;
  int commit_history [3];
  int frame_cycles;

  // Lane models
  bit lane_busy [LATE_LANES];
  bit lane_open [LATE_LANES];
  bit lane_ended [LATE_LANES];
  int lane_load [LATE_LANES];
  int lane_work [LATE_LANES];
  int lane_drop [LATE_LANES];
  int lane_scale [LATE_LANES];
  int lane_low_row [LATE_LANES];
  longint lane_dispatch [LATE_LANES];
  longint lane_loaded_at [LATE_LANES];
  longint lane_idle_since [LATE_LANES];

  function automatic bit lane_loaded(int lane);
    return !lane_busy[lane] || (lane_ended[lane] && lane_load[lane] == 0 && lane_drop[lane] == 0);
  endfunction

  // The segment being received
  bit segment_open = 1'b0;
  longint segment_first_valid = NEVER;
  int segment_lane;
  int segment_scale;
  int segment_top;
  int segment_rows;
  int segment_band;
  int segment_count;
  int segment_x;
  int segment_y;
  int segment_offset;

  // Run totals
  int segments_total = 0;
  int windows_total = 0;
  int cut_segments = 0;
  int largest_segment = 0;
  int closes_row_end = 0;
  int closes_column = 0;
  int closes_full = 0;
  int closes_guard = 0;
  int tile_rows_seen [9];
  int full_cycles = 0;
  int guard_cycles = 0;
  int ready_low_cycles = 0;
  int abort_windows = 0;

  // Handshake state of the previous cycle
  logic [LATE_LANES-1:0] held_valid = '0;
  window_t held_window;
  logic held_last;
  row_t held_top;
  logic [3:0] held_rows;

  function automatic int history_at(int scale, longint cycle, bit slow);
    longint clamped;
    if (cycle <= frame_start_time)
      return 0;
    clamped = (cycle < now - HISTORY + 2) ? now - HISTORY + 2 : cycle;
    if (clamped > now - 1)
      clamped = now - 1;
    return slow ? slow_history[scale][int'(clamped % HISTORY)]
                : ideal_history[scale][int'(clamped % HISTORY)];
  endfunction

  function automatic bit reference_done();
    for (int scale = 0; scale < SCALES; scale++)
      if (!scale_complete(scale) || waiting[scale] != 0)
        return 1'b0;
    for (int lane = 0; lane < LATE_LANES; lane++)
      if (lane_busy[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // Check the outputs against the reference as it stood after the previous edge
  function automatic void check_keep_row();
    bit settled;
    settled = now - frame_start_time > SWEEP_LAG + 1;
    for (int scale = 0; scale < SCALES; scale++) begin
      int bound;
      int lowest;
      int keep;
      keep = int'(keep_row[scale]);

      // safe: never above a waiting or loading survivor or the scanner's row
      bound = 1 << 20;
      if (!scale_complete(scale) || waiting[scale] != 0)
        bound = ideal_head[scale];
      for (int lane = 0; lane < LATE_LANES; lane++)
        if (lane_busy[lane] && lane_scale[lane] == scale && !lane_loaded(lane)
            && lane_low_row[lane] < bound)
          bound = lane_low_row[lane];
      if (bound != (1 << 20)) begin
        if (keep <= bound)
          passed++;
        else
          fail(CHECK_KEEP_SAFE, $sformatf("scale %0d keep_row %0d above needed row %0d (head %0d, rows ended %0d)",
                                          scale, keep, bound, ideal_head[scale], rows_ended[scale]));
      end

      // lag: no lower than the head row and the dispatches of lanes loading within the lag
      if (settled) begin
        lowest = history_at(scale, now - DISPATCH_AGE, 1'b1);
        for (int lane = 0; lane < LATE_LANES; lane++)
          if (lane_scale[lane] == scale && lane_dispatch[lane] > frame_start_time
              && (!lane_loaded(lane) || lane_loaded_at[lane] >= now - SWEEP_LAG)) begin
            int term;
            term = history_at(scale, lane_dispatch[lane] - DISPATCH_AGE, 1'b1);
            if (term < lowest)
              lowest = term;
          end
        if (keep >= lowest)
          passed++;
        else
          fail(CHECK_KEEP_LAG, $sformatf("scale %0d keep_row %0d below its lagged terms %0d (head %0d)",
                                         scale, keep, lowest, ideal_head[scale]));
      end
    end
  endfunction

  function automatic void check_outputs();
    bit idle_side;
    idle_side = before_frame ? (now - reset_time > 2)
              : aborted ? (now - abort_time > 2)
              : !scanning && now - frame_start_time > 2;

    // keep_row all ones when the late side holds nothing
    if (idle_side)
      for (int scale = 0; scale < SCALES; scale++)
        check(keep_row[scale] == '1, CHECK_KEEP_IDLE,
              $sformatf("scale %0d keep_row %0d, expected all ones", scale, keep_row[scale]));
    if (scanning && !aborted && now > frame_start_time)
      check_keep_row();

    // frame_done never while work is held, and soon after the work ends. The specification
    // gives no cycle for its fall after frame_start, so the first cycles are not judged.
    if (scanning && !aborted && now - frame_start_time > DONE_START) begin
      bit done;
      done = reference_done();
      if (frame_done)
        check(done, CHECK_DONE, "frame_done high while the late side holds work");
      if (done && done_since == NEVER)
        done_since = now;
      if (!done)
        done_since = NEVER;
      if (done_since != NEVER && now - done_since > DONE_LIMIT)
        check(frame_done, CHECK_DONE, $sformatf("frame_done low %0d cycles after the work ended",
                                                now - done_since));
    end
    if (!scanning && frame_open && now - frame_start_time > DONE_LIMIT)
      check(frame_done, CHECK_DONE, "frame_done low in a frame that is not scanned");
    if (aborted && now - abort_time > ABORT_LIMIT)
      check(frame_done, CHECK_ABORT, "frame_done low 64 cycles after frame_abort");

    // late_evaluations follows the commits with a lag of at most two cycles
    if (frame_open && !aborted && now - frame_start_time > 3) begin
      bit match;
      match = late_evaluations == 32'(commits);
      foreach (commit_history[index])
        match |= late_evaluations == 32'(commit_history[index]);
      check(match, CHECK_EVALUATIONS, $sformatf("late_evaluations %0d against %0d committed",
                                                late_evaluations, commits));
    end

    // a presented window stays until taken
    if (!aborted && !before_frame) begin
      if (held_valid != '0)
        check(lane_valid == held_valid && lane_window == held_window && lane_last == held_last
              && lane_band_top == held_top && lane_band_rows == held_rows, CHECK_HOLD,
              $sformatf("window to lane mask %b changed before it was taken", held_valid));
      check($onehot0(lane_valid), CHECK_HOLD, $sformatf("lane_valid %b has more than one lane", lane_valid));
    end
    if (aborted && now - abort_time > 2)
      check(lane_valid == '0, CHECK_ABORT, "a window is offered after frame_abort");
    held_valid = (lane_valid & lane_ready) == '0 ? lane_valid : '0;
    held_window = lane_window;
    held_last = lane_last;
    held_top = lane_band_top;
    held_rows = lane_band_rows;
  endfunction

  // A segment may close on row L, on a column past the reach, on a full scale or on the guard
  function automatic void check_close(int scale, int top, int band, longint first_valid);
    int last_row;
    bit row_done;
    bit column_done;
    bit full;
    bit guard;
    last_row = (top + LATE_GROUP_ROWS - 1 < reference_rows[scale] - 1) ? top + LATE_GROUP_ROWS - 1
                                                                      : reference_rows[scale] - 1;
    row_done = rows_ended[scale] > last_row;
    column_done = rows_ended[scale] == last_row && newest_x[scale] > band + BAND_REACH;
    full = last_full[scale] >= first_valid - DISPATCH_AGE;
    guard = last_guard[scale] >= first_valid - DISPATCH_AGE;
    if (row_done)
      closes_row_end++;
    else if (column_done)
      closes_column++;
    else if (full)
      closes_full++;
    else if (guard)
      closes_guard++;
    check(row_done || column_done || full || guard, CHECK_FORM,
          $sformatf("scale %0d group at row %0d band %0d closed with rows ended %0d, newest column %0d, rows written %0d",
                    scale, top, band, rows_ended[scale], newest_x[scale], rows_written[scale]));
  endfunction

  // First window of a segment
  function automatic void open_segment(int lane, int scale, int x, int y);
    int group_end;
    check(!lane_busy[lane] && lane_loaded(lane), CHECK_LANE,
          $sformatf("segment to lane %0d, which is not idle", lane));
    for (int lower = 0; lower < lane; lower++)
      check(lane_busy[lower] || lane_idle_since[lower] > segment_first_valid - DISPATCH_AGE, CHECK_LANE,
            $sformatf("segment to lane %0d while lane %0d was idle since cycle %0d", lane, lower,
                      lane_idle_since[lower]));

    segment_open = 1'b1;
    segment_lane = lane;
    segment_scale = scale;
    segment_top = int'(lane_band_top);
    segment_rows = int'(lane_band_rows);
    segment_band = x & ~(TILE_COLUMNS - 1);
    segment_count = 0;
    segment_x = -1;
    segment_y = -1;
    segment_offset = 0;
    check(segment_top == (y / LATE_GROUP_ROWS) * LATE_GROUP_ROWS, CHECK_BAND,
          $sformatf("scale %0d window row %0d with band top %0d", scale, y, segment_top));
    check(segment_rows >= 6 && segment_rows <= LATE_BAND_TILE_ROWS, CHECK_TILE_ROWS,
          $sformatf("tile rows %0d", segment_rows));

    // The head group: its first row at most the head row, the head row within it
    check(segment_top <= ideal_head[scale]
          && segment_top + LATE_GROUP_ROWS > history_at(scale, segment_first_valid - DISPATCH_AGE, 1'b1),
          CHECK_GROUP, $sformatf("scale %0d segment of group row %0d with head row %0d", scale,
                                 segment_top, ideal_head[scale]));

    // The start is the lowest head that the dispatcher could see
    group_end = segment_top + LATE_GROUP_ROWS;
    for (int row = segment_top; row < group_end && row < MAX_ROWS; row++)
      if (sent[scale][row] < accepted[scale][row] && row != y) begin
        int key;
        key = entry_key(scale, row, sent[scale][row]);
        if (entry_time[key] <= segment_first_valid - DISPATCH_AGE)
          check(entry_x[key] > x || (entry_x[key] == x && row > y), CHECK_START,
                $sformatf("scale %0d segment starts at column %0d row %0d, row %0d waits from column %0d",
                          scale, x, y, row, entry_x[key]));
      end
    check_close(scale, segment_top, segment_band, segment_first_valid);

    lane_busy[lane] = 1'b1;
    lane_open[lane] = 1'b1;
    lane_ended[lane] = 1'b0;
    lane_scale[lane] = scale;
    lane_low_row[lane] = y;
    lane_dispatch[lane] = segment_first_valid;
    lane_idle_since[lane] = NEVER;
  endfunction

  // Last window of a segment
  function automatic void close_segment(int lane);
    int needed;
    int highest;
    needed = tile_rows_for(segment_offset);
    highest = segment_offset;
    for (int row = segment_top; row < segment_top + LATE_GROUP_ROWS && row < MAX_ROWS; row++)
      if (sent[segment_scale][row] < accepted[segment_scale][row]) begin
        int key;
        key = entry_key(segment_scale, row, sent[segment_scale][row]);
        if (entry_x[key] <= segment_band + BAND_REACH) begin
          if (row - segment_top > highest)
            highest = row - segment_top;
          if (segment_count < MAX_SEGMENT && entry_time[key] <= segment_first_valid - DISPATCH_AGE)
            fail(CHECK_COMPLETE, $sformatf("scale %0d segment at band %0d left column %0d of row %0d",
                                           segment_scale, segment_band, entry_x[key], row));
        end
      end
    if (segment_count < MAX_SEGMENT)
      check(segment_rows == needed, CHECK_TILE_ROWS,
            $sformatf("scale %0d segment of rows %0d to %0d has %0d tile rows, expected %0d",
                      segment_scale, segment_top, segment_top + segment_offset, segment_rows, needed));
    else
      check(segment_rows >= needed && segment_rows <= tile_rows_for(highest), CHECK_TILE_ROWS,
            $sformatf("scale %0d cut segment has %0d tile rows, expected %0d to %0d", segment_scale,
                      segment_rows, needed, tile_rows_for(highest)));
    if (segment_count >= MAX_SEGMENT)
      cut_segments++;
    if (segment_count > largest_segment)
      largest_segment = segment_count;
    tile_rows_seen[segment_rows]++;
    segments_total++;

    lane_open[lane] = 1'b0;
    lane_ended[lane] = 1'b1;
    lane_load[lane] = $urandom_range(load_max);
    lane_work[lane] = $urandom_range(work_max);
    if (lane_load[lane] == 0)
      lane_loaded_at[lane] = now;
    segment_open = 1'b0;
    segment_first_valid = NEVER;
  endfunction

  // One window taken by a lane
  function automatic void take_window(int lane);
    int scale;
    int x;
    int y;
    int score;
    scale = int'(lane_window.scale);
    x = int'(lane_window.x);
    y = int'(lane_window.y);
    score = int'($signed(lane_window.score));
    if (!segment_open)
      open_segment(lane, scale, x, y);
    else
      check(lane == segment_lane, CHECK_LANE,
            $sformatf("window to lane %0d inside a segment of lane %0d", lane, segment_lane));

    // Segment rules
    check(scale == segment_scale, CHECK_GROUP, $sformatf("scale %0d in a segment of scale %0d", scale, segment_scale));
    check(int'(lane_band_top) == segment_top && int'(lane_band_rows) == segment_rows, CHECK_BAND,
          $sformatf("band top %0d and tile rows %0d change inside a segment of %0d and %0d",
                    lane_band_top, lane_band_rows, segment_top, segment_rows));
    check(y >= segment_top && y < segment_top + LATE_GROUP_ROWS, CHECK_GROUP,
          $sformatf("row %0d in the group from row %0d", y, segment_top));
    check(x >= segment_band && x <= segment_band + BAND_REACH, CHECK_BAND,
          $sformatf("scale %0d column %0d beyond band start %0d + %0d", scale, x, segment_band, BAND_REACH));
    check(x > segment_x || (x == segment_x && y > segment_y), CHECK_COLUMNS,
          $sformatf("scale %0d window (%0d, %0d) after (%0d, %0d)", scale, x, y, segment_x, segment_y));
    segment_count++;
    check(segment_count <= MAX_SEGMENT, CHECK_LIMIT, $sformatf("segment of %0d windows", segment_count));

    // Exactly once, in column order within its row
    if (scale < SCALES && y < MAX_ROWS && sent[scale][y] < accepted[scale][y]) begin
      int key;
      key = entry_key(scale, y, sent[scale][y]);
      if (entry_x[key] == x) begin
        passed++;
        check(entry_score[key] == score, CHECK_SCORE,
              $sformatf("scale %0d window (%0d, %0d) score %0d, expected %0d", scale, x, y, score,
                        entry_score[key]));
        check(entry_time[key] < segment_first_valid, CHECK_ARRIVAL,
              $sformatf("scale %0d window (%0d, %0d) arrived after its segment began", scale, x, y));
        sent[scale][y]++;
        waiting[scale]--;
      end else begin
        fail(CHECK_ORDER, $sformatf("scale %0d window (%0d, %0d) sent while column %0d of its row waits",
                                    scale, x, y, entry_x[key]));
      end
    end else begin
      fail(CHECK_ONCE, $sformatf("scale %0d window (%0d, %0d) is not a waiting survivor", scale, x, y));
    end

    if (y < lane_low_row[lane])
      lane_low_row[lane] = y;
    if (y - segment_top > segment_offset)
      segment_offset = y - segment_top;
    segment_x = x;
    segment_y = y;
    windows_total++;
    if (lane_last)
      close_segment(lane);
  endfunction

  function automatic void take_transfers();
    logic [LATE_LANES-1:0] taken;
    if (lane_valid != '0 && !segment_open && segment_first_valid == NEVER)
      segment_first_valid = now;
    taken = lane_valid & lane_ready;
    for (int lane = 0; lane < LATE_LANES; lane++)
      if (taken[lane] && !aborted && frame_open)
        take_window(lane);
  endfunction

  function automatic void take_survivors();
    for (int port = 0; port < 2; port++)
      if (survivor_valid[port] && survivor_ready[port]) begin
        int scale;
        item_t item;
        scale = int'(survivor[port].window.scale);
        item = items[scale][cursor[scale]];
        cursor[scale]++;
        if (item.row_end) begin
          rows_ended[scale]++;
          newest_x[scale] = -1;
        end else begin
          int key;
          key = entry_key(scale, item.y, accepted[scale][item.y]);
          entry_x[key] = item.x;
          entry_score[key] = item.score;
          entry_time[key] = now;
          accepted[scale][item.y]++;
          waiting[scale]++;
          newest_x[scale] = item.x;
        end
      end
  endfunction

  // Lanes: load the band after the last window, work, then go idle
  task automatic step_lanes();
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      if (lane_committed[lane])
        commits++;
      if (lane_drop[lane] != 0) begin
        lane_drop[lane]--;
        if (lane_drop[lane] == 0) begin
          lane_busy[lane] = 1'b0;
          lane_open[lane] = 1'b0;
          lane_ended[lane] = 1'b0;
          lane_idle_since[lane] = now;
        end
      end else if (lane_busy[lane] && lane_ended[lane]) begin
        if (lane_load[lane] != 0) begin
          lane_load[lane]--;
          if (lane_load[lane] == 0)
            lane_loaded_at[lane] = now;
        end else if (lane_work[lane] != 0) begin
          lane_work[lane]--;
        end else begin
          lane_busy[lane] = 1'b0;
          lane_idle_since[lane] = now;
        end
      end
      lane_ready[lane] <= $urandom_range(99) < ready_percent;
      lane_committed[lane] <= lane_busy[lane] && lane_drop[lane] == 0 && !aborted
                              && $urandom_range(99) < commit_percent;
      lane_idle[lane] <= !lane_busy[lane];
      lane_band_loaded[lane] <= lane_loaded(lane);
    end
    if (lane_ready != '1)
      ready_low_cycles++;
  endtask

  // Strips: write rows at the frame's pace, never past the readers' lowest row plus the depth
  task automatic step_strips();
    for (int scale = 0; scale < SCALES; scale++) begin
      int limit;
      int lowest;
      lowest = int'(keep_row[scale]);
      if (!scale_complete(scale) && rows_ended[scale] < lowest)
        lowest = rows_ended[scale];
      limit = lowest + strip_rows(scale);
      if (frame_open && !aborted && int'(rows_written[scale]) < heights[scale]
          && int'(rows_written[scale]) < limit && $urandom_range(99) < write_pace)
        rows_written[scale] <= rows_written[scale] + 1'b1;
    end
  endtask

  // Scanner A sends scale 0, scanner B switches among scales 1 to 8 at any entry
  task automatic drive_scanners();
    for (int port = 0; port < 2; port++)
      if (!survivor_valid[port] || survivor_ready[port]) begin
        int candidates [$];
        for (int scale = (port == 0) ? 0 : 1; scale < ((port == 0) ? 1 : SCALES); scale++)
          if (cursor[scale] < item_count[scale]
              && int'(rows_written[scale]) >= items[scale][cursor[scale]].y + WINDOW)
            candidates.push_back(scale);
        if (scanning && frame_open && !aborted && candidates.size() != 0
            && $urandom_range(99) >= scanner_gap) begin
          int scale;
          item_t item;
          scale = candidates[$urandom_range(candidates.size() - 1)];
          item = items[scale][cursor[scale]];
          survivor_valid[port] <= 1'b1;
          survivor[port].row_end <= item.row_end;
          survivor[port].window.scale <= scale_t'(scale);
          survivor[port].window.x <= column_t'(item.x);
          survivor[port].window.y <= row_t'(item.y);
          survivor[port].window.score <= score_t'(item.score);
        end else begin
          survivor_valid[port] <= 1'b0;
        end
      end
  endtask

  // Head row of the reference, and a copy that moves at most one row a cycle
  function automatic void record_history();
    for (int scale = 0; scale < SCALES; scale++) begin
      int target;
      while (ideal_head[scale] < rows_ended[scale]
             && sent[scale][ideal_head[scale]] == accepted[scale][ideal_head[scale]])
        ideal_head[scale]++;
      ideal_history[scale][int'(now % HISTORY)] = ideal_head[scale];
      target = history_at(scale, now - HEAD_DELAY, 1'b0);
      if (now - HEAD_DELAY <= frame_start_time)
        target = 0;
      slow_head[scale] = (target < slow_head[scale] + 1) ? target : slow_head[scale] + 1;
      slow_history[scale][int'(now % HISTORY)] = slow_head[scale];

      if (waiting[scale] + 1 >= scale_places(scale)) begin
        last_full[scale] = now;
        full_cycles++;
      end
      if (int'(rows_written[scale]) + GUARD_ROWS >= slow_head[scale] + strip_rows(scale)
          && !scale_complete(scale)) begin
        last_guard[scale] = now;
        guard_cycles++;
      end
    end
    commit_history[2] = commit_history[1];
    commit_history[1] = commit_history[0];
    commit_history[0] = commits;
  endfunction

  task automatic start_reference();
    frame_start_time = now;
    frame_open = 1'b1;
    before_frame = 1'b0;
    aborted = 1'b0;
    scanning = frame_config.scan_enable;
    done_since = NEVER;
    commits = 0;
    commit_history = '{0, 0, 0};
    segment_open = 1'b0;
    segment_first_valid = NEVER;
    entry_x.delete();
    entry_score.delete();
    entry_time.delete();
    for (int scale = 0; scale < SCALES; scale++) begin
      for (int row = 0; row < MAX_ROWS; row++) begin
        accepted[scale][row] = 0;
        sent[scale][row] = 0;
      end
      waiting[scale] = 0;
      reference_rows[scale] = window_rows[scale];
      rows_ended[scale] = 0;
      newest_x[scale] = -1;
      ideal_head[scale] = 0;
      slow_head[scale] = 0;
      last_full[scale] = NEVER;
      last_guard[scale] = NEVER;
      rows_written[scale] <= '0;
    end
  endtask

  task automatic abort_reference();
    aborted = 1'b1;
    abort_time = now;
    survivor_valid <= '0;
    segment_open = 1'b0;
    segment_first_valid = NEVER;
    for (int lane = 0; lane < LATE_LANES; lane++)
      if (lane_busy[lane])
        lane_drop[lane] = 1 + $urandom_range(39);
  endtask

  always @(posedge clk) begin
    now++;
    if (rst) begin
      check(survivor_ready == '0 && lane_valid == '0, CHECK_RESET, "a transfer in reset");
      reset_time = now;
    end else begin
      check_outputs();
      if (frame_start)
        start_reference();
      if (frame_abort)
        abort_reference();
      if (frame_open && !aborted && !frame_start)
        take_survivors();
      take_transfers();
      step_lanes();
      if (!frame_start)
        step_strips();
      if (!frame_abort && !frame_start)
        drive_scanners();
      record_history();
    end
  end

  // Make the entries of a frame, each window row a little denser or sparser than the frame
  task automatic make_frame();
    survivors_made = 0;
    for (int scale = 0; scale < SCALES; scale++) begin
      heights[scale] = (window_rows[scale] == 0) ? 20 : window_rows[scale] + WINDOW - 1;
      item_count[scale] = 0;
      cursor[scale] = 0;
      for (int y = 0; y < window_rows[scale]; y++) begin
        int row_density;
        int pick;
        pick = $urandom_range(99);
        row_density = (pick < 10) ? 0 : (pick < 20) ? 95 : density;
        for (int x = 0; x < columns[scale]; x++)
          if ($urandom_range(99) < row_density && item_count[scale] < MAX_ITEMS - window_rows[scale]) begin
            items[scale][item_count[scale]] = '{1'b0, x, y, int'($urandom_range(4095)) - 2048};
            item_count[scale]++;
            survivors_made++;
          end
        items[scale][item_count[scale]] = '{1'b1, 0, y, 0};
        item_count[scale]++;
      end
    end
  endtask

  task automatic pulse_frame_start(bit scan_enable);
    @(negedge clk);
    frame_config = '0;
    frame_config.scan_enable = scan_enable;
    frame_config.stage_count = 9'd40;
    for (int scale = 0; scale < SCALES; scale++) begin
      frame_config.height[scale] = 10'(heights[scale]);
      frame_config.width[scale] = 11'(columns[scale] + WINDOW - 1);
    end
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic set_geometry(int wide);
    int base_columns [SCALES] = '{200, 160, 120, 100, 80, 60, 50, 40, 30};
    int base_rows [SCALES] = '{45, 38, 30, 27, 21, 17, 13, 9, 0};
    for (int scale = 0; scale < SCALES; scale++) begin
      columns[scale] = base_columns[scale] + $urandom_range(20);
      window_rows[scale] = (base_rows[scale] == 0) ? 0 : base_rows[scale] + $urandom_range(6);
    end
    if (wide != 0) begin
      columns[0] = MAX_WIDTH - WINDOW + 1;
      window_rows[0] = 17;
    end
  endtask

  // Show where a frame stopped, then abort it so that the next frame starts clean
  task automatic report_stall(string name);
    for (int scale = 0; scale < SCALES; scale++)
      $display("tb_segment_scheduler: %s stopped, scale %0d: %0d waiting, %0d of %0d rows ended, head row %0d, rows written %0d, keep_row %0d",
               name, scale, waiting[scale], rows_ended[scale], window_rows[scale], ideal_head[scale],
               rows_written[scale], keep_row[scale]);
    $display("tb_segment_scheduler: %s stopped, survivor_valid %b, survivor_ready %b, lane_idle %b", name,
             survivor_valid, survivor_ready, lane_idle);
    pulse_frame_abort();
    repeat (ABORT_LIMIT + 40) @(posedge clk);
  endtask

  task automatic pulse_frame_abort();
    @(negedge clk);
    frame_abort = 1'b1;
    @(negedge clk);
    frame_abort = 1'b0;
  endtask

  task automatic run_frame(string name, int frame_density, int gap, int pace, int ready, int load, int work,
                           int wide);
    int segments_before;
    int windows_before;
    int full_before;
    int guard_before;
    int stalled;
    density = frame_density;
    scanner_gap = gap;
    write_pace = pace;
    ready_percent = ready;
    load_max = load;
    work_max = work;
    commit_percent = 30;
    set_geometry(wide);
    make_frame();
    segments_before = segments_total;
    windows_before = windows_total;
    full_before = full_cycles;
    guard_before = guard_cycles;
    $display("tb_segment_scheduler: %s, density %0d%%, %0d survivors, lanes ready %0d%%, load up to %0d, work up to %0d, strip pace %0d%%",
             name, density, survivors_made, ready, load, work, pace);
    pulse_frame_start(1'b1);

    frame_cycles = 0;
    stalled = 0;
    while (!(frame_done && reference_done() && now - frame_start_time > DONE_START) && frame_cycles < FRAME_LIMIT
           && stalled < STALL_LIMIT) begin
      @(posedge clk);
      frame_cycles++;
      stalled = (lane_valid == '0 && lane_idle == '1 && !reference_done()) ? stalled + 1 : 0;
      if (frame_cycles % 50000 == 0)
        $display("tb_segment_scheduler: %s, %0d cycles, %0d segments, %0d of %0d survivors sent", name,
                 frame_cycles, segments_total - segments_before, windows_total - windows_before,
                 survivors_made);
    end
    check(frame_cycles < FRAME_LIMIT, CHECK_END, $sformatf("%s: frame_done within %0d cycles", name, FRAME_LIMIT));
    check(stalled < STALL_LIMIT, CHECK_END,
          $sformatf("%s: no segment for %0d cycles with every lane idle and survivors waiting", name, STALL_LIMIT));
    repeat (4) @(posedge clk);
    if (stalled >= STALL_LIMIT || frame_cycles >= FRAME_LIMIT)
      report_stall(name);

    // Every survivor taken and sent once, every row ended, every evaluation counted
    for (int scale = 0; scale < SCALES; scale++) begin
      int left;
      left = 0;
      for (int row = 0; row < window_rows[scale]; row++)
        left += accepted[scale][row] - sent[scale][row];
      check(cursor[scale] == item_count[scale], CHECK_END,
            $sformatf("%s: scale %0d took %0d of %0d entries", name, scale, cursor[scale], item_count[scale]));
      check(left == 0, CHECK_END, $sformatf("%s: scale %0d has %0d survivors never sent", name, scale, left));
      check(rows_ended[scale] == window_rows[scale], CHECK_END,
            $sformatf("%s: scale %0d ended %0d of %0d rows", name, scale, rows_ended[scale], window_rows[scale]));
    end
    check(frame_done, CHECK_END, $sformatf("%s: frame_done high at the end", name));
    check(late_evaluations == 32'(commits), CHECK_EVALUATIONS,
          $sformatf("%s: late_evaluations %0d at frame_done, expected %0d", name, late_evaluations, commits));
    $display("tb_segment_scheduler: %s done in %0d cycles, %0d segments, %0d windows, %0d evaluations, %0d cycles full, %0d cycles near the strip limit",
             name, frame_cycles, segments_total - segments_before, windows_total - windows_before, commits,
             full_cycles - full_before, guard_cycles - guard_before);
    frame_open = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_segment_scheduler: seed %0d", seed);
    survivor = '0;
    frame_config = '0;
    foreach (rows_written[scale])
      rows_written[scale] = '0;
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      lane_busy[lane] = 1'b0;
      lane_open[lane] = 1'b0;
      lane_ended[lane] = 1'b0;
      lane_drop[lane] = 0;
      lane_load[lane] = 0;
      lane_work[lane] = 0;
      lane_scale[lane] = 0;
      lane_dispatch[lane] = NEVER;
      lane_loaded_at[lane] = NEVER;
      lane_idle_since[lane] = NEVER;
    end
    foreach (failures[kind])
      failures[kind] = 0;
    for (int rows = 0; rows < 9; rows++)
      tile_rows_seen[rows] = 0;
    load_max = 10;
    work_max = 10;
    ready_percent = 100;
    commit_percent = 0;
    set_geometry(0);
    for (int scale = 0; scale < SCALES; scale++) begin
      heights[scale] = (window_rows[scale] == 0) ? 20 : window_rows[scale] + WINDOW - 1;
      reference_rows[scale] = window_rows[scale];
    end

    // Nothing moves in reset
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (8) @(posedge clk);

    // Densities from sparse to full rows, with fast and slow lanes
    run_frame("sparse", 3, 30, 50, 95, 20, 60, 0);
    run_frame("light", 20, 10, 80, 90, 40, 200, 0);
    run_frame("medium", 45, 5, 95, 70, 60, 600, 0);
    run_frame("dense, slow lanes", 80, 0, 100, 60, 120, 3000, 0);
    run_frame("full rows", 95, 0, 100, 85, 80, 1500, 0);
    run_frame("full width", 30, 5, 90, 90, 40, 400, 1);
    run_frame("dense, fast lanes", 90, 0, 100, 100, 0, 0, 0);

    // Abort a frame in the middle
    $display("tb_segment_scheduler: frame_abort during a dense frame");
    density = 70;
    scanner_gap = 0;
    write_pace = 100;
    ready_percent = 80;
    load_max = 60;
    work_max = 800;
    commit_percent = 30;
    set_geometry(0);
    make_frame();
    abort_windows = windows_total;
    pulse_frame_start(1'b1);
    repeat (3000 + $urandom_range(2000)) @(posedge clk);
    pulse_frame_abort();
    repeat (ABORT_LIMIT + 40) @(posedge clk);
    check(frame_done, CHECK_ABORT, "frame_done after frame_abort");
    frame_open = 1'b0;
    $display("tb_segment_scheduler: aborted after %0d of %0d survivors sent", windows_total - abort_windows,
             survivors_made);
    run_frame("after abort", 40, 5, 90, 90, 40, 300, 0);

    // A frame that is not scanned holds nothing
    $display("tb_segment_scheduler: frame with scan_enable low");
    pulse_frame_start(1'b0);
    repeat (DONE_LIMIT + 40) @(posedge clk);
    check(frame_done, CHECK_DONE, "frame_done in a frame that is not scanned");
    check(late_evaluations == 0, CHECK_EVALUATIONS, "late_evaluations cleared in a frame that is not scanned");
    frame_open = 1'b0;
    run_frame("after a frame not scanned", 25, 10, 70, 90, 30, 200, 0);

    $display("tb_segment_scheduler: %0d segments, %0d windows, %0d cut at %0d windows, largest %0d",
             segments_total, windows_total, cut_segments, MAX_SEGMENT, largest_segment);
    $display("tb_segment_scheduler: tile rows 6, 7, 8 in %0d, %0d, %0d segments", tile_rows_seen[6],
             tile_rows_seen[7], tile_rows_seen[8]);
    $display("tb_segment_scheduler: closes after row L %0d, past the reach in row L %0d, on a full scale %0d, near the strip limit %0d",
             closes_row_end, closes_column, closes_full, closes_guard);
    $display("tb_segment_scheduler: some lane not ready in %0d cycles", ready_low_cycles);
    for (int kind = 0; kind < CHECK_KINDS; kind++)
      if (failures[kind] > 0)
        $display("tb_segment_scheduler: %0d failures of check %s", failures[kind], check_name(check_kind_t'(kind)));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "tb_segment_scheduler: failed");
    $finish;
  end

endmodule
