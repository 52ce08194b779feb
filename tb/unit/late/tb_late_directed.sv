// Late-table directed tests
module tb_late_directed;
  import kb_pkg::*;

  localparam int LANES = LATE_LANES;
  localparam int PORT_B_LANES = LATE_LANES - LATE_PORT_A_LANES;
  localparam int PORTS = (PORT_B_LANES > 0) ? 2 : 1;
  localparam int WIDTH = 160;
  localparam int HEIGHT = 48;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_CYCLES = 200000;
  // Cycles from a lost read's response to the earliest request of its replay
  localparam int REPLAY_DELAY = 7;
  localparam int ACCEPT_ALL = -100000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config = '0;
  logic model_write_valid = 1'b0;
  model_write_t model_write = '0;

  // Lane ports
  logic [LANES-1:0] idle;
  logic [LANES-1:0] band_loaded;
  logic [LANES-1:0] entry_valid = '0;
  logic [LANES-1:0] entry_ready;
  window_t entry_window [LANES];
  logic [LANES-1:0] entry_last = '0;
  row_t entry_band_top [LANES];
  logic [3:0] entry_band_rows [LANES];
  logic [LANES-1:0] entry_error;
  logic [LANES-1:0] error_seen = '0;

  // Keep every entry_error seen, because frame_start clears it
  always_ff @(posedge clk)
    error_seen <= error_seen | entry_error;
  logic [LANES-1:0] tile_request_valid;
  logic [LANES-1:0] tile_request_ready;
  tile_request_t tile_request [LANES];
  logic [LANES-1:0] tile_response_valid;
  tile_data_t tile_response [LANES];
  logic [LANES-1:0] lane_table_valid;
  logic [LANES-1:0][4:0] lane_table_ram;
  logic [LANES-1:0][10:0] lane_table_address;
  logic [LANES-1:0] detection_valid;
  logic [LANES-1:0] detection_ready = '1;
  window_t detection [LANES];
  logic [LANES-1:0] evaluation_committed;

  // Tables with every lane on its port
  logic [LANES-1:0] response_valid;
  logic [LANES-1:0] response_won;
  logic [LANES-1:0][8:0] response;
  logic [LANES-1:0][1:0] lane_turn;

  if (LATE_PORT_A_LANES < 2) begin : g_lane_check
    $error("lost_read needs two lanes on port A");
  end

  kb_late_tables tables (
    .clk,
    .rst,
    .request_valid (lane_table_valid),
    .request_ram (lane_table_ram),
    .request_address (lane_table_address),
    .response_valid,
    .response_won,
    .response,
    .lane_turn,
    .model_write_valid,
    .model_write
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    kb_late_lane #(.LANE(l)) lane (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .idle (idle[l]),
      .band_loaded (band_loaded[l]),
      .entry_valid (entry_valid[l]),
      .entry_ready (entry_ready[l]),
      .entry_window (entry_window[l]),
      .entry_last (entry_last[l]),
      .entry_band_top (entry_band_top[l]),
      .entry_band_rows (entry_band_rows[l]),
      .entry_error (entry_error[l]),
      .tile_request_valid (tile_request_valid[l]),
      .tile_request_ready (tile_request_ready[l]),
      .tile_request (tile_request[l]),
      .tile_response_valid (tile_response_valid[l]),
      .tile_response (tile_response[l]),
      .table_request_valid (lane_table_valid[l]),
      .table_request_ram (lane_table_ram[l]),
      .table_request_address (lane_table_address[l]),
      .table_response_won (response_won[l]),
      .table_response (response[l]),
      .table_turn (lane_turn[l]),
      .model_write_valid,
      .model_write,
      .detection_valid (detection_valid[l]),
      .detection_ready (detection_ready[l]),
      .detection (detection[l]),
      .evaluation_committed (evaluation_committed[l])
    );
  end

  // Settings and counts
  string test_name = "";
  int seed = 1;
  int stage_count = 24;
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  byte unsigned image [HEIGHT][WIDTH];
  stage_param_t parameters [256];
  int responses [256][256];

  always_ff @(posedge clk) cycle <= cycle + 1;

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

  // Reference cascade of one window over the late stages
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
      for (int u = 0; u < 3; u++)
        for (int v = 0; v < 3; v++) begin
          cells[u][v] = 0;
          for (int r = 0; r < height; r++)
            for (int q = 0; q < width; q++)
              cells[u][v] += pixel(y + int'(p.y) + v * height + r, x + int'(p.x) + u * width + q);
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

  // Port grouping of the late tables
  function automatic int port_of(input int l);
    return (l < LATE_PORT_A_LANES) ? 0 : 1;
  endfunction

  function automatic int position_of(input int l);
    return (l < LATE_PORT_A_LANES) ? l : l - LATE_PORT_A_LANES;
  endfunction

  function automatic int stage_of(logic [4:0] ram, logic [10:0] address);
    return int'(address[10:8]) * LATE_TABLE_RAMS + int'(ram) + EARLY_STAGES;
  endfunction

  // Crossbar ports with a fixed latency and no refusals, so lanes given the same
  // segment in the same cycle stay in step
  logic [TILE_LATENCY-1:0] tile_pipe_valid [LANES];
  tile_request_t tile_pipe [LANES][TILE_LATENCY];

  assign tile_request_ready = '1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      tile_pipe_valid[l] <= {tile_pipe_valid[l][TILE_LATENCY-2:0], tile_request_valid[l] && !rst};
      tile_pipe[l][0] <= tile_request[l];
      for (int stage = 1; stage < TILE_LATENCY; stage++)
        tile_pipe[l][stage] <= tile_pipe[l][stage - 1];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tile_request_t last;
      last = tile_pipe[l][TILE_LATENCY-1];
      tile_response_valid[l] = tile_pipe_valid[l][TILE_LATENCY-1];
      for (int r = 0; r < TILE_ROWS; r++)
        for (int c = 0; c < TILE_COLUMNS; c++)
          tile_response[l][8 * (8 * r + c) +: 8] =
            8'(pixel(4 * int'(last.tile_row) + r, 8 * int'(last.tile_column) + c));
    end
  end

  // Table reads of every lane with their outcome, logged at the response
  typedef struct packed {
    logic valid;
    logic [31:0] cycle;
    logic [8:0] stage;
    logic on_turn;
  } read_t;

  read_t read_pipe [LANES][LATE_TABLE_LATENCY];
  int read_cycle [LANES][MAX_EVENTS];
  int read_stage [LANES][MAX_EVENTS];
  bit read_won [LANES][MAX_EVENTS];
  bit read_on_turn [LANES][MAX_EVENTS];
  int read_count [LANES];
  int turn_log [PORTS][MAX_CYCLES];

  always_ff @(posedge clk) begin
    if (cycle < MAX_CYCLES) begin
      turn_log[0][cycle] <= int'(lane_turn[0]);
      if (PORTS > 1)
        turn_log[PORTS-1][cycle] <= int'(lane_turn[LANES-1]);
    end
    for (int l = 0; l < LANES; l++) begin
      read_pipe[l][0] <= '{valid: lane_table_valid[l] && !rst, cycle: 32'(cycle),
                           stage: 9'(stage_of(lane_table_ram[l], lane_table_address[l])),
                           on_turn: int'(lane_turn[l]) == position_of(l)};
      for (int stage = 1; stage < LATE_TABLE_LATENCY; stage++)
        read_pipe[l][stage] <= read_pipe[l][stage - 1];
      if (read_pipe[l][LATE_TABLE_LATENCY-1].valid && read_count[l] < MAX_EVENTS) begin
        read_cycle[l][read_count[l]] <= int'(read_pipe[l][LATE_TABLE_LATENCY-1].cycle);
        read_stage[l][read_count[l]] <= int'(read_pipe[l][LATE_TABLE_LATENCY-1].stage);
        read_on_turn[l][read_count[l]] <= read_pipe[l][LATE_TABLE_LATENCY-1].on_turn;
        read_won[l][read_count[l]] <= response_won[l];
        read_count[l] <= read_count[l] + 1;
        if (!response_valid[l]) begin
          failed++;
          $display("FAIL: lane %0d: no table response 3 cycles after its request", l);
        end
      end
    end
  end

  // Committed evaluations and detections
  int commit_cycle [LANES][MAX_EVENTS];
  int commit_count [LANES];
  int detected_x [LANES][64];
  int detected_y [LANES][64];
  int detected_score [LANES][64];
  int detected_count [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (evaluation_committed[l]) begin
        if (commit_count[l] < MAX_EVENTS)
          commit_cycle[l][commit_count[l]] <= cycle;
        commit_count[l] <= commit_count[l] + 1;
      end
      if (detection_valid[l] && detection_ready[l] && !rst) begin
        if (detected_count[l] < 64) begin
          detected_x[l][detected_count[l]] <= int'(detection[l].x);
          detected_y[l][detected_count[l]] <= int'(detection[l].y);
          detected_score[l][detected_count[l]] <= int'($signed(detection[l].score));
        end
        detected_count[l] <= detected_count[l] + 1;
      end
    end
  end

  // Cycle of each lane's latest window
  int entry_cycle [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (entry_valid[l] && entry_ready[l])
        entry_cycle[l] <= cycle;
  end

  task automatic clear_logs();
    for (int l = 0; l < LANES; l++) begin
      read_count[l] = 0;
      commit_count[l] = 0;
      detected_count[l] = 0;
    end
  endtask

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

  // Load parameters and responses of the late stages, every threshold accepting
  task automatic load_cascade();
    for (int stage = EARLY_STAGES; stage < stage_count; stage++) begin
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
  endtask

  task automatic write_cascade();
    $display("%s: loading stages 8 to %0d", test_name, stage_count - 1);
    for (int stage = EARLY_STAGES; stage < stage_count; stage++) begin
      write_model(MODEL_PARAM, stage, 0, int'(parameters[stage]));
      for (int pair = 0; pair < 128; pair++)
        write_model(MODEL_RESPONSE_PAIR, stage, pair,
                    {7'd0, 9'(responses[stage][2 * pair + 1]), 7'd0, 9'(responses[stage][2 * pair])});
    end
  endtask

  task automatic start_frame();
    @(negedge clk);
    frame_config.stage_count = 9'(stage_count);
    frame_config.scan_enable = 1'b1;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // Give each lane in the mask one window in the same cycle
  task automatic send_windows(input logic [LANES-1:0] mask, input int x [LANES], input int y,
                              input int score [LANES], input bit last);
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      entry_window[l].scale = 4'd2;
      entry_window[l].x = 11'(x[l]);
      entry_window[l].y = 10'(y);
      entry_window[l].score = 18'(score[l]);
      entry_band_top[l] = row_t'(4 * (y / 4));
      entry_band_rows[l] = (y % 4 == 0) ? 4'd6 : 4'd7;
    end
    entry_valid = mask;
    entry_last = last ? mask : '0;
    @(posedge clk);
    check((entry_ready & mask) == mask, $sformatf("windows taken by lanes %b in one cycle", mask));
    @(negedge clk);
    entry_valid = '0;
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    repeat (4) @(posedge clk);
    while (idle != '1 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(idle == '1, $sformatf("lanes idle within %0d cycles", limit));
    repeat (4) @(posedge clk);
  endtask

  // Compare a lane's detections and committed count with the reference
  task automatic check_lane(input int l, input int x [$], input int y, input int score [$]);
    int expected_evaluations;
    int expected_detections;
    expected_evaluations = 0;
    expected_detections = 0;
    foreach (x[index]) begin
      bit accepted;
      int final_score;
      int evaluations;
      bit found;
      evaluate(x[index], y, score[index], accepted, final_score, evaluations);
      expected_evaluations += evaluations;
      found = 1'b0;
      for (int d = 0; d < detected_count[l] && d < 64; d++)
        if (detected_x[l][d] == x[index] && detected_y[l][d] == y)
          found = 1'b1;
      if (accepted) begin
        expected_detections++;
        for (int d = 0; d < detected_count[l] && d < 64; d++)
          if (detected_x[l][d] == x[index] && detected_y[l][d] == y)
            check(detected_score[l][d] == final_score,
                  $sformatf("lane %0d window x %0d: score %0d, reference %0d", l, x[index],
                            detected_score[l][d], final_score));
        check(found, $sformatf("lane %0d window x %0d: accepted by the reference, not detected", l, x[index]));
      end else begin
        check(!found, $sformatf("lane %0d window x %0d: rejected by the reference, detected", l, x[index]));
      end
    end
    check(detected_count[l] == expected_detections,
          $sformatf("lane %0d: %0d detections, reference %0d", l, detected_count[l], expected_detections));
    check(commit_count[l] == expected_evaluations,
          $sformatf("lane %0d: %0d committed evaluations, reference %0d", l, commit_count[l],
                    expected_evaluations));
    $display("%s: lane %0d committed %0d evaluations (reference %0d), %0d detections", test_name, l,
             commit_count[l], expected_evaluations, detected_count[l]);
  endtask

  // First cycle at or after a given one where the turn of the lane's port is at the lane
  function automatic int next_turn(input int from, input int l);
    for (int at = from; at < from + 8 && at < MAX_CYCLES; at++)
      if (turn_log[port_of(l)][at] == position_of(l))
        return at;
    return -1;
  endfunction

  // Walk a one-window lane's reads in issue order. A read of the stage due next is
  // current. After a lost current read, the reads of later stages issued before the
  // outcome was known are stale, and the next read of the lost stage is its replay.
  task automatic check_replays(input int l, output int losses);
    int due_stage;
    int lost_index;
    losses = 0;
    due_stage = EARLY_STAGES;
    lost_index = -1;
    for (int index = 0; index < read_count[l]; index++) begin
      if (read_stage[l][index] != due_stage) begin
        check(lost_index >= 0 && read_stage[l][index] > due_stage,
              $sformatf("lane %0d: read of stage %0d at cycle %0d while stage %0d is due", l,
                        read_stage[l][index], read_cycle[l][index], due_stage));
        continue;
      end
      if (lost_index >= 0) begin
        int lost_at;
        int due;
        lost_at = read_cycle[l][lost_index] + LATE_TABLE_LATENCY;
        due = next_turn(lost_at + REPLAY_DELAY, l);
        check(read_won[l][index], $sformatf("lane %0d: replay of stage %0d at cycle %0d lost again", l,
                                            due_stage, read_cycle[l][index]));
        check(read_on_turn[l][index], $sformatf("lane %0d: replay of stage %0d at cycle %0d off its turn", l,
                                                due_stage, read_cycle[l][index]));
        check(read_cycle[l][index] == due,
              $sformatf("lane %0d: replay of stage %0d at cycle %0d, its next turn after the loss is %0d",
                        l, due_stage, read_cycle[l][index], due));
        if (losses <= 3)
          $display("%s: lane %0d lost stage %0d at cycle %0d, replayed at cycle %0d (next turn %0d), won %0d",
                   test_name, l, due_stage, read_cycle[l][lost_index], read_cycle[l][index], due,
                   read_won[l][index]);
        lost_index = -1;
      end
      if (read_won[l][index]) begin
        due_stage++;
      end else begin
        lost_index = index;
        losses++;
      end
    end
    check(lost_index < 0, $sformatf("lane %0d: stage %0d lost and never replayed", l, due_stage));
    check(due_stage == stage_count, $sformatf("lane %0d: stages read and won up to %0d, cascade ends at %0d",
                                              l, due_stage - 1, stage_count - 1));
  endtask

  // Two lanes of port A read the same stage in one cycle, each with its next stage behind it
  task automatic lost_read();
    int x [LANES];
    int score [LANES];
    int collision;
    int loser;
    int winner;
    int stage;
    int lost_index;
    int replay_index;
    int reissue_index;
    stage_count = 24;
    load_cascade();
    write_cascade();
    start_frame();
    clear_logs();
    x = '{default: 0};
    score = '{default: 0};
    x[0] = 16;
    x[1] = 16;
    score[0] = 100;
    score[1] = 100;
    send_windows(LANES'(2'b11), x, 8, score, 1'b1);
    wait_idle(20000);

    // Find the first cycle where both lanes read the same stage
    collision = -1;
    loser = -1;
    lost_index = -1;
    for (int a = 0; a < read_count[0] && collision < 0; a++)
      for (int b = 0; b < read_count[1]; b++)
        if (read_cycle[0][a] == read_cycle[1][b] && read_stage[0][a] == read_stage[1][b]) begin
          collision = read_cycle[0][a];
          stage = read_stage[0][a];
          if (!read_won[0][a] && read_won[1][b]) begin
            loser = 0;
            lost_index = a;
          end else if (read_won[0][a] && !read_won[1][b]) begin
            loser = 1;
            lost_index = b;
          end
          break;
        end
    check(collision >= 0, "set-up: lanes 0 and 1 read the same stage in one cycle");
    check(loser >= 0, "set-up: exactly one of the two colliding reads lost");
    if (collision < 0 || loser < 0) return;
    winner = 1 - loser;
    $display("%s: cycle %0d, lanes 0 and 1 both read stage %0d (table RAM %0d), turn at lane %0d, lane %0d lost",
             test_name, collision, stage, (stage - 8) % LATE_TABLE_RAMS, turn_log[0][collision], loser);

    // Both lanes must have their next stage in the loop behind the collision
    for (int l = 0; l < 2; l++) begin
      bit behind;
      behind = 1'b0;
      for (int index = 0; index < read_count[l]; index++)
        if (read_cycle[l][index] == collision + 1 && read_stage[l][index] == stage + 1)
          behind = 1'b1;
      check(behind, $sformatf("set-up: lane %0d read stage %0d in the cycle after the collision", l, stage + 1));
      if (behind)
        $display("%s: lane %0d read stage %0d at cycle %0d, before the outcome of stage %0d was known",
                 test_name, l, stage + 1, collision + 1, stage);
    end

    // The loser replays the stage, then reads the next stage again
    replay_index = -1;
    reissue_index = -1;
    for (int index = lost_index + 1; index < read_count[loser]; index++) begin
      if (replay_index < 0 && read_stage[loser][index] == stage)
        replay_index = index;
      else if (replay_index >= 0 && reissue_index < 0 && read_stage[loser][index] == stage + 1)
        reissue_index = index;
    end
    check(replay_index >= 0, $sformatf("lane %0d replayed stage %0d", loser, stage));
    check(reissue_index >= 0, $sformatf("lane %0d read stage %0d again after the replay", loser, stage + 1));
    if (replay_index >= 0) begin
      int lost_at;
      int replay_at;
      lost_at = collision + LATE_TABLE_LATENCY;
      replay_at = read_cycle[loser][replay_index];
      check(read_won[loser][replay_index], "the replay won");
      $display("%s: lane %0d replayed stage %0d at cycle %0d, won %0d", test_name, loser, stage, replay_at,
               read_won[loser][replay_index]);
      if (reissue_index >= 0)
        $display("%s: lane %0d read stage %0d again at cycle %0d", test_name, loser, stage + 1,
                 read_cycle[loser][reissue_index]);

      // Nothing of the loser commits between its loss and its replay's response
      for (int index = 0; index < commit_count[loser]; index++)
        check(!(commit_cycle[loser][index] > lost_at && commit_cycle[loser][index] <= replay_at
                + LATE_TABLE_LATENCY),
              $sformatf("lane %0d committed an evaluation at cycle %0d, between its loss at %0d and its replay",
                        loser, commit_cycle[loser][index], lost_at));
    end
    begin
      int losses;
      check_replays(loser, losses);
    end
    check_lane(winner, '{16}, 8, '{100});
    check_lane(loser, '{16}, 8, '{100});
  endtask

  // A window rejected at a stage while its next stages are in the loop
  task automatic rejection();
    int x [LANES];
    int score [LANES];
    int reject_stage;
    int reject_read;
    int entered;
    int rejected_commits;
    int later_reads;
    stage_count = 24;
    reject_stage = 12;
    load_cascade();
    parameters[reject_stage].threshold = '0;
    write_cascade();
    start_frame();
    clear_logs();

    // The first window is rejected at the stage, the second passes it and needs no
    // tile column that the first did not load. The second lies to the right of the
    // first, because a segment's windows come in ascending column order.
    x = '{default: 0};
    score = '{default: 0};
    x[0] = 20;
    score[0] = -50000;
    send_windows(LANES'(1), x, 8, score, 1'b0);

    // Send the second window so that it enters in the cycle of the rejection
    begin
      int cycles;
      cycles = 0;
      do begin
        @(negedge clk);
        cycles++;
      end while (!(lane_table_valid[0] && stage_of(lane_table_ram[0], lane_table_address[0]) == reject_stage)
                 && cycles < 20000);
      repeat (LATE_TABLE_LATENCY - 1) @(negedge clk);
    end
    x[0] = 22;
    score[0] = 50000;
    send_windows(LANES'(1), x, 8, score, 1'b1);
    entered = entry_cycle[0];
    wait_idle(20000);

    // The rejected stage's read and the reads issued behind it
    reject_read = -1;
    for (int index = 0; index < read_count[0] && reject_read < 0; index++)
      if (read_stage[0][index] == reject_stage)
        reject_read = read_cycle[0][index];
    check(reject_read >= 0, $sformatf("set-up: stage %0d was read", reject_stage));
    if (reject_read < 0) return;
    later_reads = 0;
    for (int index = 0; index < read_count[0]; index++)
      if (read_cycle[0][index] > reject_read && read_cycle[0][index] < reject_read + LATE_TABLE_LATENCY + 2
          && read_stage[0][index] > reject_stage) begin
        $display("%s: stage %0d read at cycle %0d, its outcome due at %0d, after the rejection at %0d",
                 test_name, read_stage[0][index], read_cycle[0][index],
                 read_cycle[0][index] + LATE_TABLE_LATENCY, reject_read + LATE_TABLE_LATENCY);
        if (read_stage[0][index] <= reject_stage + 2)
          later_reads++;
      end
    check(later_reads == 2, $sformatf("set-up: stages %0d and %0d were in the loop at the rejection",
                                      reject_stage + 1, reject_stage + 2));
    $display("%s: window x 20 rejected at stage %0d (outcome at cycle %0d), window x 22 entered at cycle %0d",
             test_name, reject_stage, reject_read + LATE_TABLE_LATENCY, entered);
    check(entered == reject_read + LATE_TABLE_LATENCY, "set-up: the second window entered in the rejection cycle");

    // A later stage of the rejected window was still at the tables after the second window entered
    begin
      int answered_after;
      answered_after = 0;
      for (int index = 0; index < read_count[0]; index++)
        if (read_cycle[0][index] > reject_read && read_stage[0][index] > reject_stage
            && read_stage[0][index] < reject_stage + 10 && read_cycle[0][index] + LATE_TABLE_LATENCY > entered
            && read_cycle[0][index] < entered)
          answered_after++;
      check(answered_after >= 2,
            "set-up: later stages of the rejected window were answered after the second window entered");
      $display("%s: %0d later stages of the rejected window answered after the second window entered",
               test_name, answered_after);
    end

    // The rejected window counts exactly its stages up to the rejection
    rejected_commits = 0;
    for (int index = 0; index < commit_count[0]; index++)
      if (commit_cycle[0][index] <= reject_read + LATE_TABLE_LATENCY + 1)
        rejected_commits++;
    check(rejected_commits == reject_stage - EARLY_STAGES + 1,
          $sformatf("%0d evaluations committed up to the rejection, expected %0d", rejected_commits,
                    reject_stage - EARLY_STAGES + 1));
    check_lane(0, '{20, 22}, 8, '{-50000, 50000});
  endtask

  // Every lane starts a segment in the same cycle, all reading the stage 8 RAM.
  // Port A once held four of these lanes and gave three losers a round. With
  // two lanes a port, each port gives one loser, so the lanes of both ports
  // collide at once and every loser must still replay on its own port's turn.
  task automatic segment_starts();
    int x [LANES];
    int score [LANES];
    int losses;
    stage_count = 40;
    load_cascade();
    write_cascade();
    start_frame();
    losses = 0;
    for (int round = 0; round < 4; round++) begin
      int first;
      int readers;
      int lost;
      clear_logs();
      for (int l = 0; l < LANES; l++) begin
        x[l] = 8 + 24 * round + 8 * l;
        score[l] = 20 * l;
      end
      send_windows('1, x, 4 * round + 1, score, 1'b1);
      wait_idle(20000);

      // The first reads of every lane, which lose on each port except at the turn holder
      first = read_count[0] > 0 ? read_cycle[0][0] : -1;
      readers = 0;
      lost = 0;
      for (int l = 0; l < LANES; l++)
        if (read_count[l] > 0 && read_cycle[l][0] == first && read_stage[l][0] == EARLY_STAGES) begin
          readers++;
          lost += !read_won[l][0];
        end
      check(readers == LANES, $sformatf("set-up: round %0d, %0d of %0d lanes read stage 8 at cycle %0d",
                                        round, readers, LANES, first));
      check(lost == LANES - PORTS, $sformatf("set-up: round %0d, %0d of %0d first reads lost, expected %0d",
                                             round, lost, LANES, LANES - PORTS));
      $display("%s: round %0d, cycle %0d, %0d lanes read table RAM 0 (stage 8), port turns %0d and %0d, %0d lost",
               test_name, round, first, readers, first >= 0 ? turn_log[0][first] : -1,
               first >= 0 ? turn_log[PORTS-1][first] : -1, lost);
      for (int l = 0; l < LANES; l++) begin
        int lane_losses;
        check_replays(l, lane_losses);
        losses += lane_losses;
        check_lane(l, '{x[l]}, 4 * round + 1, '{score[l]});
      end
    end
    check(losses >= 4 * (LANES - PORTS), $sformatf("set-up: %0d reads lost in 4 rounds", losses));
    $display("%s: %0d lost reads in 4 rounds", test_name, losses);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_late_directed: test %s, seed %0d", test_name, seed);

    for (int row = 0; row < HEIGHT; row++)
      for (int column = 0; column < WIDTH; column++)
        image[row][column] = 8'($urandom_range(255));
    for (int l = 0; l < LANES; l++) begin
      entry_window[l] = '0;
      entry_band_top[l] = '0;
      entry_band_rows[l] = 4'd6;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    case (test_name)
      "lost_read": lost_read();
      "rejection": rejection();
      "segment_starts": segment_starts();
      default: begin
        failed++;
        $display("FAIL: unknown test '%s'", test_name);
      end
    endcase

    // Check that no window of these one-row segments broke the band rules
    check(error_seen == '0, $sformatf("entry_error set in lanes %b", error_seen));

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
