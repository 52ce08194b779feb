// Late lane ring band testbench
module tb_late_ring;
  import kb_pkg::*;

  // last lane, on port B
  parameter int LANE = LATE_LANES - 1;
  localparam int POSITION = (LANE < LATE_PORT_A_LANES) ? LANE : LANE - LATE_PORT_A_LANES;
  localparam int GROUP = (LANE < LATE_PORT_A_LANES) ? LATE_PORT_A_LANES : LATE_LANES - LATE_PORT_A_LANES;

  localparam int MAX_WINDOWS = 128;
  localparam int BAND_REACH = 72;
  localparam int BAND_ROWS = 32;
  localparam int BAND_COLUMNS = 96;
  localparam int BAND_TILE_COLUMNS = BAND_COLUMNS / TILE_COLUMNS;
  localparam int RING_COLUMNS = 4;
  // The specification does not give the cycle of the evaluation_committed pulse. It is
  // taken as the cycle after the commit, which is one cycle after the table response.
  localparam int COMMIT_DELAY = LATE_TABLE_LATENCY + 1;
  // Banks are read three cycles before the table request leaves
  localparam int READ_TO_REQUEST = 3;
  localparam int STATUS_LAG = 2;
  localparam int BAND_LOADED_LAG = 3;
  localparam int ABORT_HOLD = 17;
  localparam int ABORT_DRAIN = 12;
  localparam int IDLE_LIMIT = 64;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_ATTRIBUTIONS = 16384;
  localparam int SHOWN_FAILURES = 8;
  localparam int SCORE_LIMIT = (1 << 17) - 1;

  localparam int SCALE_WIDTH [SCALES] = '{1280, 905, 639, 451, 318, 224, 158, 111, 78};
  localparam int SCALE_HEIGHT [SCALES] = '{720, 509, 359, 253, 178, 125, 88, 62, 43};

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Lane ports
  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config;
  logic idle;
  logic band_loaded;
  logic entry_valid = 1'b0;
  logic entry_ready;
  window_t entry_window = '0;
  logic entry_last = 1'b0;
  row_t entry_band_top = '0;
  logic [3:0] entry_band_rows = 4'd6;
  logic entry_error;
  logic tile_request_valid;
  logic tile_request_ready = 1'b0;
  tile_request_t tile_request;
  logic tile_response_valid = 1'b0;
  tile_data_t tile_response = '0;
  logic table_request_valid;
  logic [4:0] table_request_ram;
  logic [10:0] table_request_address;
  logic table_response_won = 1'b0;
  logic [8:0] table_response = '0;
  logic [1:0] table_turn = '0;
  logic model_write_valid = 1'b0;
  model_write_t model_write = '0;
  logic detection_valid;
  logic detection_ready = 1'b0;
  window_t detection;
  logic evaluation_committed;

  kb_late_lane #(.LANE(LANE)) dut (
    .clk, .rst,
    .frame_start, .frame_abort, .frame_config, .idle, .band_loaded,
    .entry_valid, .entry_ready, .entry_window, .entry_last, .entry_band_top, .entry_band_rows, .entry_error,
    .tile_request_valid, .tile_request_ready, .tile_request, .tile_response_valid, .tile_response,
    .table_request_valid, .table_request_ram, .table_request_address,
    .table_response_won, .table_response, .table_turn,
    .model_write_valid, .model_write,
    .detection_valid, .detection_ready, .detection,
    .evaluation_committed
  );

  // Run settings
  int seed = 1;
  int segments = 200;
  int loss_limit = 25;
  int loss_percent = 25;

  // Checks
  localparam int CHECK_COMMIT = 0;
  localparam int CHECK_COUNT = 1;
  localparam int CHECK_DETECTION = 2;
  localparam int CHECK_TILE_ORDER = 3;
  localparam int CHECK_RING_REQUEST = 4;
  localparam int CHECK_RING_WRITE = 5;
  localparam int CHECK_IDLE = 6;
  localparam int CHECK_BAND_LOADED = 7;
  localparam int CHECK_ABORT = 8;
  localparam int CHECK_TABLE = 9;
  localparam int CHECK_PROGRESS = 10;
  localparam int CHECK_ERROR = 11;
  localparam int CHECKS = 12;

  function automatic string check_name(int kind);
    case (kind)
      CHECK_COMMIT: return "commit";
      CHECK_COUNT: return "count";
      CHECK_DETECTION: return "detection";
      CHECK_TILE_ORDER: return "tile order";
      CHECK_RING_REQUEST: return "ring request";
      CHECK_RING_WRITE: return "ring write";
      CHECK_IDLE: return "idle";
      CHECK_BAND_LOADED: return "band_loaded";
      CHECK_ABORT: return "abort";
      CHECK_TABLE: return "table read";
      CHECK_ERROR: return "entry_error";
      default: return "progress";
    endcase
  endfunction

  int passed = 0;
  int failed = 0;
  int failures [CHECKS];
  int segment_failures [CHECKS];
  int now = 0;
  int segment_index = 0;

  function automatic void pass_check();
    passed++;
  endfunction

  function automatic void fail_check(int kind, string message);
    failed++;
    failures[kind]++;
    segment_failures[kind]++;
    if (failures[kind] <= SHOWN_FAILURES)
      $display("FAIL %s: cycle %0d, segment %0d: %s", check_name(kind), now, segment_index, message);
    else if (failures[kind] == SHOWN_FAILURES + 1)
      $display("FAIL %s: further failures of this check are counted only", check_name(kind));
  endfunction

  // Cascade of the frame, and the tables as the model writes leave them
  stage_param_t cascade_param [MAX_STAGES];
  int cascade_response [MAX_STAGES][256];
  int stage_count = 0;
  int frame_stage_count = 0;
  int table_ram [LATE_TABLE_RAMS][2048];

  // Segment under test, with the reference outcome of every window
  int segment_serial = 0;
  int segment_scale;
  int segment_top;
  int segment_deepest;
  int segment_band;
  int segment_windows;
  int segment_tile_row;
  int segment_tile_rows;
  int segment_columns;
  int segment_tiles;
  bit segment_drop;
  int segment_abort_after;
  string segment_kind;
  int segment_offset [MAX_WINDOWS];
  int segment_row [MAX_WINDOWS];
  int segment_start [MAX_WINDOWS];
  int segment_need [MAX_WINDOWS];
  bit segment_accept [MAX_WINDOWS];
  int segment_final [MAX_WINDOWS];
  int segment_first_column [MAX_WINDOWS];
  int segment_last_column [MAX_WINDOWS];
  byte unsigned segment_pattern [MAX_WINDOWS][MAX_STAGES];
  byte unsigned band_image [BAND_ROWS][BAND_COLUMNS];

  // Stall and gap settings of the segment
  int tile_ready_mode;
  int detection_ready_mode;
  int entry_gap_mode;
  int tile_stall_left = 0;

  // Committed evaluations per window, one vector for every attribution still possible
  typedef logic [MAX_WINDOWS-1:0][7:0] counts_t;
  counts_t attributions [$];
  counts_t need_counts;

  // Monitor state of the segment
  bit segment_armed = 1'b0;
  bit segment_active = 1'b0;
  bit segment_done = 1'b0;
  bit abort_pending = 1'b0;
  bit abort_request = 1'b0;
  bit entry_taken = 1'b0;
  int abort_cycle = -1000;
  bit abort_idle_seen = 1'b1;
  bit abort_hold_seen = 1'b0;
  int first_accept;
  int received;
  int received_cycle [MAX_WINDOWS];
  int finish_cycle [MAX_WINDOWS];
  bit last_received;
  int requests_made;
  int next_column;
  int next_row;
  bit request_flagged;
  int column_tiles [BAND_TILE_COLUMNS];
  int column_done [BAND_TILE_COLUMNS];
  int tiles_arrived;
  int tiles_outstanding = 0;
  int commits;
  int detections;
  bit detected [MAX_WINDOWS];
  int quiet_since;
  int stuck_since;
  int loaded_since;
  int ring_full_cycles;
  int progress_cycle = 0;

  // Run statistics
  int total_windows = 0;
  int total_commits = 0;
  int total_detections = 0;
  int total_tiles = 0;
  int table_reads = 0;
  int table_losses = 0;
  int aborts = 0;
  int aborts_in_load = 0;
  int abort_holds_tested = 0;
  int slowest_abort_idle = 0;
  int ring_full_total = 0;
  int segments_ring_full = 0;
  int ambiguous_commits = 0;
  int widest_attributions = 1;
  int capped_attributions = 0;
  int longest_window = 0;
  int dense_segments = 0;
  int sparse_segments = 0;
  int drop_segments = 0;

  // Tile and table responses due in later cycles
  typedef struct {
    bit valid;
    int serial;
    int column;
    tile_data_t data;
  } tile_due_t;

  typedef struct {
    bit valid;
    bit won;
    logic [8:0] data;
  } table_due_t;

  typedef struct {
    int cycle;
    bit won;
    int stage;
    int pattern;
  } table_read_t;

  tile_due_t tile_due [8];
  table_due_t table_due [8];
  table_read_t table_log [16];

  // Reference

  function automatic int window_pattern(int window, int stage);
    int cell_width = cascade_param[stage].w2 ? 2 : 1;
    int cell_height = cascade_param[stage].h2 ? 2 : 1;
    int top = segment_row[window] + int'(cascade_param[stage].y);
    int left = segment_offset[window] + int'(cascade_param[stage].x);
    int sums [3][3];
    int center;
    int pattern = 0;
    int bit_index = 0;
    for (int u = 0; u < 3; u++)
      for (int v = 0; v < 3; v++) begin
        sums[u][v] = 0;
        for (int r = 0; r < cell_height; r++)
          for (int q = 0; q < cell_width; q++)
            sums[u][v] += int'(band_image[top + v * cell_height + r][left + u * cell_width + q]);
      end
    center = sums[1][1];

    // Border cells in raster order, weights 1 to 128
    for (int v = 0; v < 3; v++)
      for (int u = 0; u < 3; u++)
        if (!(u == 1 && v == 1)) begin
          if (sums[u][v] > center) pattern |= 1 << bit_index;
          bit_index++;
        end
    return pattern;
  endfunction

  function automatic void evaluate_windows();
    int score;
    for (int w = 0; w < segment_windows; w++) begin
      score = segment_start[w];
      segment_need[w] = 0;
      segment_accept[w] = 1'b0;
      segment_final[w] = 0;
      if (stage_count > EARLY_STAGES) begin
        for (int s = EARLY_STAGES; s < stage_count; s++) begin
          segment_pattern[w][s] = 8'(window_pattern(w, s));
          score += cascade_response[s][segment_pattern[w][s]];
          segment_need[w]++;
          if (score > SCORE_LIMIT || score < -SCORE_LIMIT || int'(cascade_param[s].threshold) - score > SCORE_LIMIT)
            fail_check(CHECK_PROGRESS, $sformatf("score %0d at stage %0d leaves 18 bits", score, s));
          if (score < int'(cascade_param[s].threshold)) break;
          if (s == stage_count - 1) begin
            segment_accept[w] = 1'b1;
            segment_final[w] = score;
          end
        end
      end
    end
  endfunction

  // Attribution of commits to windows

  function automatic bit window_loaded_by(int window, int read_cycle);
    if (received_cycle[window] >= read_cycle) return 1'b0;
    for (int k = segment_first_column[window]; k <= segment_last_column[window]; k++)
      if (column_done[k] < 0 || column_done[k] + READ_TO_REQUEST >= read_cycle) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit window_finished_somewhere(int window);
    foreach (attributions[h])
      if (int'(attributions[h][window]) == segment_need[window]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit segment_complete();
    foreach (attributions[h])
      if (attributions[h] == need_counts) return 1'b1;
    return 1'b0;
  endfunction

  // First tile column of the oldest unfinished window, the highest over every attribution
  function automatic int oldest_first_column();
    int oldest = -1;
    int first;
    foreach (attributions[h]) begin
      first = 1000;
      for (int w = 0; w < received; w++)
        if (int'(attributions[h][w]) < segment_need[w]) begin
          first = segment_first_column[w];
          break;
        end
      if (first > oldest) oldest = first;
    end
    return oldest;
  endfunction

  function automatic void attribute_commit();
    int read_cycle = now - COMMIT_DELAY;
    table_read_t read = table_log[read_cycle % 16];
    counts_t grown [$];
    counts_t next;
    int count;
    bit known;
    commits++;
    progress_cycle = now;
    if (segment_drop) begin
      fail_check(CHECK_COMMIT, "commit while the stage count is 8 or less");
      return;
    end
    if (read.cycle != read_cycle || !read.won) begin
      fail_check(CHECK_COMMIT, $sformatf("commit with no won table read in cycle %0d", read_cycle));
      return;
    end

    // Branch every attribution over the windows that can take this stage and pattern
    foreach (attributions[h])
      for (int w = 0; w < received; w++) begin
        count = int'(attributions[h][w]);
        if (count < segment_need[w] && EARLY_STAGES + count == read.stage
            && int'(segment_pattern[w][read.stage]) == read.pattern && window_loaded_by(w, read_cycle)) begin
          next = attributions[h];
          known = 1'b0;
          next[w] = 8'(count + 1);
          foreach (grown[g])
            if (grown[g] == next) known = 1'b1;
          if (!known) grown.push_back(next);
          if (count + 1 == segment_need[w] && finish_cycle[w] < 0) begin
            finish_cycle[w] = now;
            if (now - received_cycle[w] > longest_window) longest_window = now - received_cycle[w];
          end
        end
      end

    if (grown.size() == 0) begin
      fail_check(CHECK_COMMIT, $sformatf("stage %0d pattern %0d, read in cycle %0d, fits no window with its columns loaded",
        read.stage, read.pattern, read_cycle));
      return;
    end
    if (grown.size() > attributions.size()) ambiguous_commits++;
    if (grown.size() > MAX_ATTRIBUTIONS) begin
      capped_attributions++;
      fail_check(CHECK_PROGRESS, $sformatf("%0d attributions, above the limit of %0d", grown.size(), MAX_ATTRIBUTIONS));
      while (grown.size() > MAX_ATTRIBUTIONS) void'(grown.pop_back());
    end
    if (grown.size() > widest_attributions) widest_attributions = grown.size();
    attributions = grown;
    pass_check();
  endfunction

  // Monitor, one call for every clock edge after reset

  function automatic void observe_commit();
    if (!evaluation_committed) return;
    if (segment_active) attribute_commit();
    else if (now > abort_cycle + ABORT_DRAIN)
      fail_check(CHECK_COMMIT, "evaluation_committed with no segment in the lane");
  endfunction

  function automatic void observe_detection();
    int window = -1;
    if (!(detection_valid && detection_ready)) return;
    if (!segment_active) begin
      fail_check(CHECK_DETECTION, $sformatf("detection at x %0d with no segment in the lane", detection.x));
      return;
    end
    for (int w = 0; w < received; w++)
      if (segment_band + segment_offset[w] == int'(detection.x) && segment_top + segment_row[w] == int'(detection.y))
        window = w;
    detections++;
    progress_cycle = now;
    if (window < 0)
      fail_check(CHECK_DETECTION, $sformatf("detection at x %0d, y %0d is no window of the segment", detection.x,
        detection.y));
    else if (!segment_accept[window])
      fail_check(CHECK_DETECTION, $sformatf("window at x %0d is rejected by the reference after %0d late stages",
        detection.x, segment_need[window]));
    else if (detected[window])
      fail_check(CHECK_DETECTION, $sformatf("window at x %0d detected twice", detection.x));
    else if (int'(detection.scale) != segment_scale || int'(detection.score) != segment_final[window])
      fail_check(CHECK_DETECTION, $sformatf("window at x %0d, y %0d: scale %0d, score %0d, expected %0d, %0d",
        detection.x, detection.y, detection.scale, detection.score, segment_scale, segment_final[window]));
    else if (!window_finished_somewhere(window))
      fail_check(CHECK_DETECTION, $sformatf("window at x %0d detected before its last evaluation was committed",
        detection.x));
    else
      pass_check();
    if (window >= 0) detected[window] = 1'b1;
  endfunction

  function automatic void observe_entry();
    if (entry_valid && !entry_ready && now <= abort_cycle + ABORT_HOLD) abort_hold_seen = 1'b1;
    if (!(entry_valid && entry_ready)) return;
    entry_taken = 1'b1;
    progress_cycle = now;

    // Check the hold after an abort on the first window taken
    if (abort_cycle >= 0 && received == 0) begin
      if (now <= abort_cycle + ABORT_HOLD)
        fail_check(CHECK_ABORT, $sformatf("window taken %0d cycles after frame_abort", now - abort_cycle));
      else if (tiles_outstanding > 0)
        fail_check(CHECK_ABORT, $sformatf("window taken with %0d tiles outstanding after frame_abort",
          tiles_outstanding));
      else if (abort_hold_seen) begin
        abort_holds_tested++;
        pass_check();
      end
      abort_cycle = -1000;
      abort_hold_seen = 1'b0;
    end

    if (!segment_armed || received >= segment_windows) begin
      fail_check(CHECK_PROGRESS, "window taken that the scheduler model did not send");
      return;
    end
    if (received == 0) begin
      segment_active = 1'b1;
      first_accept = now;
    end
    received_cycle[received] = now;
    received++;
    if (entry_last) last_received = 1'b1;
  endfunction

  function automatic void observe_tile_response();
    tile_due_t due = tile_due[now % 8];
    int oldest;
    if (!tile_response_valid) return;
    tiles_outstanding--;
    if (!(segment_active && due.serial == segment_serial) || segment_drop) return;
    column_tiles[due.column]++;
    tiles_arrived++;
    if (column_tiles[due.column] == 1) begin
      oldest = oldest_first_column();
      if (due.column >= oldest + RING_COLUMNS)
        fail_check(CHECK_RING_WRITE, $sformatf("tile column %0d written while a window of tile column %0d is unfinished",
          due.column, oldest));
    end
    if (column_tiles[due.column] == segment_tile_rows) column_done[due.column] = now;
  endfunction

  function automatic void observe_tile_request();
    int column = int'(tile_request.tile_column) - segment_band / TILE_COLUMNS;
    int row = int'(tile_request.tile_row) - segment_tile_row;
    bit ours = segment_active && !segment_drop;
    int oldest;
    int band_row;
    int band_column;
    tile_due_t due;
    if (!tile_request_valid) return;
    if (!segment_active && now > abort_cycle + 1 && !request_flagged && frame_stage_count > EARLY_STAGES) begin
      fail_check(CHECK_TILE_ORDER, $sformatf("tile request (column %0d, row %0d) with no segment in the lane",
        tile_request.tile_column, tile_request.tile_row));
      request_flagged = 1'b1;
    end

    // Check the ring gate while the request is presented
    if (ours && !request_flagged) begin
      oldest = oldest_first_column();
      if (column >= oldest + RING_COLUMNS) begin
        fail_check(CHECK_RING_REQUEST, $sformatf("tile column %0d requested while a window of tile column %0d is unfinished",
          column, oldest));
        request_flagged = 1'b1;
      end
    end
    if (!tile_request_ready) return;

    // Take the request and answer it TILE_LATENCY cycles later
    due.valid = 1'b1;
    due.serial = ours ? segment_serial : -1;
    due.column = column;
    for (int r = 0; r < TILE_ROWS; r++)
      for (int c = 0; c < TILE_COLUMNS; c++) begin
        band_row = TILE_ROWS * row + r;
        band_column = TILE_COLUMNS * column + c;
        if (int'(tile_request.scale) == segment_scale && band_row >= 0 && band_row < BAND_ROWS
            && band_column >= 0 && band_column < BAND_COLUMNS)
          due.data[64 * r + 8 * c +: 8] = band_image[band_row][band_column];
        else
          due.data[64 * r + 8 * c +: 8] = 8'($urandom);
      end
    tile_due[(now + TILE_LATENCY) % 8] = due;
    tiles_outstanding++;
    request_flagged = 1'b0;
    progress_cycle = now;
    if (!ours) return;

    // Check the order and the need of the request
    if (int'(tile_request.scale) != segment_scale || column != next_column || row != next_row)
      fail_check(CHECK_TILE_ORDER, $sformatf("tile (scale %0d, row %0d, column %0d), expected (%0d, %0d, %0d)",
        tile_request.scale, tile_request.tile_row, tile_request.tile_column, segment_scale,
        segment_tile_row + next_row, segment_band / TILE_COLUMNS + next_column));
    else if (column > segment_last_column[received - 1])
      fail_check(CHECK_TILE_ORDER, $sformatf("tile column %0d requested before a window needs it", column));
    else
      pass_check();
    if (column >= 0 && column < BAND_TILE_COLUMNS && row >= 0 && row < segment_tile_rows) begin
      next_column = column;
      next_row = row + 1;
      if (next_row == segment_tile_rows) begin
        next_column++;
        next_row = 0;
      end
    end
    requests_made++;
    total_tiles++;
    if (segment_abort_after > 0 && requests_made == segment_abort_after) begin
      abort_request = 1'b1;
      abort_pending = 1'b1;
    end
  endfunction

  function automatic void observe_table_request();
    int stage = EARLY_STAGES + int'(table_request_ram) + LATE_TABLE_RAMS * int'(table_request_address[10:8]);
    table_read_t read;
    table_due_t due;
    if (!table_request_valid) return;
    read.cycle = now;
    read.stage = stage;
    read.pattern = int'(table_request_address[7:0]);
    read.won = int'(table_turn) == POSITION || $urandom_range(99) >= loss_percent;
    table_log[now % 16] = read;
    due.valid = 1'b1;
    due.won = read.won;
    due.data = (read.won && table_request_ram < LATE_TABLE_RAMS) ? 9'(table_ram[table_request_ram][table_request_address]) : '0;
    table_due[(now + LATE_TABLE_LATENCY) % 8] = due;
    table_reads++;
    if (!read.won) table_losses++;

    if (int'(table_request_ram) >= LATE_TABLE_RAMS || stage >= frame_stage_count)
      fail_check(CHECK_TABLE, $sformatf("table read of RAM %0d address %0d, stage %0d of %0d", table_request_ram,
        table_request_address, stage, frame_stage_count));
    else if (segment_drop && segment_active)
      fail_check(CHECK_TABLE, "table read while the stage count is 8 or less");
    else if (!segment_active && now > abort_cycle + ABORT_DRAIN)
      fail_check(CHECK_TABLE, "table read with no segment in the lane");
    else if (idle && !(segment_active && now < first_accept + STATUS_LAG))
      fail_check(CHECK_IDLE, "table read while idle");
  endfunction

  function automatic void observe_model_write();
    int index = int'(model_write.stage) - EARLY_STAGES;
    int address = 256 * (index / LATE_TABLE_RAMS) + 2 * int'(model_write.pair);
    if (!model_write_valid) return;
    progress_cycle = now;
    if (model_write.kind == MODEL_RESPONSE_PAIR && index >= 0) begin
      table_ram[index % LATE_TABLE_RAMS][address] = int'($signed(model_write.data[8:0]));
      table_ram[index % LATE_TABLE_RAMS][address + 1] = int'($signed(model_write.data[24:16]));
    end
  endfunction

  function automatic void finish_segment();
    int expected = 0;
    int missing = 0;
    for (int w = 0; w < segment_windows; w++) begin
      expected += segment_need[w];
      if (segment_accept[w] && !detected[w]) missing++;
    end
    if (commits == expected) pass_check();
    else fail_check(CHECK_COUNT, $sformatf("%0d evaluations committed, %0d expected", commits, expected));
    if (missing == 0) pass_check();
    else fail_check(CHECK_DETECTION, $sformatf("%0d accepted windows not detected", missing));
    if (!segment_drop) begin
      if (requests_made == segment_tiles) pass_check();
      else fail_check(CHECK_TILE_ORDER, $sformatf("%0d tile requests, %0d expected", requests_made, segment_tiles));
    end else if (segment_failures[CHECK_TILE_ORDER] == 0) begin
      pass_check();
    end
    foreach (segment_failures[kind])
      if ((kind == CHECK_RING_REQUEST || kind == CHECK_RING_WRITE || kind == CHECK_IDLE || kind == CHECK_BAND_LOADED
           || kind == CHECK_ERROR) && segment_failures[kind] == 0)
        pass_check();

    total_windows += segment_windows;
    total_commits += commits;
    total_detections += detections;
    ring_full_total += ring_full_cycles;
    if (ring_full_cycles > 0) segments_ring_full++;
    $display("tb_late_ring: segment %0d %s, scale %0d top %0d with %0d tile rows, band %0d, %0d windows, %0d stages: %0d evaluations, %0d detections, %0d cycles, %0d waiting for the ring",
      segment_index, segment_kind, segment_scale, segment_top, segment_tile_rows, segment_band, segment_windows, stage_count,
      commits, detections,
      now - first_accept, ring_full_cycles);
    segment_active = 1'b0;
    segment_armed = 1'b0;
    segment_done = 1'b1;
    progress_cycle = now;
  endfunction

  function automatic void observe_status();
    bit pending;
    bit loaded;
    if (idle && !band_loaded && segment_failures[CHECK_BAND_LOADED] == 0)
      fail_check(CHECK_BAND_LOADED, "idle high with band_loaded low");
    if (entry_error && segment_failures[CHECK_ERROR] == 0)
      fail_check(CHECK_ERROR, "entry_error set with no window breaking a segment rule");

    // After an abort the lane must be idle within IDLE_LIMIT cycles
    if (!segment_active && abort_cycle >= 0 && !abort_idle_seen) begin
      if (idle) begin
        abort_idle_seen = 1'b1;
        if (now - abort_cycle > slowest_abort_idle) slowest_abort_idle = now - abort_cycle;
      end else if (now >= abort_cycle + IDLE_LIMIT) begin
        fail_check(CHECK_ABORT, $sformatf("not idle %0d cycles after frame_abort", IDLE_LIMIT));
        abort_idle_seen = 1'b1;
      end
    end
    if (!segment_active) return;

    pending = !last_received || !segment_complete() || undetected() > 0;
    loaded = last_received && tiles_arrived == segment_tiles;

    // Measure how long the ring holds back the next column that a window needs
    if (!segment_drop && next_column < segment_columns && next_column <= segment_last_column[received - 1]
        && next_column >= oldest_first_column() + RING_COLUMNS)
      ring_full_cycles++;

    if (now >= first_accept + STATUS_LAG) begin
      if (idle && pending && !segment_drop && segment_failures[CHECK_IDLE] == 0)
        fail_check(CHECK_IDLE, $sformatf("idle with work left: %0d of %0d windows received, %0d detections missing",
          received, segment_windows, undetected()));

      // Close a segment that the lane has left unfinished, so that the run goes on
      if (idle && pending && last_received) begin
        if (stuck_since < 0) stuck_since = now;
        if (now >= stuck_since + IDLE_LIMIT) begin
          finish_segment();
          return;
        end
      end else
        stuck_since = -1;
      if (band_loaded && !idle && !segment_drop && !loaded && segment_failures[CHECK_BAND_LOADED] == 0)
        fail_check(CHECK_BAND_LOADED, $sformatf("band_loaded with %0d of %0d tiles loaded, last window %s",
          tiles_arrived, segment_tiles, last_received ? "received" : "not received"));
    end

    if (loaded && !segment_drop) begin
      if (loaded_since < 0) loaded_since = now;
      if (!band_loaded && now >= loaded_since + BAND_LOADED_LAG && segment_failures[CHECK_BAND_LOADED] == 0)
        fail_check(CHECK_BAND_LOADED, $sformatf("band_loaded low %0d cycles after the last tile", now - loaded_since));
    end

    if (!pending) begin
      if (quiet_since < 0) quiet_since = now;
      if (!idle && !segment_drop && now >= quiet_since + IDLE_LIMIT && segment_failures[CHECK_IDLE] == 0)
        fail_check(CHECK_IDLE, $sformatf("not idle %0d cycles after the last window finished", IDLE_LIMIT));
      if (idle && now >= first_accept + STATUS_LAG) finish_segment();
    end
  endfunction

  // With 8 stages or less the lane drops every window as it is taken. It requests
  // no tile, and idle and band_loaded stay high, so it holds no strip row.
  function automatic void observe_early_frame();
    if (frame_stage_count > EARLY_STAGES || now < abort_cycle + IDLE_LIMIT) return;
    if (tile_request_valid && segment_failures[CHECK_TILE_ORDER] == 0)
      fail_check(CHECK_TILE_ORDER, $sformatf("tile (scale %0d, row %0d, column %0d) requested with %0d stages",
        tile_request.scale, tile_request.tile_row, tile_request.tile_column, frame_stage_count));
    if (!idle && segment_failures[CHECK_IDLE] == 0)
      fail_check(CHECK_IDLE, $sformatf("idle low with %0d stages, %0d windows taken", frame_stage_count, received));
    if (!band_loaded && segment_failures[CHECK_BAND_LOADED] == 0)
      fail_check(CHECK_BAND_LOADED, $sformatf("band_loaded low with %0d stages, which holds strip rows",
        frame_stage_count));
  endfunction

  function automatic int undetected();
    int count = 0;
    for (int w = 0; w < segment_windows; w++) count += int'(segment_accept[w] && !detected[w]);
    return count;
  endfunction

  function automatic void observe_abort();
    if (!frame_abort) return;
    abort_cycle = now;
    abort_idle_seen = 1'b0;
    abort_hold_seen = 1'b0;
    abort_pending = 1'b0;
    if (segment_active) begin
      aborts++;
      if (tiles_arrived < segment_tiles) aborts_in_load++;
      $display("tb_late_ring: segment %0d %s, frame_abort after %0d of %0d tiles, %0d of %0d windows received",
        segment_index, segment_kind, tiles_arrived, segment_tiles, received, segment_windows);
    end
    segment_active = 1'b0;
    segment_armed = 1'b0;
    segment_done = 1'b1;
  endfunction

  function automatic bit next_tile_ready();
    case (tile_ready_mode)
      0: return 1'b1;
      1: return $urandom_range(99) < 70;
      2: return $urandom_range(99) < 30;
      default: begin
        if (tile_stall_left > 0) begin
          tile_stall_left--;
          return 1'b0;
        end
        if ($urandom_range(99) < 8) tile_stall_left = 1 + $urandom_range(40);
        return 1'b1;
      end
    endcase
  endfunction

  function automatic bit next_detection_ready();
    case (detection_ready_mode)
      0: return 1'b1;
      1: return $urandom_range(99) < 60;
      default: return $urandom_range(99) < 4;
    endcase
  endfunction

  bit stop_run = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      table_turn <= '0;
    end else begin
      // Observe the cycle that ends here
      observe_commit();
      observe_detection();
      observe_entry();
      observe_tile_response();
      observe_tile_request();
      observe_table_request();
      observe_model_write();
      observe_status();
      observe_early_frame();
      observe_abort();
      if (now > progress_cycle + STALL_LIMIT && !stop_run) begin
        fail_check(CHECK_PROGRESS, $sformatf("no progress for %0d cycles", STALL_LIMIT));
        stop_run = 1'b1;
      end

      // Drive the next cycle
      frame_abort <= abort_request;
      abort_request = 1'b0;
      tile_request_ready <= next_tile_ready();
      detection_ready <= next_detection_ready();
      tile_response_valid <= tile_due[(now + 1) % 8].valid;
      tile_response <= tile_due[(now + 1) % 8].data;
      tile_due[(now + 1) % 8].valid = 1'b0;
      table_response_won <= table_due[(now + 1) % 8].valid && table_due[(now + 1) % 8].won;
      table_response <= table_due[(now + 1) % 8].data;
      table_due[(now + 1) % 8] = '{default: '0};
      table_turn <= 2'((int'(table_turn) + 1) % GROUP);
    end
    now++;
  end

  // Stimulus

  int frame_index = 0;
  int response_spread;
  int threshold_slope;
  int threshold_jitter;
  int threshold_base;
  string frame_kind;

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (!(idle && band_loaded) && !stop_run) @(negedge clk);
  endtask

  task automatic write_model(model_write_kind_t kind, int stage, int pair, logic [31:0] data);
    model_write_valid = 1'b1;
    model_write.kind = kind;
    model_write.stage = 8'(stage);
    model_write.pair = 7'(pair);
    model_write.data = data;
    @(negedge clk);
    model_write_valid = 1'b0;
  endtask

  // Draw a cascade whose thresholds rise by a slope, so that a window's margin sets its life
  int drop_cascades = 0;

  task automatic new_cascade();
    int pick = $urandom_range(99);
    // Draw a drop cascade once in 16 frames. A restart after an abort starts a
    // frame without a new cascade, so a drop that fell on it is drawn next.
    if ((frame_index + 1) / 16 > drop_cascades) begin
      drop_cascades++;
      frame_kind = "drop";
      stage_count = 1 + $urandom_range(EARLY_STAGES - 1);
    end else if (pick < 30) begin
      frame_kind = "short";
      stage_count = EARLY_STAGES + 1 + $urandom_range(23);
    end else if (pick < 75) begin
      frame_kind = "long";
      stage_count = 160 + $urandom_range(MAX_STAGES - 160);
    end else begin
      frame_kind = "mixed";
      stage_count = EARLY_STAGES + 1 + $urandom_range(MAX_STAGES - EARLY_STAGES - 1);
    end
    case ($urandom_range(3))
      0: response_spread = 4;
      1: response_spread = 32;
      2: response_spread = 128;
      default: response_spread = 255;
    endcase
    if (frame_kind == "short") threshold_slope = 2 * response_spread + $urandom_range(2 * response_spread);
    else if (frame_kind == "long") threshold_slope = $urandom_range(response_spread / 4);
    else threshold_slope = $urandom_range(response_spread / 2);
    threshold_jitter = $urandom_range(response_spread / 2);
    threshold_base = -10000 - $urandom_range(5000);
    case ($urandom_range(2))
      0: loss_percent = 0;
      1: loss_percent = loss_limit;
      default: loss_percent = (2 * loss_limit > 75) ? 75 : 2 * loss_limit;
    endcase

    for (int s = 0; s < MAX_STAGES; s++) begin
      cascade_param[s].w2 = 1'($urandom_range(1));
      cascade_param[s].h2 = 1'($urandom_range(1));
      cascade_param[s].x = 5'($urandom_range(24 - 3 * (cascade_param[s].w2 ? 2 : 1)));
      cascade_param[s].y = 5'($urandom_range(24 - 3 * (cascade_param[s].h2 ? 2 : 1)));
      cascade_param[s].threshold = score_t'(threshold_base + threshold_slope * (s - EARLY_STAGES)
        + int'($urandom_range(2 * threshold_jitter)) - threshold_jitter);
      for (int p = 0; p < 256; p++)
        cascade_response[s][p] = int'($urandom_range(2 * response_spread)) - response_spread;
    end
  endtask

  task automatic load_model();
    wait_idle();
    for (int s = 0; s < stage_count; s++)
      write_model(MODEL_PARAM, s, 0, 32'(cascade_param[s]));
    for (int s = EARLY_STAGES; s < stage_count; s++)
      for (int i = 0; i < 128; i++)
        write_model(MODEL_RESPONSE_PAIR, s, i, {7'd0, 9'(cascade_response[s][2 * i + 1]),
          7'd0, 9'(cascade_response[s][2 * i])});
    write_model(MODEL_STAGE_COUNT, 0, 0, 32'(stage_count));
  endtask

  task automatic start_frame();
    frame_config.stage_count = 9'(stage_count);
    frame_stage_count = stage_count;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frame_index++;
    $display("tb_late_ring: frame %0d %s, %0d stages, responses within %0d, threshold slope %0d, %0d%% table losses",
      frame_index, frame_kind, stage_count, response_spread, threshold_slope, loss_percent);
  endtask

  // Starting score that leaves a window a long life, a short one or any
  function automatic int start_score(int life);
    int late = stage_count > EARLY_STAGES ? stage_count - EARLY_STAGES : 1;
    int walk = 3 * response_spread * int'($sqrt(real'(late)));
    int margin;
    case (life)
      0: margin = threshold_slope * late + threshold_jitter + response_spread + $urandom_range(walk);
      1: margin = $urandom_range(threshold_slope + response_spread) - response_spread / 2;
      default: margin = $urandom_range(threshold_slope * late + threshold_jitter + walk + 2 * response_spread)
        - response_spread;
    endcase
    return threshold_base + margin;
  endfunction

  // Place windows in one column of the band, in ascending rows: most rows of a dense
  // segment, otherwise one row and now and then a few more
  function automatic void add_column(int offset, inout int count);
    int chosen = $urandom_range(segment_deepest);
    int chance = (segment_kind == "dense") ? 40 : 10;
    for (int row = 0; row <= segment_deepest && count < MAX_WINDOWS; row++)
      if (row == chosen || $urandom_range(99) < chance) begin
        segment_offset[count] = offset;
        segment_row[count] = row;
        count++;
      end
  endfunction

  task automatic make_segment();
    int width;
    int height;
    int first;
    int reach;
    int count;
    int life_mode;
    int offset;
    int spread;
    int chance;
    int life;
    int pick = $urandom_range(99);

    segment_scale = $urandom_range(SCALES - 1);
    width = SCALE_WIDTH[segment_scale];
    height = SCALE_HEIGHT[segment_scale];
    segment_tile_rows = 6 + $urandom_range(2);
    segment_top = TILE_ROWS * $urandom_range((height - WINDOW) / TILE_ROWS);
    segment_tile_row = segment_top / TILE_ROWS;
    segment_deepest = TILE_ROWS * segment_tile_rows - WINDOW;
    if (segment_deepest > height - WINDOW - segment_top) segment_deepest = height - WINDOW - segment_top;

    // Place the windows: dense unaligned runs, sparse over 12 tile columns, random, single
    if (pick < 35) segment_kind = "dense";
    else if (pick < 60) segment_kind = "sparse";
    else if (pick < 90) segment_kind = "random";
    else segment_kind = "single";
    first = (segment_kind == "dense") ? 1 + $urandom_range(6) : $urandom_range(7);
    if (segment_kind == "sparse" && width - WINDOW - BAND_REACH >= 0)
      segment_band = TILE_COLUMNS * $urandom_range((width - WINDOW - BAND_REACH) / TILE_COLUMNS);
    else
      segment_band = TILE_COLUMNS * $urandom_range((width - WINDOW - first) / TILE_COLUMNS);
    reach = width - WINDOW - segment_band;
    if (reach > BAND_REACH) reach = BAND_REACH;

    count = 0;
    if (segment_kind == "dense") begin
      offset = first;
      while (count < MAX_WINDOWS && offset <= reach) begin
        add_column(offset, count);
        offset += ($urandom_range(99) < 80) ? 1 : 2 + $urandom_range(1);
      end
    end else if (segment_kind == "sparse") begin
      spread = 2 + $urandom_range(3);
      add_column(first, count);
      for (int i = 1; i < spread; i++) begin
        offset = first + (reach - first) * i / (spread - 1) - $urandom_range(3);
        if (offset > segment_offset[count - 1]) add_column(offset, count);
      end
    end else if (segment_kind == "random") begin
      chance = 100 * (1 + $urandom_range(MAX_WINDOWS - 1)) / (reach - first + 1);
      for (offset = first; offset <= reach && count < MAX_WINDOWS; offset++)
        if (offset == first || $urandom_range(99) < chance) add_column(offset, count);
    end else begin
      segment_offset[count] = first;
      segment_row[count++] = $urandom_range(segment_deepest);
    end
    segment_windows = count;
    for (int w = 0; w < segment_windows; w++) begin
      segment_first_column[w] = segment_offset[w] / TILE_COLUMNS;
      segment_last_column[w] = (segment_offset[w] + WINDOW - 1) / TILE_COLUMNS;
    end
    segment_columns = segment_last_column[segment_windows - 1] + 1;
    segment_tiles = segment_columns * segment_tile_rows;
    if (segment_kind == "dense") dense_segments++;
    if (segment_kind == "sparse") sparse_segments++;

    // Give the oldest window a long life and the others short ones, or mix them
    life_mode = $urandom_range(4);
    for (int w = 0; w < segment_windows; w++) begin
      case (life_mode)
        0: life = (w == 0) ? 0 : 1;
        1: life = 0;
        2: life = 1;
        3: life = $urandom_range(1);
        default: life = 2;
      endcase
      segment_start[w] = start_score(life);
    end

    // Fill the band from a random scale image. Flat or few-level images are not used,
    // because windows with equal patterns make the attribution of commits ambiguous.
    for (int r = 0; r < BAND_ROWS; r++)
      for (int c = 0; c < BAND_COLUMNS; c++)
        band_image[r][c] = 8'($urandom);

    segment_drop = stage_count <= EARLY_STAGES;
    if (segment_drop) drop_segments++;
    evaluate_windows();
    segment_abort_after = 0;
    if (!segment_drop && segment_tiles > 2 && $urandom_range(99) < 8)
      segment_abort_after = 1 + $urandom_range(segment_tiles - 2);

    tile_ready_mode = $urandom_range(3);
    detection_ready_mode = ($urandom_range(99) < 50) ? 0 : 1 + $urandom_range(1);
    entry_gap_mode = ($urandom_range(99) < 50) ? 0 : 1 + $urandom_range(1);
  endtask

  task automatic arm_segment();
    segment_serial++;
    need_counts = '0;
    for (int w = 0; w < segment_windows; w++) need_counts[w] = 8'(segment_need[w]);
    attributions.delete();
    attributions.push_back('0);
    received = 0;
    last_received = 1'b0;
    requests_made = 0;
    next_column = 0;
    next_row = 0;
    request_flagged = 1'b0;
    tiles_arrived = 0;
    commits = 0;
    detections = 0;
    quiet_since = -1;
    stuck_since = -1;
    loaded_since = -1;
    ring_full_cycles = 0;
    for (int k = 0; k < BAND_TILE_COLUMNS; k++) begin
      column_tiles[k] = 0;
      column_done[k] = -1;
    end
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      detected[w] = 1'b0;
      finish_cycle[w] = -1;
    end
    foreach (segment_failures[kind]) segment_failures[kind] = 0;
    segment_done = 1'b0;
    segment_armed = 1'b1;
  endtask

  // Send the windows as the scheduler does, with gaps when the mode asks for them
  task automatic run_segment(bit at_once);
    if (!at_once) wait_idle();
    arm_segment();
    for (int w = 0; w < segment_windows && !abort_pending && !segment_done && !stop_run; w++) begin
      if (w > 0 && entry_gap_mode == 1) wait_cycles($urandom_range(4));
      if (w > 0 && entry_gap_mode == 2 && $urandom_range(99) < 15) wait_cycles(50 + $urandom_range(550));
      if (abort_pending || segment_done) break;
      entry_window.scale = scale_t'(segment_scale);
      entry_window.x = column_t'(segment_band + segment_offset[w]);
      entry_window.y = row_t'(segment_top + segment_row[w]);
      entry_band_top = row_t'(segment_top);
      entry_band_rows = 4'(segment_tile_rows);
      entry_window.score = score_t'(segment_start[w]);
      entry_last = (w == segment_windows - 1);
      entry_valid = 1'b1;
      entry_taken = 1'b0;
      do @(negedge clk); while (!entry_taken && !abort_pending && !segment_done && !stop_run);
      entry_valid = 1'b0;
      entry_taken = 1'b0;
    end
    while (!segment_done && !stop_run) @(negedge clk);
  endtask

  task automatic report();
    $display("tb_late_ring: %0d segments (%0d dense, %0d sparse, %0d with the stage count 8 or less), %0d windows, %0d cycles",
      segment_index, dense_segments, sparse_segments, drop_segments, total_windows, now);
    $display("tb_late_ring: %0d evaluations committed, %0d detections, %0d tiles, %0d table reads with %0d lost",
      total_commits, total_detections, total_tiles, table_reads, table_losses);
    $display("tb_late_ring: a needed tile column waited for the ring %0d cycles in %0d segments, longest window life %0d cycles",
      ring_full_total, segments_ring_full, longest_window);
    $display("tb_late_ring: %0d aborts, %0d of them during the band load, %0d with a window held back after the abort",
      aborts, aborts_in_load, abort_holds_tested);
    $display("tb_late_ring: idle at most %0d cycles after frame_abort", slowest_abort_idle);
    $display("tb_late_ring: %0d commits with more than one window to take them, at most %0d attributions, %0d capped",
      ambiguous_commits, widest_attributions, capped_attributions);
    // Require a frame with 8 stages or less, in which the lane must drop every window
    if (drop_segments == 0)
      fail_check(CHECK_PROGRESS, "no segment with the stage count 8 or less");
    foreach (failures[kind])
      if (failures[kind] > 0) $display("tb_late_ring: %0d failures of check %s", failures[kind], check_name(kind));
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  bit restart;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("loss=%d", loss_limit));
    void'($urandom(seed));
    $display("tb_late_ring: lane %0d, seed %0d, %0d segments, up to %0d%% table losses", LANE, seed, segments,
      loss_limit);
    foreach (failures[kind]) failures[kind] = 0;
    foreach (tile_due[i]) tile_due[i].valid = 1'b0;
    foreach (table_due[i]) table_due[i] = '{default: '0};
    foreach (table_log[i]) table_log[i].cycle = -1;
    for (int ram = 0; ram < LATE_TABLE_RAMS; ram++)
      for (int a = 0; a < 2048; a++) table_ram[ram][a] = 0;

    // Default geometry, scanning on
    frame_config = '0;
    for (int k = 0; k < SCALES; k++) begin
      frame_config.width[k] = 11'(SCALE_WIDTH[k]);
      frame_config.height[k] = 10'(SCALE_HEIGHT[k]);
    end
    frame_config.gain = 12'd256;
    frame_config.scan_enable = 1'b1;

    wait_cycles(8);
    rst = 1'b0;
    wait_cycles(4);

    while (segment_index < segments && !stop_run) begin
      restart = 1'b0;
      new_cascade();
      load_model();
      start_frame();
      for (int i = 1 + $urandom_range(7); i > 0 && segment_index < segments && !stop_run; i--) begin
        make_segment();
        run_segment(restart);
        segment_index++;

        // After an abort, end the frame, or restart it and offer a window during the hold
        restart = 1'b0;
        if (abort_cycle >= 0 && now - abort_cycle < 8) begin
          if ($urandom_range(1) == 0) break;
          start_frame();
          restart = 1'b1;
        end
      end
    end

    wait_idle();
    wait_cycles(IDLE_LIMIT);
    report();
    if (failed > 0 || stop_run) $fatal(1, "tb_late_ring: failed");
    $finish;
  end

endmodule
