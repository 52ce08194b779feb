// Late lane unit testbench
module tb_late_lane;
  import kb_pkg::*;

  localparam int LANE = 1;
  localparam int WIDTH = 200;
  localparam int HEIGHT = 64;
  localparam int POSITION = (LANE < LATE_PORT_A_LANES) ? LANE : LANE - LATE_PORT_A_LANES;
  localparam int GROUP = (LANE < LATE_PORT_A_LANES) ? LATE_PORT_A_LANES : LATE_LANES - LATE_PORT_A_LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // DUT ports
  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config;
  logic idle;
  logic band_loaded;
  logic entry_valid = 1'b0;
  logic entry_ready;
  window_t entry_window;
  logic entry_last;
  row_t entry_band_top;
  logic [3:0] entry_band_rows;
  logic entry_error;
  logic tile_request_valid;
  logic tile_request_ready;
  tile_request_t tile_request;
  logic tile_response_valid;
  tile_data_t tile_response;
  logic table_request_valid;
  logic [4:0] table_request_ram;
  logic [10:0] table_request_address;
  logic table_response_won;
  logic [8:0] table_response;
  logic [1:0] table_turn;
  logic model_write_valid = 1'b0;
  model_write_t model_write;
  logic detection_valid;
  logic detection_ready;
  window_t detection;
  logic evaluation_committed;

  kb_late_lane #(.LANE(LANE)) dut (.*);

  // Test settings
  int seed = 1;
  int segments = 40;
  int stage_count = 40;
  int loss_percent = 25;
  int passed = 0;
  int failed = 0;

  // Scale image, one for every scale
  byte unsigned image [HEIGHT][WIDTH];

  // Cascade
  stage_param_t parameters [256];
  int responses [256][256];

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  function automatic int pixel(int row, int column);
    if (row < 0 || row >= HEIGHT || column < 0 || column >= WIDTH)
      return 0;
    return int'(image[row][column]);
  endfunction

  // Reference cascade for one window
  function automatic void evaluate(input int x, input int y, input int start_score,
                                   output bit accepted, output int final_score,
                                   output int evaluations);
    int score;
    score = start_score;
    evaluations = 0;
    accepted = 1'b0;
    for (int stage = EARLY_STAGES; stage < stage_count; stage++) begin
      int cells [3][3];
      int width;
      int height;
      int pattern;
      stage_param_t p;
      p = parameters[stage];
      width = p.w2 ? 2 : 1;
      height = p.h2 ? 2 : 1;
      for (int u = 0; u < 3; u++) begin
        for (int v = 0; v < 3; v++) begin
          cells[u][v] = 0;
          for (int r = 0; r < height; r++)
            for (int q = 0; q < width; q++)
              cells[u][v] += pixel(y + int'(p.y) + v * height + r, x + int'(p.x) + u * width + q);
        end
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
      score += responses[stage][pattern];
      evaluations++;
      if (score < int'(p.threshold)) begin
        final_score = score;
        return;
      end
    end
    accepted = 1'b1;
    final_score = score;
  endfunction

  // Crossbar port model
  logic [TILE_LATENCY-1:0] tile_pipe_valid;
  tile_request_t tile_pipe [TILE_LATENCY];

  always_ff @(posedge clk) begin
    tile_request_ready <= ($urandom_range(99) < 70);
  end

  always_ff @(posedge clk) begin
    tile_pipe_valid <= {tile_pipe_valid[TILE_LATENCY-2:0],
                        tile_request_valid && tile_request_ready && !rst};
    tile_pipe[0] <= tile_request;
    for (int stage = 1; stage < TILE_LATENCY; stage++)
      tile_pipe[stage] <= tile_pipe[stage - 1];
  end

  always_comb begin
    tile_response_valid = tile_pipe_valid[TILE_LATENCY-1];
    for (int r = 0; r < TILE_ROWS; r++)
      for (int c = 0; c < TILE_COLUMNS; c++)
        tile_response[8 * (8 * r + c) +: 8] =
          8'(pixel(4 * int'(tile_pipe[TILE_LATENCY-1].tile_row) + r,
                   8 * int'(tile_pipe[TILE_LATENCY-1].tile_column) + c));
  end

  // Table model with random losses, except on the lane's turn
  int turn_counter = 0;
  logic [LATE_TABLE_LATENCY-1:0] table_valid_pipe;
  logic [LATE_TABLE_LATENCY-1:0] table_won_pipe;
  logic [8:0] table_data_pipe [LATE_TABLE_LATENCY];
  int losses = 0;
  int requests = 0;
  int replays_off_turn = 0;

  assign table_turn = 2'(turn_counter);

  always_ff @(posedge clk) begin
    if (rst)
      turn_counter <= 0;
    else
      turn_counter <= (turn_counter + 1) % GROUP;
  end

  always_ff @(posedge clk) begin
    bit on_turn;
    bit won;
    int stage;
    on_turn = turn_counter == POSITION;
    won = on_turn || ($urandom_range(99) >= loss_percent);
    stage = int'(table_request_address[10:8]) * LATE_TABLE_RAMS + int'(table_request_ram) + 8;
    table_valid_pipe <= {table_valid_pipe[LATE_TABLE_LATENCY-2:0], table_request_valid && !rst};
    table_won_pipe <= {table_won_pipe[LATE_TABLE_LATENCY-2:0], won};
    table_data_pipe[0] <= 9'(responses[stage & 255][table_request_address[7:0]]);
    for (int index = 1; index < LATE_TABLE_LATENCY; index++)
      table_data_pipe[index] <= table_data_pipe[index - 1];
    if (table_request_valid && !rst) begin
      requests++;
      if (!won)
        losses++;
    end
  end

  assign table_response_won = table_won_pipe[LATE_TABLE_LATENCY-1];
  assign table_response = table_data_pipe[LATE_TABLE_LATENCY-1];

  // Replays must be issued to reach the tables on the lane's turn
  always_ff @(posedge clk) begin
    if (!rst && dut.choose && dut.slot_replay[dut.chosen_slot]
        && (turn_counter + dut.REQUEST_DELAY) % GROUP != POSITION)
      replays_off_turn++;
  end

  // Replays must issue in the order of their losses
  int loss_order [$];
  int replays_out_of_order = 0;
  int replays_checked = 0;

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      loss_order.delete();
    end else begin
      if (dut.issue && dut.slot_replay[dut.issue_slot]) begin
        replays_checked++;
        if (loss_order.size() == 0 || loss_order[0] != int'(dut.issue_slot))
          replays_out_of_order++;
        if (loss_order.size() != 0)
          void'(loss_order.pop_front());
      end
      if (dut.lost)
        loss_order.push_back(int'(dut.committing.slot));
    end
  end

  // A replay waits a bounded time to issue
  int replay_since [16];
  int longest_replay_wait = 0;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int slot = 0; slot < 16; slot++) begin
      if (!rst && dut.lost && dut.committing.slot == 4'(slot))
        replay_since[slot] <= cycle;
      if (!rst && dut.issue && dut.issue_slot == 4'(slot) && dut.slot_replay[slot]
          && cycle - replay_since[slot] > longest_replay_wait)
        longest_replay_wait <= cycle - replay_since[slot];
    end
  end

  // Band of the segment being sent, as the first window gives it
  int segment_top = 0;
  int segment_rows = 6;
  int segment_start = 0;

  // Count the tile requests of the segment and those outside its band
  int segment_tiles = 0;
  int stray_tiles = 0;

  always_ff @(posedge clk) begin
    if (!rst && tile_request_valid && tile_request_ready) begin
      segment_tiles++;
      if (int'(tile_request.tile_row) < segment_top / 4
          || int'(tile_request.tile_row) >= segment_top / 4 + segment_rows
          || int'(tile_request.tile_column) < segment_start / 8
          || int'(tile_request.tile_column) >= segment_start / 8 + 12) begin
        stray_tiles++;
        if (stray_tiles <= 4)
          $display("FAIL: tile row %0d column %0d outside the band of top %0d, %0d tile rows, start %0d",
                   tile_request.tile_row, tile_request.tile_column, segment_top, segment_rows,
                   segment_start);
      end
    end
  end

  // Count the tile requests that the ring held back, the cycles they waited, and
  // the tile columns written over an earlier one
  int ring_holds = 0;
  int ring_held_cycles = 0;
  int ring_overwrites = 0;
  int wide_segments = 0;
  logic ring_held_last = 1'b0;

  always_ff @(posedge clk) begin
    bit held;
    held = !rst && dut.active && !dut.draining && dut.request_column < dut.needed_columns
           && !dut.ring_room;
    if (held)
      ring_held_cycles++;
    if (held && !ring_held_last)
      ring_holds++;
    ring_held_last <= held;
    if (!rst && tile_response_valid
        && int'(tile_pipe[TILE_LATENCY-1].tile_row) == segment_top / 4 + segment_rows - 1
        && int'(tile_pipe[TILE_LATENCY-1].tile_column) >= segment_start / 8 + 4)
      ring_overwrites++;
  end

  // Count committed evaluations and the lane's issue share
  int committed = 0;
  int busy_cycles = 0;
  int issued = 0;

  always_ff @(posedge clk) begin
    if (evaluation_committed)
      committed++;
    if (!rst && dut.slot_valid != '0)
      busy_cycles++;
    if (!rst && dut.issue)
      issued++;
  end

  // Fail a run that stops making progress, so a hang ends with a summary
  localparam int STALL_CYCLES = 100000;
  int last_progress = 0;

  always_ff @(posedge clk) begin
    if (rst || evaluation_committed || (entry_valid && entry_ready) || detection_valid == 1'b0
        && dut.slot_valid == '0)
      last_progress <= cycle;
    if (cycle - last_progress > STALL_CYCLES) begin
      failed++;
      $display("FAIL: no progress for %0d cycles at cycle %0d", STALL_CYCLES, cycle);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  // Collect detections
  int detections [string];
  int detection_count = 0;

  always_ff @(posedge clk) begin
    detection_ready <= ($urandom_range(99) < 60);
    if (detection_valid && detection_ready && !rst) begin
      string key;
      key = $sformatf("%0d/%0d/%0d/%0d", detection.scale, detection.x, detection.y,
                      $signed(detection.score));
      if (detections.exists(key))
        detections[key]++;
      else
        detections[key] = 1;
      detection_count++;
    end
  end

  // Expected results
  int expected [string];
  int expected_count = 0;
  int expected_evaluations = 0;
  int total_windows = 0;
  int error_segments = 0;
  int error_windows = 0;

  task automatic write_model(model_write_kind_t kind, int stage, int data);
    @(negedge clk);
    model_write_valid = 1'b1;
    model_write.kind = kind;
    model_write.stage = 8'(stage);
    model_write.pair = '0;
    model_write.data = 32'(data);
    @(negedge clk);
    model_write_valid = 1'b0;
  endtask

  // Segment shapes: windows 0 to 4 columns apart, dense windows in most rows of every
  // column from an unaligned start, windows 8 to 24 columns apart over the whole band,
  // and windows that start with a high score and so run most of the cascade
  typedef enum int {SPREAD, DENSE, WIDE, LONG} shape_t;

  // Windows of the next segment in the order sent, and whether the band rules keep them
  int window_x [$];
  int window_y [$];
  bit window_kept [$];
  int expected_tiles = 0;

  // Place windows in ascending column order, with their rows mixed and ascending
  // within a column
  task automatic place_windows(input int top, input int rows, input int count, input shape_t shape);
    int x;
    int band;
    int deepest;
    int first_row;
    window_x.delete();
    window_y.delete();
    deepest = 4 * rows - 24;
    x = 8 + $urandom_range(WIDTH - 24 - 72 - 8);
    band = x & ~7;
    if (shape == DENSE)
      x = band + 1 + $urandom_range(6);
    while (window_x.size() < count && x <= band + 72 && x <= WIDTH - 24) begin
      first_row = $urandom_range(deepest);
      for (int offset = 0; offset <= deepest && window_x.size() < count; offset++) begin
        if (offset == first_row || (shape == DENSE ? $urandom_range(99) < 60 : $urandom_range(99) < 10)) begin
          window_x.push_back(x);
          window_y.push_back(top + offset);
        end
      end
      case (shape)
        DENSE: x = x + 1;
        WIDE: x = x + 8 + $urandom_range(16);
        default: x = x + $urandom_range(4);
      endcase
    end
  endtask

  // Apply the segment rules of the band load. The first window sets the band start,
  // top and tile rows even when it is dropped.
  function automatic int apply_band_rules(input int top, input int rows);
    int start;
    int last;
    int kept;
    int dropped;
    int offset;
    int column;
    bit band_valid;
    start = window_x[0] & ~7;
    last = start;
    kept = 0;
    dropped = 0;
    band_valid = top % 4 == 0 && rows >= 6 && rows <= 8;
    window_kept.delete();
    foreach (window_x[index]) begin
      offset = window_y[index] - top;
      column = window_x[index] - start;
      if (band_valid && offset >= 0 && offset + 24 <= 4 * rows && column >= 0 && column <= 72
          && window_x[index] >= last) begin
        window_kept.push_back(1'b1);
        last = window_x[index];
        kept++;
      end else begin
        window_kept.push_back(1'b0);
        dropped++;
      end
    end
    expected_tiles = (kept == 0) ? 0 : rows * ((last - start + 24 + 7) / 8);
    return dropped;
  endfunction

  // Send the placed windows. Later windows may carry any band top and row count,
  // which the lane must ignore.
  task automatic send_segment(input int scale, input int top, input int rows, input bit record,
                              input int abort_after = -1, input bit long_life = 1'b0,
                              input bit scramble = 1'b0);
    void'(apply_band_rules(top, rows));
    segment_top = top;
    segment_rows = rows;
    segment_start = window_x[0] & ~7;
    segment_tiles = 0;
    foreach (window_x[index]) begin
      int score;
      bit accepted;
      int final_score;
      int evaluations;
      score = $urandom_range(200) - 40 + (long_life ? 1500 : 0);
      if (record && window_kept[index]) begin
        evaluate(window_x[index], window_y[index], score, accepted, final_score, evaluations);
        expected_evaluations += evaluations;
        if (accepted) begin
          string key;
          key = $sformatf("%0d/%0d/%0d/%0d", scale, window_x[index], window_y[index], final_score);
          if (expected.exists(key))
            expected[key]++;
          else
            expected[key] = 1;
          expected_count++;
        end
      end
      @(negedge clk);
      while ($urandom_range(99) < 30) @(negedge clk);
      entry_valid = 1'b1;
      entry_window.scale = 4'(scale);
      entry_window.x = 11'(window_x[index]);
      entry_window.y = 10'(window_y[index]);
      entry_window.score = 18'(score);
      entry_band_top = row_t'((index > 0 && scramble) ? $urandom_range(1023) : top);
      entry_band_rows = 4'((index > 0 && scramble) ? $urandom_range(15) : rows);
      entry_last = index == window_x.size() - 1;
      @(posedge clk);
      while (!entry_ready) @(posedge clk);
      @(negedge clk);
      entry_valid = 1'b0;
      if (abort_after >= 0 && (index == abort_after || index == window_x.size() - 1)) begin
        repeat ($urandom_range(40)) @(negedge clk);
        frame_abort = 1'b1;
        @(negedge clk);
        frame_abort = 1'b0;
        break;
      end
    end
  endtask

  // Draw a band top and tile row count that fit the image
  task automatic draw_band(output int top, output int rows);
    rows = 6 + $urandom_range(2);
    top = 4 * $urandom_range((HEIGHT - 4 * rows) / 4);
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // Windows that break the segment rules
  typedef enum int {ROW_ABOVE, ROW_BELOW, PAST_REACH, BELOW_LAST, BELOW_START, BAD_TOP, BAD_ROWS} breaker_t;

  function automatic string breaker_name(breaker_t kind);
    case (kind)
      ROW_ABOVE: return "row above the band top";
      ROW_BELOW: return "row offset past the band";
      PAST_REACH: return "column past the reach";
      BELOW_LAST: return "column below the last window taken";
      BELOW_START: return "column below the band start";
      BAD_TOP: return "band top not a multiple of 4";
      default: return "tile rows outside 6 to 8";
    endcase
  endfunction

  // Put one rule breaker into the placed windows and return the band to send
  task automatic add_breaker(input breaker_t kind, inout int top, inout int rows);
    int index;
    int start;
    index = 1 + $urandom_range(window_x.size() - 1);
    start = window_x[0] & ~7;
    case (kind)
      ROW_ABOVE: begin
        window_x.insert(index, window_x[index - 1]);
        window_y.insert(index, top - 1 - $urandom_range(3));
      end
      ROW_BELOW: begin
        window_x.insert(index, window_x[index - 1]);
        window_y.insert(index, top + 4 * rows - 23 + $urandom_range(3));
      end
      PAST_REACH: begin
        window_x.insert(index, start + 73 + $urandom_range(8));
        window_y.insert(index, top);
      end
      BELOW_LAST: begin
        window_x.insert(index, window_x[index - 1] - 1);
        window_y.insert(index, window_y[index - 1]);
      end
      BELOW_START: begin
        // drop the first window by its row, so that the column order still holds
        window_y[0] = top + 4 * rows - 23;
        window_x.insert(1, start - 1 - $urandom_range(7));
        window_y.insert(1, top);
      end
      BAD_TOP: top = top + 1 + $urandom_range(2);
      default: rows = ($urandom_range(1) == 0) ? $urandom_range(5) : 9 + $urandom_range(6);
    endcase
  endtask

  task automatic wait_idle(input int limit, input string what);
    int cycles;
    cycles = 0;
    @(posedge clk);
    while (!(idle && !entry_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, $sformatf("%s: lane idle within %0d cycles", what, limit));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("stages=%d", stage_count));
    void'($value$plusargs("loss=%d", loss_percent));
    void'($urandom(seed));
    $display("tb_late_lane: seed %0d, %0d segments, %0d stages, %0d%% table losses",
             seed, segments, stage_count, loss_percent);

    // Build the image and cascade
    for (int row = 0; row < HEIGHT; row++)
      for (int column = 0; column < WIDTH; column++)
        image[row][column] = 8'($urandom_range(255));
    for (int stage = EARLY_STAGES; stage < 256; stage++) begin
      int w2;
      int h2;
      w2 = $urandom_range(1);
      h2 = $urandom_range(1);
      parameters[stage].w2 = 1'(w2);
      parameters[stage].h2 = 1'(h2);
      parameters[stage].x = 5'($urandom_range(24 - 3 * (w2 + 1)));
      parameters[stage].y = 5'($urandom_range(24 - 3 * (h2 + 1)));
      parameters[stage].threshold = 18'(-200 + $urandom_range(160) - stage);
      for (int pattern = 0; pattern < 256; pattern++)
        responses[stage][pattern] = $urandom_range(80) - 40;
    end

    // Check that nothing is accepted in reset
    frame_config = '0;
    frame_config.stage_count = 9'(stage_count);
    entry_window = '0;
    entry_band_top = '0;
    entry_band_rows = 4'd6;
    entry_last = 1'b1;
    repeat (3) begin
      @(posedge clk);
      check(!(entry_valid && entry_ready), "no window accepted in reset with entry_valid low");
    end

    // Offer a window in reset and release the reset just after an edge that took it,
    // so that anything the window left behind would still be there
    begin
      bit taken;
      int offered;
      taken = 1'b0;
      offered = 0;
      @(negedge clk);
      entry_valid = 1'b1;
      while (!taken && offered < 8) begin
        @(negedge clk);
        taken = entry_ready;
        offered++;
        @(posedge clk);
      end
      #1;
      entry_valid = 1'b0;
      rst = 1'b0;
      if (taken)
        $display("tb_late_lane: window offered in reset for %0d cycles, taken at the last reset edge", offered);
      else
        $display("tb_late_lane: window offered in reset for %0d cycles, never taken", offered);
    end

    // Check that the lane comes out of reset empty
    repeat (8) begin
      @(posedge clk);
      check(idle && band_loaded && !entry_error && !tile_request_valid && !table_request_valid
            && !detection_valid && !evaluation_committed,
            "lane empty after a reset with a window offered");
    end

    $display("tb_late_lane: loading %0d stage parameters", stage_count - EARLY_STAGES);
    for (int stage = EARLY_STAGES; stage < 256; stage++)
      write_model(MODEL_PARAM, stage, int'(parameters[stage]));

    @(negedge clk);
    frame_config.stage_count = 9'(stage_count);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;

    // Segments of every size and shape, with up to nine window rows
    for (int segment = 0; segment < segments; segment++) begin
      int count;
      int top;
      int rows;
      shape_t shape;
      case (segment % 5)
        2: shape = DENSE;
        3: shape = WIDE;
        4: shape = LONG;
        default: shape = SPREAD;
      endcase
      count = (segment % 5 == 0) ? 1 : (shape == DENSE) ? 128 : 1 + $urandom_range(127);
      draw_band(top, rows);
      place_windows(top, rows, count, shape);
      send_segment($urandom_range(8), top, rows, 1'b1, -1, shape == LONG, $urandom_range(99) < 20);
      wait_idle(200000, $sformatf("segment %0d", segment));
      check(segment_tiles == expected_tiles,
            $sformatf("segment %0d: %0d tile requests, expected %0d", segment, segment_tiles,
                      expected_tiles));
      check(!entry_error, $sformatf("segment %0d: entry_error set with no window breaking a rule",
                                    segment));
      if (dut.needed_columns > 4'd4)
        wide_segments++;
      total_windows += window_x.size();
      if (segment % 10 == 9)
        $display("tb_late_lane: %0d segments done, %0d windows, %0d detections, %0d evaluations committed",
                 segment + 1, total_windows, detection_count, committed);
    end

    // Windows that break the segment rules are dropped, set entry_error and are
    // neither evaluated nor loaded, and frame_start clears entry_error
    $display("tb_late_lane: windows that break the segment rules");
    for (int round = 0; round < 2; round++) begin
      for (int kind = ROW_ABOVE; kind <= BAD_ROWS; kind++) begin
        int top;
        int rows;
        int dropped;
        int send_top;
        int send_rows;
        draw_band(top, rows);
        if (top == 0)
          top = 4;
        place_windows(top, rows, 2 + $urandom_range(30), SPREAD);
        send_top = top;
        send_rows = rows;
        add_breaker(breaker_t'(kind), send_top, send_rows);
        dropped = apply_band_rules(send_top, send_rows);
        check(dropped > 0, $sformatf("%s: the reference drops a window", breaker_name(breaker_t'(kind))));
        send_segment($urandom_range(8), send_top, send_rows, 1'b1);
        wait_idle(200000, breaker_name(breaker_t'(kind)));
        check(entry_error, $sformatf("%s: entry_error set (%0d of %0d windows dropped)",
                                     breaker_name(breaker_t'(kind)), dropped, window_x.size()));
        check(segment_tiles == expected_tiles,
              $sformatf("%s: %0d tile requests, expected %0d", breaker_name(breaker_t'(kind)),
                        segment_tiles, expected_tiles));
        start_frame();
        @(negedge clk);
        check(!entry_error, $sformatf("%s: entry_error cleared by frame_start",
                                      breaker_name(breaker_t'(kind))));
        error_segments++;
        error_windows += dropped;
      end
    end
    $display("tb_late_lane: %0d segments with %0d windows that break a rule", error_segments,
             error_windows);

    check(committed == expected_evaluations,
          $sformatf("committed evaluations %0d, expected %0d", committed, expected_evaluations));
    check(detection_count == expected_count,
          $sformatf("detections %0d, expected %0d", detection_count, expected_count));
    foreach (expected[key])
      check(detections.exists(key) && detections[key] == expected[key],
            $sformatf("detection %s", key));
    check(stray_tiles == 0, $sformatf("%0d tile requests outside the segment's band", stray_tiles));
    check(replays_off_turn == 0, $sformatf("%0d replays issued off turn", replays_off_turn));
    check(replays_out_of_order == 0,
          $sformatf("%0d of %0d replays out of loss order", replays_out_of_order, replays_checked));
    $display("tb_late_lane: %0d replays, %0d out of loss order", replays_checked, replays_out_of_order);
    check(longest_replay_wait <= 17 * GROUP,
          $sformatf("longest wait for a replay %0d cycles, bound %0d", longest_replay_wait, 17 * GROUP));
    $display("tb_late_lane: longest wait from a loss to its replay %0d cycles", longest_replay_wait);
    $display("tb_late_lane: %0d table requests, %0d lost", requests, losses);
    $display("tb_late_lane: issued in %0d of %0d cycles with windows in the slots, %0d committed",
             issued, busy_cycles, committed);
    $display("tb_late_lane: %0d of %0d segments need more than four tile columns", wide_segments,
             segments);
    $display("tb_late_lane: the ring held %0d tile requests for %0d cycles", ring_holds,
             ring_held_cycles);
    $display("tb_late_lane: %0d tile columns overwrote an earlier one in the ring", ring_overwrites);

    // Abort in mid-segment, then run a clean segment
    $display("tb_late_lane: abort in mid-segment");
    place_windows(4, 7, 32, SPREAD);
    send_segment(3, 4, 7, 1'b0, 5 + $urandom_range(20));
    begin
      int cycles;
      cycles = 0;
      while (!idle && cycles < 64) begin
        @(posedge clk);
        cycles++;
      end
      check(idle, "lane idle within 64 cycles of frame_abort");
    end
    committed = 0;
    expected_evaluations = 0;
    detections.delete();
    expected.delete();
    detection_count = 0;
    expected_count = 0;
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    place_windows(8, 8, 32, SPREAD);
    send_segment(2, 8, 8, 1'b1);
    wait_idle(200000, "segment after abort");
    check(committed == expected_evaluations,
          $sformatf("after abort: committed %0d, expected %0d", committed, expected_evaluations));
    check(detection_count == expected_count,
          $sformatf("after abort: detections %0d, expected %0d", detection_count, expected_count));
    foreach (expected[key])
      check(detections.exists(key), $sformatf("after abort: detection %s", key));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
