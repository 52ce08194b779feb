// Strip-row directed tests
module tb_strip_rows;
  import kb_pkg::*;

  localparam int SCALE = 2;
  localparam int STRIP = 1;
  localparam int MEMBER = SCALE - STRIP;
  localparam int FIRST_PORT = 2;
  localparam int DEPTH = strip_rows(SCALE);
  localparam int READERS = 1 + LATE_LANES;
  localparam int MAX_WIDTH_TB = 256;
  localparam int MAX_HEIGHT_TB = 64;
  localparam int MAX_CYCLES = 400000;
  localparam int ACCEPT_ALL = -100000;
  // The frame controller holds the luma stream for 64 cycles after an abort and
  // pulses frame_start in the cycle after it takes the next START mark
  localparam int RESTART_CYCLES = 66;
  // A group closes early once its strip is this close to an overrun
  localparam int GUARD_ROWS = 3;
  // Survivors at most in the store of scale 2
  localparam int STORE_SURVIVORS = 383;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config = '0;
  logic model_write_valid = 1'b0;
  model_write_t model_write = '0;

  // Producer of scale 2, with scale 1 of the same strip idle
  logic pixel_valid [2];
  pixel_t pixel [2];
  row_t rows_written [2];
  row_t keep_rows [2][2];
  logic overrun;
  logic strip_done;

  initial begin
    pixel_valid = '{1'b0, 1'b0};
    pixel = '{'0, '0};
  end

  // Strip 1 of scales 1 and 2 on crossbar ports 2 and 3, even and odd tile columns
  logic strip_valid [2];
  logic strip_ready [2];
  tile_request_t strip_tile [2];
  logic strip_response_valid [2];
  tile_data_t strip_data [2];
  logic [STRIP_PORTS-1:0] port_valid;
  tile_request_t port_request [STRIP_PORTS];
  tile_data_t port_response [STRIP_PORTS];

  always_comb begin
    for (int p = 0; p < STRIP_PORTS; p++) port_response[p] = '0;
    for (int r = 0; r < 2; r++) begin
      strip_valid[r] = port_valid[FIRST_PORT + r];
      strip_tile[r] = port_request[FIRST_PORT + r];
      port_response[FIRST_PORT + r] = strip_data[r];
    end
  end

  kb_strip_buffer #(.SCALE(STRIP), .MEMBERS(2), .READERS(2)) strip (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .pixel_valid,
    .pixel,
    .rows_written,
    .keep_row (keep_rows),
    .overrun,
    .frame_done (strip_done),
    .request_valid (strip_valid),
    .request_ready (strip_ready),
    .request (strip_tile),
    .response_valid (strip_response_valid),
    .response (strip_data)
  );

  // Crossbar with scanner B and the lanes, without scanner A
  logic scanner_request_valid;
  logic scanner_request_ready;
  tile_request_t scanner_request;
  logic scanner_response_valid;
  tile_data_t scanner_response;
  logic [LATE_LANES-1:0] lane_request_valid;
  logic [LATE_LANES-1:0] lane_request_ready;
  tile_request_t lane_request [LATE_LANES];
  logic [LATE_LANES-1:0] lane_response_valid;
  tile_data_t lane_response [LATE_LANES];
  logic unused_a_ready;
  logic unused_a_valid;
  tile_data_t unused_a_response;

  kb_strip_crossbar crossbar (
    .clk,
    .rst,
    .scanner_a_request_valid (1'b0),
    .scanner_a_request ('0),
    .scanner_a_request_ready (unused_a_ready),
    .scanner_a_response_valid (unused_a_valid),
    .scanner_a_response (unused_a_response),
    .scanner_b_request_valid (scanner_request_valid),
    .scanner_b_request (scanner_request),
    .scanner_b_request_ready (scanner_request_ready),
    .scanner_b_response_valid (scanner_response_valid),
    .scanner_b_response (scanner_response),
    .lane_request_valid,
    .lane_request,
    .lane_request_ready,
    .lane_response_valid,
    .lane_response,
    .strip_request_valid (port_valid),
    .strip_request (port_request),
    .strip_response (port_response)
  );

  // Scanner B
  row_t scanner_rows [SCALES];
  row_t scanner_keep [SCALES];
  logic scanner_done;
  logic [31:0] early_evaluations;
  logic scanner_survivor_valid;
  logic scanner_survivor_ready;
  survivor_t scanner_survivor;
  logic scanner_detection_valid;
  window_t scanner_detection;

  always_comb begin
    for (int k = 0; k < SCALES; k++)
      scanner_rows[k] = (k == SCALE) ? rows_written[MEMBER] : '0;
  end

  kb_scanner #(.FIRST_SCALE(1), .LAST_SCALE(SCALES - 1)) scanner (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .frame_done (scanner_done),
    .early_evaluations,
    .rows_written (scanner_rows),
    .keep_row (scanner_keep),
    .request_valid (scanner_request_valid),
    .request_ready (scanner_request_ready),
    .request (scanner_request),
    .response_valid (scanner_response_valid),
    .response (scanner_response),
    .model_write_valid,
    .model_write,
    .survivor_valid (scanner_survivor_valid),
    .survivor_ready (scanner_survivor_ready),
    .survivor (scanner_survivor),
    .detection_valid (scanner_detection_valid),
    .detection_ready (1'b1),
    .detection (scanner_detection)
  );

  // Survivor gate, which holds one chosen entry at the scanner's output
  logic gate_armed = 1'b0;
  logic gate_release = 1'b0;
  logic gate_row_end = 1'b0;
  int gate_x = 0;
  int gate_y = 0;
  logic gate_holding = 1'b0;
  logic gate_match;
  logic hold;
  int gate_since = -1;

  assign gate_match = gate_armed && !gate_release && scanner_survivor_valid
                      && scanner_survivor.row_end == gate_row_end
                      && int'(scanner_survivor.window.y) == gate_y
                      && (gate_row_end || int'(scanner_survivor.window.x) == gate_x);
  assign hold = (gate_holding || gate_match) && !gate_release;

  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start || gate_release) begin
      gate_holding <= 1'b0;
    end else if (gate_match) begin
      if (!gate_holding)
        gate_since <= cycle;
      gate_holding <= 1'b1;
    end
  end

  // Scheduler
  logic scheduler_done;
  logic [1:0] survivor_valid;
  logic [1:0] survivor_ready;
  survivor_t [1:0] survivor;
  logic [LATE_LANES-1:0] lane_valid;
  logic [LATE_LANES-1:0] lane_ready;
  window_t lane_window;
  logic lane_last;
  row_t lane_band_top;
  logic [3:0] lane_band_rows;
  logic [LATE_LANES-1:0] lane_error;
  logic [LATE_LANES-1:0] lane_idle;
  logic [LATE_LANES-1:0] lane_band_loaded;
  logic [LATE_LANES-1:0] lane_committed;
  row_t [SCALES-1:0] late_keep;
  logic [31:0] late_evaluations;

  assign survivor_valid = {scanner_survivor_valid && !hold, 1'b0};
  assign survivor = {scanner_survivor, survivor_t'(0)};
  assign scanner_survivor_ready = survivor_ready[1] && !hold;

  kb_segment_scheduler scheduler (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .frame_done (scheduler_done),
    .survivor_valid,
    .survivor_ready,
    .survivor,
    .rows_written (scanner_rows),
    .lane_valid,
    .lane_ready,
    .lane_window,
    .lane_last,
    .lane_band_top,
    .lane_band_rows,
    .lane_idle,
    .lane_band_loaded,
    .lane_committed,
    .keep_row (late_keep),
    .late_evaluations
  );

  assign keep_rows[0][MEMBER] = scanner_keep[SCALE];
  assign keep_rows[1][MEMBER] = late_keep[SCALE];
  assign keep_rows[0][1 - MEMBER] = '0;
  assign keep_rows[1][1 - MEMBER] = '0;

  // Lanes and tables
  logic [LATE_LANES-1:0] table_valid;
  logic [LATE_LANES-1:0][4:0] table_ram;
  logic [LATE_LANES-1:0][10:0] table_address;
  logic [LATE_LANES-1:0] table_response_valid;
  logic [LATE_LANES-1:0] table_won;
  logic [LATE_LANES-1:0][8:0] table_data;
  logic [LATE_LANES-1:0][1:0] table_turn;
  logic [LATE_LANES-1:0] detection_valid;
  logic [LATE_LANES-1:0] detection_ready = '1;
  window_t detection [LATE_LANES];

  for (genvar l = 0; l < LATE_LANES; l++) begin : lanes
    kb_late_lane #(.LANE(l)) lane (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .idle (lane_idle[l]),
      .band_loaded (lane_band_loaded[l]),
      .entry_valid (lane_valid[l]),
      .entry_ready (lane_ready[l]),
      .entry_window (lane_window),
      .entry_last (lane_last),
      .entry_band_top (lane_band_top),
      .entry_band_rows (lane_band_rows),
      .entry_error (lane_error[l]),
      .tile_request_valid (lane_request_valid[l]),
      .tile_request_ready (lane_request_ready[l]),
      .tile_request (lane_request[l]),
      .tile_response_valid (lane_response_valid[l]),
      .tile_response (lane_response[l]),
      .table_request_valid (table_valid[l]),
      .table_request_ram (table_ram[l]),
      .table_request_address (table_address[l]),
      .table_response_won (table_won[l]),
      .table_response (table_data[l]),
      .table_turn (table_turn[l]),
      .model_write_valid,
      .model_write,
      .detection_valid (detection_valid[l]),
      .detection_ready (detection_ready[l]),
      .detection (detection[l]),
      .evaluation_committed (lane_committed[l])
    );
  end

  kb_late_tables tables (
    .clk,
    .rst,
    .request_valid (table_valid),
    .request_ram (table_ram),
    .request_address (table_address),
    .response_valid (table_response_valid),
    .response_won (table_won),
    .response (table_data),
    .lane_turn (table_turn),
    .model_write_valid,
    .model_write
  );

  // Settings and counts
  string test_name = "";
  int seed = 1;
  int width = 48;
  int height = 56;
  int stage_count = 16;
  int passed = 0;
  int failed = 0;
  int fail_prints = 0;
  int cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 30)
        $display("FAIL: %s", message);
      fail_prints++;
    end
  endtask

  // Frames, one image each, and the cascade
  byte unsigned image [2][MAX_HEIGHT_TB][MAX_WIDTH_TB];
  int frame = 0;
  int serial = 0;
  bit frame_aborted = 1'b0;
  stage_param_t parameters [256];
  int responses [256][256];

  function automatic int pixel_at(int f, int row, int column);
    if (row < 0 || row >= height || column < 0 || column >= width)
      return 0;
    return int'(image[f][row][column]);
  endfunction

  function automatic int response_of(int f, int stage, int x, int y);
    int cells [3][3];
    int cell_width;
    int cell_height;
    int pattern;
    stage_param_t p;
    p = parameters[stage];
    cell_width = p.w2 ? 2 : 1;
    cell_height = p.h2 ? 2 : 1;
    for (int u = 0; u < 3; u++)
      for (int v = 0; v < 3; v++) begin
        cells[u][v] = 0;
        for (int r = 0; r < cell_height; r++)
          for (int q = 0; q < cell_width; q++)
            cells[u][v] += pixel_at(f, y + int'(p.y) + v * cell_height + r, x + int'(p.x) + u * cell_width + q);
      end
    pattern = 0;
    if (cells[0][0] > cells[1][1]) pattern |= 1;
    if (cells[1][0] > cells[1][1]) pattern |= 2;
    if (cells[2][0] > cells[1][1]) pattern |= 4;
    if (cells[0][1] > cells[1][1]) pattern |= 8;
    if (cells[2][1] > cells[1][1]) pattern |= 16;
    if (cells[0][2] > cells[1][1]) pattern |= 32;
    if (cells[1][2] > cells[1][1]) pattern |= 64;
    if (cells[2][2] > cells[1][1]) pattern |= 128;
    return responses[stage][pattern];
  endfunction

  // Every threshold accepts, so every window survives and is detected
  function automatic int early_score(int f, int x, int y);
    int score;
    score = 0;
    for (int stage = 0; stage < EARLY_STAGES; stage++)
      score += response_of(f, stage, x, y);
    return score;
  endfunction

  function automatic int final_score(int f, int x, int y);
    int score;
    score = early_score(f, x, y);
    for (int stage = EARLY_STAGES; stage < stage_count; stage++)
      score += response_of(f, stage, x, y);
    return score;
  endfunction

  function automatic int window_rows();
    return height - WINDOW + 1;
  endfunction

  function automatic int window_columns();
    return width - WINDOW + 1;
  endfunction

  function automatic int min_keep();
    return (int'(keep_rows[0][MEMBER]) < int'(keep_rows[1][MEMBER])) ? int'(keep_rows[0][MEMBER]) : int'(keep_rows[1][MEMBER]);
  endfunction

  // Tile reads of scanner B (reader 0) and of lane l (reader 1 + l)
  int accepted [READERS];
  int delivered [READERS];
  logic [READERS-1:0] reader_accept;
  logic [READERS-1:0] reader_response;

  assign reader_accept = {lane_request_valid & lane_request_ready, scanner_request_valid && scanner_request_ready};
  assign reader_response = {lane_response_valid, scanner_response_valid};

  always_ff @(posedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      accepted[r] <= accepted[r] + int'(reader_accept[r]);
      delivered[r] <= delivered[r] + int'(reader_response[r]);
    end
  end

  // Reads accepted before this cycle whose data has not reached the reader before it
  function automatic int in_flight(int r);
    return accepted[r] - delivered[r];
  endfunction

  // Segment of every lane, from the scheduler's side of the lane port
  int segment_y [LATE_LANES];
  int segment_high [LATE_LANES];
  int segment_rows [LATE_LANES];
  int segment_band [LATE_LANES];
  int segment_last_x [LATE_LANES];
  bit segment_open [LATE_LANES];
  bit segment_complete [LATE_LANES];
  bit segment_loading [LATE_LANES];
  bit segment_first [LATE_LANES];
  int segment_accepted [LATE_LANES];
  int segment_delivered [LATE_LANES];
  int first_segment_lane = -1;
  int first_segment_y = -1;
  int first_segment_checked = 0;
  int windows_dispatched = 0;

  function automatic int segment_tiles(int l);
    int columns;
    columns = (segment_last_x[l] - segment_band[l] + WINDOW + TILE_COLUMNS - 1) / TILE_COLUMNS;
    return columns * segment_rows[l];
  endfunction

  // A lane states band_loaded only once the data of its last tile read has arrived
  always_ff @(posedge clk) begin
    if (rst || frame_abort || frame_start) begin
      for (int l = 0; l < LATE_LANES; l++) begin
        segment_open[l] <= 1'b0;
        segment_complete[l] <= 1'b0;
        segment_loading[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LATE_LANES; l++) begin
        if (segment_loading[l] && lane_band_loaded[l]) begin
          segment_loading[l] <= 1'b0;
          if (!(segment_complete[l] && segment_delivered[l] >= segment_tiles(l))) begin
            failed++;
            $display("FAIL: lane %0d states band_loaded at cycle %0d for row %0d with %0d of %0d tiles arrived (%0d accepted)",
                     l, cycle, segment_y[l], segment_delivered[l], segment_tiles(l), segment_accepted[l]);
          end
        end
        if (lane_request_valid[l] && lane_request_ready[l])
          segment_accepted[l] <= segment_accepted[l] + 1;
        if (lane_response_valid[l])
          segment_delivered[l] <= segment_delivered[l] + 1;
        if (lane_valid[l] && lane_ready[l]) begin
          if (!segment_open[l]) begin
            segment_open[l] <= 1'b1;
            segment_complete[l] <= 1'b0;
            segment_loading[l] <= 1'b1;
            segment_first[l] <= first_segment_lane < 0;
            segment_y[l] <= int'(lane_window.y);
            segment_high[l] <= int'(lane_window.y);
            segment_rows[l] <= int'(lane_band_rows);
            segment_band[l] <= int'(lane_window.x) & ~7;
            segment_accepted[l] <= 0;
            segment_delivered[l] <= 0;
          end
          segment_last_x[l] <= int'(lane_window.x);
          if (segment_open[l]) begin
            if (int'(lane_window.y) < segment_y[l])
              segment_y[l] <= int'(lane_window.y);
            if (int'(lane_window.y) > segment_high[l])
              segment_high[l] <= int'(lane_window.y);
          end
          if (lane_last) begin
            segment_open[l] <= 1'b0;
            segment_complete[l] <= 1'b1;
          end
        end
      end
    end
  end

  // Fail once for every lane that drops a window of the scheduler's segments
  logic [LATE_LANES-1:0] error_seen = '0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LATE_LANES; l++)
      if (lane_error[l] && !error_seen[l]) begin
        error_seen[l] <= 1'b1;
        failed++;
        $display("FAIL: lane %0d set entry_error at cycle %0d", l, cycle);
      end
  end

  // Compare the band rows that reach the lanes with the rows of this frame
  typedef struct packed {
    logic valid;
    logic [7:0] tile_row;
    logic [7:0] tile_column;
    logic [9:0] y;
    logic [9:0] high;
    logic first;
    logic [15:0] serial;
    logic aborted;
  } tag_t;

  tag_t tile_tags [LATE_LANES][TILE_LATENCY];
  int stale_rows = 0;
  int rows_checked = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LATE_LANES; l++) begin
      tag_t arriving;
      tile_tags[l][0] <= '{valid: lane_request_valid[l] && lane_request_ready[l], tile_row: lane_request[l].tile_row,
                           tile_column: lane_request[l].tile_column, y: 10'(segment_y[l]), high: 10'(segment_high[l]),
                           first: segment_first[l], serial: 16'(serial),
                           aborted: frame_aborted};
      for (int stage = 1; stage < TILE_LATENCY; stage++)
        tile_tags[l][stage] <= tile_tags[l][stage - 1];
      arriving = tile_tags[l][TILE_LATENCY - 1];
      if (arriving.valid != lane_response_valid[l]) begin
        failed++;
        $display("FAIL: lane %0d tile response at cycle %0d not %0d cycles after its request", l, cycle,
                 TILE_LATENCY);
      end
      if (arriving.valid && lane_response_valid[l] && int'(arriving.serial) == serial && !arriving.aborted
          && !frame_aborted && !overrun) begin
        for (int r = 0; r < TILE_ROWS; r++) begin
          int row;
          bit bad;
          row = TILE_ROWS * int'(arriving.tile_row) + r;
          if (row < int'(arriving.y) || row > int'(arriving.high) + WINDOW - 1 || row >= height)
            continue;
          bad = 1'b0;
          for (int c = 0; c < TILE_COLUMNS; c++) begin
            int column;
            column = TILE_COLUMNS * int'(arriving.tile_column) + c;
            if (column < width && int'(lane_response[l][8 * (TILE_COLUMNS * r + c) +: 8]) != pixel_at(frame, row, column))
              bad = 1'b1;
          end
          rows_checked++;
          if (arriving.first)
            first_segment_checked++;
          if (bad) begin
            stale_rows++;
            failed++;
            if (stale_rows <= 10)
              $display("FAIL: lane %0d got row %0d (tile %0d, %0d) for its band of window row %0d at cycle %0d, not the row of this frame",
                       l, row, arriving.tile_row, arriving.tile_column, arriving.y, cycle);
          end
        end
      end
    end
  end

  // First segment of a frame
  always_ff @(posedge clk) begin
    for (int l = 0; l < LATE_LANES; l++)
      windows_dispatched += int'(lane_valid[l] && lane_ready[l]);
    if (frame_start) begin
      first_segment_lane <= -1;
      first_segment_y <= -1;
    end else if (first_segment_lane < 0) begin
      for (int l = 0; l < LATE_LANES; l++)
        if (lane_valid[l] && lane_ready[l] && first_segment_lane < 0) begin
          first_segment_lane <= l;
          first_segment_y <= int'(lane_window.y);
        end
    end
  end

  // Survivors and row ends taken by the scheduler, against the reference
  int expected_row = 0;
  int expected_x = 0;
  int survivors_taken = 0;
  int survivor_errors = 0;
  int row_ends_taken = 0;

  always_ff @(posedge clk) begin
    if (survivor_valid[1] && survivor_ready[1] && !frame_aborted) begin
      survivor_t entry;
      string want;
      string got;
      entry = survivor[1];
      if (expected_x > window_columns() - 1)
        want = $sformatf("row end %0d", expected_row);
      else
        want = $sformatf("x %0d y %0d score %0d", expected_x, expected_row, early_score(frame, expected_x, expected_row));
      if (entry.row_end)
        got = $sformatf("row end %0d", entry.window.y);
      else
        got = $sformatf("x %0d y %0d score %0d", entry.window.x, entry.window.y, $signed(entry.window.score));
      if (int'(entry.window.scale) != SCALE || want != got) begin
        survivor_errors++;
        failed++;
        if (survivor_errors <= 10)
          $display("FAIL: survivor at cycle %0d is %s, expected %s", cycle, got, want);
      end
      if (entry.row_end) begin
        row_ends_taken <= row_ends_taken + 1;
        expected_row <= expected_row + 1;
        expected_x <= 0;
      end else begin
        survivors_taken <= survivors_taken + 1;
        expected_x <= expected_x + 1;
      end
    end
  end

  // Detections of the lanes against the reference
  bit detected [MAX_HEIGHT_TB][MAX_WIDTH_TB];
  int detections = 0;
  int detection_errors = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LATE_LANES; l++) begin
      if (detection_valid[l] && detection_ready[l] && !frame_aborted && !overrun) begin
        int x;
        int y;
        x = int'(detection[l].x);
        y = int'(detection[l].y);
        detections++;
        if (x >= window_columns() || y >= window_rows() || int'(detection[l].scale) != SCALE
            || detected[y][x] || int'($signed(detection[l].score)) != final_score(frame, x, y)) begin
          detection_errors++;
          failed++;
          if (detection_errors <= 10)
            $display("FAIL: lane %0d detection x %0d y %0d score %0d at cycle %0d, reference score %0d, seen %0d",
                     l, x, y, $signed(detection[l].score), cycle, final_score(frame, x, y), detected[y][x]);
        end else begin
          detected[y][x] = 1'b1;
        end
      end
    end
  end

  // Tables and scanner parameters
  task automatic write_model(model_write_kind_t kind, int stage, int pair, int data);
    @(negedge clk);
    model_write_valid = 1'b1;
    model_write.kind = kind;
    model_write.stage = 8'(stage);
    model_write.pair = 7'(pair);
    model_write.data = 32'(data);
    @(negedge clk);
    model_write_valid = 1'b0;
  endtask

  task automatic load_cascade();
    for (int stage = 0; stage < stage_count; stage++) begin
      int w2;
      int h2;
      w2 = $urandom_range(1);
      h2 = $urandom_range(1);
      parameters[stage].w2 = 1'(w2);
      parameters[stage].h2 = 1'(h2);
      parameters[stage].x = 5'($urandom_range(24 - 3 * (w2 + 1)));
      parameters[stage].y = 5'($urandom_range(24 - 3 * (h2 + 1)));
      parameters[stage].threshold = 18'(ACCEPT_ALL);
      for (int pattern = 0; pattern < 256; pattern++)
        responses[stage][pattern] = $urandom_range(80) - 40;
    end
    $display("%s: loading stages 0 to %0d", test_name, stage_count - 1);
    for (int stage = 0; stage < stage_count; stage++) begin
      write_model(MODEL_PARAM, stage, 0, int'(parameters[stage]));
      for (int pair = 0; pair < 128; pair++)
        write_model(MODEL_RESPONSE_PAIR, stage, pair,
                    {7'd0, 9'(responses[stage][2 * pair + 1]), 7'd0, 9'(responses[stage][2 * pair])});
    end
  endtask

  // Frame control, as the frame controller drives it
  int abort_cycle = -1;
  int start_cycle = -1;
  int outstanding_at_start [READERS];

  task automatic start_frame(input int f);
    @(negedge clk);
    frame = f;
    serial++;
    frame_aborted = 1'b0;
    expected_row = 0;
    expected_x = 0;
    for (int y = 0; y < MAX_HEIGHT_TB; y++)
      for (int x = 0; x < MAX_WIDTH_TB; x++)
        detected[y][x] = 1'b0;
    detections = 0;
    rows_checked = 0;
    stale_rows = 0;
    first_segment_checked = 0;
    frame_config = '0;
    frame_config.width[SCALE] = 11'(width);
    frame_config.height[SCALE] = 10'(height);
    frame_config.stage_count = 9'(stage_count);
    frame_config.scan_enable = 1'b1;
    frame_start = 1'b1;
    start_cycle = cycle;
    for (int r = 0; r < READERS; r++)
      outstanding_at_start[r] = in_flight(r);
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic abort_frame();
    frame_abort = 1'b1;
    frame_aborted = 1'b1;
    abort_cycle = cycle;
    @(negedge clk);
    frame_abort = 1'b0;
  endtask

  // Drive one pixel at the current negedge
  task automatic drive_pixel(input int row, input int column);
    pixel_valid[MEMBER] = 1'b1;
    pixel[MEMBER].luma = 8'(pixel_at(frame, row, column));
    pixel[MEMBER].first_column = column == 0;
    pixel[MEMBER].last_column = column == width - 1;
    pixel[MEMBER].first_row = row == 0;
    pixel[MEMBER].last_row = row == height - 1;
  endtask

  task automatic idle_pixel();
    pixel_valid[MEMBER] = 1'b0;
  endtask

  // Write one row, waiting first if the row would overrun and it is paced
  task automatic write_row(input int row, input bit paced);
    int waited;
    waited = 0;
    @(negedge clk);
    while (paced && row >= min_keep() + DEPTH && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    for (int column = 0; column < width; column++) begin
      drive_pixel(row, column);
      @(negedge clk);
    end
    idle_pixel();
  endtask

  task automatic write_rows(input int first, input int last);
    for (int row = first; row <= last; row++)
      write_row(row, 1'b1);
  endtask

  // Wait until the frame's work is done and check it against the reference
  task automatic finish_frame(input string what, input int limit);
    int cycles;
    int missing;
    cycles = 0;
    repeat (8) @(negedge clk);
    while (!(scanner_done && scheduler_done && lane_idle == '1 && strip_done) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < limit, $sformatf("%s: frame complete within %0d cycles (scanner %0b, scheduler %0b, lanes %b, strip %0b)",
                                    what, limit, scanner_done, scheduler_done, lane_idle, strip_done));
    missing = 0;
    for (int y = 0; y < window_rows(); y++)
      for (int x = 0; x < window_columns(); x++)
        missing += !detected[y][x];
    check(!overrun, $sformatf("%s: no overrun", what));
    check(row_ends_taken == window_rows() && expected_row == window_rows(),
          $sformatf("%s: %0d row ends taken, %0d window rows", what, expected_row, window_rows()));
    check(missing == 0, $sformatf("%s: %0d windows not detected", what, missing));
    check(int'(late_evaluations) == window_rows() * window_columns() * (stage_count - EARLY_STAGES),
          $sformatf("%s: late_evaluations %0d, reference %0d", what, late_evaluations,
                    window_rows() * window_columns() * (stage_count - EARLY_STAGES)));
    check(int'(early_evaluations) == window_rows() * window_columns() * EARLY_STAGES,
          $sformatf("%s: early_evaluations %0d, reference %0d", what, early_evaluations,
                    window_rows() * window_columns() * EARLY_STAGES));
    $display("%s: %0d detections, late_evaluations %0d, %0d band rows checked at the lanes, %0d stale", what,
             detections, late_evaluations, rows_checked, stale_rows);
  endtask

  task automatic new_images();
    for (int f = 0; f < 2; f++)
      for (int row = 0; row < MAX_HEIGHT_TB; row++)
        for (int column = 0; column < MAX_WIDTH_TB; column++)
          image[f][row][column] = 8'($urandom_range(255));
  endtask

  // A survivor in the last window column of row y, with the producer starting
  // row y + 32 while the survivor is still inside the scanner
  task automatic last_column();
    int y;
    int started;
    int scanner_keep_then;
    int late_keep_then;
    y = 8;
    width = 48;
    height = 56;
    start_frame(0);
    row_ends_taken = 0;
    gate_row_end = 1'b0;
    gate_x = window_columns() - 1;
    gate_y = y;
    gate_armed = 1'b1;
    write_rows(0, y + DEPTH - 1);

    // Start row y + 32 once the survivor is held at the scanner's output
    begin
      int waited;
      waited = 0;
      while (!gate_holding && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
    end
    check(gate_holding, $sformatf("set-up: survivor x %0d y %0d reached the scanner's output", gate_x, y));

    // Wait for every band to load. The strip guard has closed a segment of row y's
    // other survivors, and its lane would otherwise hold row y in place of the head
    // row. The keep-row sweep lags by up to 10 cycles.
    begin
      int waited;
      waited = 0;
      while (lane_band_loaded != '1 && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
    end
    check(lane_band_loaded == '1, $sformatf("set-up: every lane's band loaded (%b)", lane_band_loaded));
    repeat (16) @(negedge clk);
    started = cycle + 1;
    scanner_keep_then = int'(scanner_keep[SCALE]);
    late_keep_then = int'(late_keep[SCALE]);
    $display("%s: survivor x %0d y %0d held at the scanner's output since cycle %0d", test_name, gate_x, y,
             gate_since);
    $display("%s: row %0d started at cycle %0d, scanner keep_row %0d, late keep_row %0d, %0d rows written",
             test_name, y + DEPTH, started, scanner_keep_then, late_keep_then, rows_written[MEMBER]);
    check(scanner_keep_then > y, $sformatf("set-up: the scanner had released row %0d (keep_row %0d)", y,
                                           scanner_keep_then));
    check(int'(rows_written[MEMBER]) == y + DEPTH, $sformatf("set-up: rows 0 to %0d written before row %0d", y + DEPTH - 1,
                                                        y + DEPTH));
    write_row(y + DEPTH, 1'b0);
    repeat (4) @(negedge clk);
    check(gate_holding, "set-up: the survivor was still held after the row was written");
    gate_release = 1'b1;

    if (overrun) begin
      $display("%s: OVERRUN set by row %0d, the frame is withheld and aborted", test_name, y + DEPTH);
      passed++;
      abort_frame();
      repeat (RESTART_CYCLES) @(negedge clk);
    end else begin
      // Without an overrun the lane that loads row y must get this frame's rows
      $display("%s: no OVERRUN after row %0d, the band of row %0d is checked", test_name, y + DEPTH, y);
      write_rows(y + DEPTH + 1, height - 1);
      finish_frame(test_name, 100000);
      check(stale_rows == 0, $sformatf("no band with a newer row (%0d stale rows)", stale_rows));
    end
    gate_release = 1'b0;
    gate_armed = 1'b0;
  endtask

  // A lane's last band tile accepted in the cycle before the producer starts the
  // row that overwrites the band's first row
  task automatic band_release();
    int y;
    int lane;
    int tiles;
    int last_accept;
    int started;
    int scanner_keep_then;
    int late_keep_then;
    y = 8;
    width = 96;
    height = 56;
    start_frame(0);
    row_ends_taken = 0;

    // Hold row y's end, so that its group closes only on the strip guard. Every
    // window of row y then lies within 72 columns of the band start and goes into
    // one segment, which the ring keeps loading while rows are written.
    gate_row_end = 1'b1;
    gate_y = y;
    gate_armed = 1'b1;
    write_rows(0, y + DEPTH - GUARD_ROWS - 1);
    check(gate_holding, $sformatf("set-up: row end %0d held while rows up to %0d were written", y,
                                  y + DEPTH - GUARD_ROWS - 1));

    // Find the lane that takes row y's segment
    lane = -1;
    begin
      int waited;
      waited = 0;
      while (lane < 0 && waited < 20000) begin
        @(negedge clk);
        waited++;
        for (int l = 0; l < LATE_LANES; l++)
          if (lane_valid[l] && lane_ready[l] && int'(lane_window.y) == y)
            lane = l;
      end
    end
    check(lane >= 0, $sformatf("set-up: a lane took the segment of row %0d", y));
    if (lane < 0) return;

    // Release the row end, so that only the lane holds row y, and write the rest
    gate_release = 1'b1;
    write_rows(y + DEPTH - GUARD_ROWS, y + DEPTH - 1);
    check(segment_accepted[lane] < segment_tiles(lane),
          $sformatf("set-up: lane %0d still loading when row %0d was written (%0d of %0d tiles accepted)", lane,
                    y + DEPTH - 1, segment_accepted[lane], segment_tiles(lane)));
    check(segment_complete[lane] && segment_y[lane] == y && segment_high[lane] == y,
          $sformatf("set-up: lane %0d took every window of row %0d in one segment, and no other row", lane, y));

    // Wait for its last tile to be accepted, then start row y + 32 in the next cycle
    last_accept = -1;
    begin
      int waited;
      waited = 0;
      while (last_accept < 0 && waited < 20000) begin
        @(negedge clk);
        waited++;
        if (segment_complete[lane] && lane_request_valid[lane] && lane_request_ready[lane]
            && segment_accepted[lane] + 1 == segment_tiles(lane))
          last_accept = cycle;
      end
    end
    check(last_accept >= 0, $sformatf("set-up: lane %0d's last band tile was accepted", lane));
    if (last_accept < 0) return;
    tiles = segment_tiles(lane);
    @(negedge clk);
    started = cycle;
    scanner_keep_then = int'(scanner_keep[SCALE]);
    late_keep_then = int'(late_keep[SCALE]);
    drive_pixel(y + DEPTH, 0);
    @(negedge clk);
    for (int column = 1; column < width; column++) begin
      drive_pixel(y + DEPTH, column);
      @(negedge clk);
    end
    idle_pixel();
    repeat (4) @(negedge clk);
    $display("%s: lane %0d loads row %0d in %0d tiles, the last accepted at cycle %0d and due at cycle %0d",
             test_name, lane, y, tiles, last_accept, last_accept + TILE_LATENCY);
    $display("%s: row %0d started at cycle %0d, scanner keep_row %0d, late keep_row %0d", test_name, y + DEPTH,
             started, scanner_keep_then, late_keep_then);
    check(started == last_accept + 1, "set-up: the row started in the cycle after the last tile was accepted");
    check(scanner_keep_then > y, $sformatf("set-up: only the lane held row %0d (scanner keep_row %0d)", y,
                                           scanner_keep_then));
    check(overrun, $sformatf("OVERRUN set by row %0d, started before the tile had arrived", y + DEPTH));
    if (overrun)
      $display("%s: OVERRUN set by row %0d", test_name, y + DEPTH);
    abort_frame();
    repeat (RESTART_CYCLES) @(negedge clk);
    gate_release = 1'b0;
    gate_armed = 1'b0;
  endtask

  // Reads in flight in this cycle for the scanner and at least two lanes
  function automatic bit reads_in_flight();
    int lanes_in_flight;
    lanes_in_flight = 0;
    for (int l = 0; l < LATE_LANES; l++)
      lanes_in_flight += in_flight(1 + l) - int'(lane_response_valid[l]) > 0;
    return in_flight(0) - int'(scanner_response_valid) > 0 && lanes_in_flight >= 2;
  endfunction

  // frame_abort with tile reads in flight for the scanner and two lanes
  task automatic abort_in_flight();
    int scanner_late;
    int lane_late [LATE_LANES];
    bit found;
    // Window columns 73 to 76 form a short segment of their own, whose lane loads
    // while the lane of the segment before it still loads its later tile columns
    width = 100;
    height = 48;
    start_frame(0);
    row_ends_taken = 0;

    // Write rows with short random pauses, so that the scanner waits for rows while
    // lanes load, and abort at the first cycle that has the reads in flight
    found = 1'b0;
    for (int row = 0; row < height && !found; row++) begin
      int pause;
      pause = $urandom_range(40);
      while (!found && (row >= min_keep() + DEPTH || pause > 0)) begin
        @(negedge clk);
        pause -= pause > 0;
        found = reads_in_flight();
      end
      for (int column = 0; column < width && !found; column++) begin
        drive_pixel(row, column);
        @(negedge clk);
        found = reads_in_flight();
      end
      idle_pixel();
    end
    check(found, "set-up: a cycle with reads in flight for the scanner and two lanes");
    if (!found) return;
    $display("%s: frame_abort at cycle %0d, reads in flight: scanner %0d, lanes %0d %0d %0d %0d %0d %0d %0d",
             test_name, cycle, in_flight(0) - int'(scanner_response_valid),
             in_flight(1) - int'(lane_response_valid[0]), in_flight(2) - int'(lane_response_valid[1]),
             in_flight(3) - int'(lane_response_valid[2]), in_flight(4) - int'(lane_response_valid[3]),
             in_flight(5) - int'(lane_response_valid[4]), in_flight(6) - int'(lane_response_valid[5]),
             in_flight(7) - int'(lane_response_valid[6]));
    abort_frame();

    // Let the data arrive, and check that no unit acts on it
    scanner_late = 0;
    for (int l = 0; l < LATE_LANES; l++)
      lane_late[l] = 0;
    for (int wait_cycle = 1; wait_cycle < RESTART_CYCLES - 1; wait_cycle++) begin
      scanner_late += int'(scanner_response_valid);
      for (int l = 0; l < LATE_LANES; l++)
        lane_late[l] += int'(lane_response_valid[l]);
      check(scanner_done && !scanner_survivor_valid && !scanner_request_valid,
            $sformatf("scanner idle %0d cycles after the abort (frame_done %0b, survivor_valid %0b, request_valid %0b)",
                      wait_cycle, scanner_done, scanner_survivor_valid, scanner_request_valid));
      @(negedge clk);
    end
    $display("%s: tiles delivered after the abort: scanner %0d, lanes %0d %0d %0d %0d %0d %0d %0d", test_name,
             scanner_late, lane_late[0], lane_late[1], lane_late[2], lane_late[3], lane_late[4], lane_late[5],
             lane_late[6]);
    check(scanner_late > 0, "set-up: the scanner was delivered a tile after the abort");
    begin
      int lanes_late;
      lanes_late = 0;
      for (int l = 0; l < LATE_LANES; l++)
        lanes_late += lane_late[l] > 0;
      check(lanes_late >= 2, "set-up: two lanes were delivered tiles after the abort");
    end
    check(lane_idle == '1, $sformatf("lanes idle before the next frame_start (%b)", lane_idle));
    check(lane_band_loaded == '1, $sformatf("lanes hold no band before the next frame_start (%b)", lane_band_loaded));

    // The next frame, with a new image
    start_frame(1);
    row_ends_taken = 0;
    $display("%s: frame_start at cycle %0d, %0d cycles after the abort", test_name, start_cycle,
             start_cycle - abort_cycle);
    write_rows(0, height - 1);
    finish_frame("next frame", 200000);
    check(first_segment_lane >= 0 && first_segment_checked > 0,
          $sformatf("the next frame's first segment was checked (lane %0d, %0d rows)", first_segment_lane,
                    first_segment_checked));
    $display("%s: the next frame's first segment, row %0d on lane %0d, loaded %0d rows of the next frame",
             test_name, first_segment_y, first_segment_lane, first_segment_checked);
  endtask

  // An overrun in the last rows of a frame, followed at once by the next frame start
  task automatic abort_restart();
    int held;
    int overrun_row;
    width = 64;
    height = 56;
    start_frame(0);
    row_ends_taken = 0;

    // Hold a row end so that the last row overruns
    held = height - 1 - DEPTH;
    gate_row_end = 1'b1;
    gate_y = held;
    gate_armed = 1'b1;
    write_rows(0, height - 2);
    check(gate_holding, $sformatf("set-up: row end %0d held", held));
    overrun_row = height - 1;
    $display("%s: row %0d started at cycle %0d, late keep_row %0d", test_name, overrun_row, cycle + 1,
             late_keep[SCALE]);
    @(negedge clk);
    for (int column = 0; column < width && !overrun; column++) begin
      drive_pixel(overrun_row, column);
      @(negedge clk);
    end
    idle_pixel();
    begin
      int waited;
      waited = 0;
      while (!overrun && waited < 100) begin
        @(negedge clk);
        waited++;
      end
    end
    check(overrun, $sformatf("set-up: OVERRUN in row %0d, the last row", overrun_row));
    if (!overrun) return;
    $display("%s: OVERRUN at cycle %0d in row %0d of %0d", test_name, cycle, overrun_row, height);

    // Abort at once and start the next frame as early as the frame controller can
    begin
      string counts;
      int busy;
      counts = "";
      busy = 0;
      for (int r = 0; r < READERS; r++)
        counts = {counts, $sformatf(" %0d", in_flight(r))};
      for (int l = 0; l < LATE_LANES; l++)
        busy += !lane_idle[l];
      $display("%s: frame_abort at cycle %0d, %0d lanes busy, tile reads in flight (scanner, lanes 0 to 6):%s",
               test_name, cycle, busy, counts);
      check(busy > 0, "set-up: lanes held work of the frame at the abort");
    end
    abort_frame();
    gate_release = 1'b1;
    repeat (RESTART_CYCLES - 2) @(negedge clk);
    gate_release = 1'b0;
    gate_armed = 1'b0;
    start_frame(1);
    row_ends_taken = 0;
    $display("%s: frame_start at cycle %0d, %0d cycles after the abort", test_name, start_cycle,
             start_cycle - abort_cycle);
    check(start_cycle - abort_cycle == RESTART_CYCLES, "set-up: the next frame started as early as allowed");
    begin
      string counts;
      int total;
      counts = "";
      total = 0;
      for (int r = 0; r < READERS; r++) begin
        total += outstanding_at_start[r];
        counts = {counts, $sformatf(" %0d", outstanding_at_start[r])};
      end
      check(total == 0, $sformatf("no tile read outstanding at frame_start (scanner and lanes:%s)", counts));
      $display("%s: tile reads outstanding at frame_start (scanner, lanes 0 to 6):%s", test_name, counts);
    end
    write_rows(0, height - 1);
    finish_frame("next frame", 200000);
  endtask

  // A full survivor store while the scanner has not finished the head group
  task automatic full_queue();
    int stalled_at;
    int stalled;
    int taken;
    int dispatched;
    int row_ends_then;
    int head_y;
    int head_row_ends;
    int resumed;
    width = 200;
    height = 28;
    start_frame(0);
    row_ends_taken = 0;

    // All five window rows are in group 0, which waits for its last row, so the
    // store of scale 2 fills before any segment can leave
    stalled_at = -1;
    fork
      write_rows(0, height - 1);
    join_none
    begin
      int waited;
      waited = 0;
      while (stalled_at < 0 && waited < 100000) begin
        @(negedge clk);
        waited++;
        if (survivor_valid[1] && !survivor_ready[1] && survivors_taken - windows_dispatched >= STORE_SURVIVORS)
          stalled_at = cycle;
      end
    end
    check(stalled_at >= 0, "set-up: the scheduler refused a survivor with the store full");
    taken = survivors_taken;
    dispatched = windows_dispatched;
    row_ends_then = row_ends_taken;
    $display("%s: store full at cycle %0d, %0d survivors and %0d row ends taken, %0d windows sent to lanes",
             test_name, stalled_at, taken, row_ends_then, dispatched);
    check(dispatched == 0, $sformatf("set-up: no segment left before the store was full (%0d windows)", dispatched));
    check(taken == STORE_SURVIVORS, $sformatf("set-up: the store held %0d survivors, the most that scale 2 holds is %0d",
                                              taken, STORE_SURVIVORS));
    check(row_ends_then < window_rows(), $sformatf("set-up: the last row of group 0 not finished (%0d row ends taken)",
                                                   row_ends_then));

    // The first window to leave shows the group closed on the full store
    head_y = -1;
    head_row_ends = -1;
    resumed = -1;
    stalled = 0;
    begin
      int waited;
      waited = 0;
      while ((head_y < 0 || resumed < 0) && waited < 100000) begin
        @(negedge clk);
        waited++;
        if (head_y < 0)
          for (int l = 0; l < LATE_LANES; l++)
            if (lane_valid[l] && lane_ready[l]) begin
              head_y = int'(lane_window.y);
              head_row_ends = row_ends_taken;
            end
        if (resumed < 0 && survivor_valid[1] && survivor_ready[1])
          resumed = cycle;
        else if (resumed < 0)
          stalled++;
      end
    end
    check(resumed >= 0, "the scheduler took survivors again");
    check(head_y >= 0, "a segment left the full store");
    $display("%s: the first segment starts in row %0d with %0d row ends taken, survivors taken again at cycle %0d (%0d cycles)",
             test_name, head_y, head_row_ends, resumed, stalled);
    check(head_y >= 0 && head_row_ends < window_rows(),
          $sformatf("the segment left before the last row of its group ended (%0d row ends taken)", head_row_ends));
    finish_frame(test_name, 200000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_strip_rows: test %s, seed %0d", test_name, seed);
    new_images();

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    // A long cascade keeps the lanes busy when the frame is cut
    if (test_name == "abort_restart")
      stage_count = 64;
    load_cascade();

    case (test_name)
      "last_column": last_column();
      "band_release": band_release();
      "abort_in_flight": abort_in_flight();
      "abort_restart": abort_restart();
      "full_queue": full_queue();
      default: begin
        failed++;
        $display("FAIL: unknown test '%s'", test_name);
      end
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // End a run that hangs with its summary
  initial begin
    #(10 * MAX_CYCLES);
    failed++;
    $display("FAIL: no end after %0d cycles", MAX_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
