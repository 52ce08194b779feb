// Late lane in lockstep with its previous form
module tb_late_lane_lockstep;
  import kb_pkg::*;

  // last lane, on port B
  localparam int LANE = LATE_LANES - 1;
  localparam int GROUP = (LANE < LATE_PORT_A_LANES) ? LATE_PORT_A_LANES : LATE_LANES - LATE_PORT_A_LANES;
  localparam int WIDTH = 400;
  localparam int HEIGHT = 60;
  // Keep every window of a segment at offsets up to 8, so that it needs at most
  // four tile columns. The ring makes the lane wait for windows to finish only
  // when a segment needs more, and the previous lane never waits.
  localparam int REACH = 8;

  // The previous lane takes one window row a segment, with band top 4 floor(y / 4)
  // and 6 tile rows when y is a multiple of 4, otherwise 7. The present lane must
  // agree with it on every output in every cycle for such segments.

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Test settings
  int seed = 1;
  int cycles = 200000;
  int loss_percent = 25;
  int passed = 0;
  int failed = 0;

  // Shared inputs
  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config = '0;
  logic entry_valid = 1'b0;
  window_t entry_window = '0;
  logic entry_last = 1'b0;
  row_t entry_band_top;
  logic [3:0] entry_band_rows;
  logic entry_error;
  logic tile_request_ready = 1'b0;
  logic tile_response_valid;
  tile_data_t tile_response;
  logic table_response_won = 1'b0;
  logic [8:0] table_response = '0;
  logic [1:0] table_turn = '0;
  logic model_write_valid = 1'b0;
  model_write_t model_write = '0;
  logic detection_ready = 1'b0;

  // Outputs of the rewritten lane (new) and the previous lane (old)
  typedef struct packed {
    logic idle;
    logic band_loaded;
    logic entry_ready;
    logic tile_request_valid;
    tile_request_t tile_request;
    logic table_request_valid;
    logic [4:0] table_request_ram;
    logic [10:0] table_request_address;
    logic detection_valid;
    window_t detection;
    logic evaluation_committed;
  } lane_outputs_t;

  lane_outputs_t new_out;
  lane_outputs_t old_out;

  kb_late_lane #(.LANE(LANE)) lane (
    .clk, .rst, .frame_start, .frame_abort, .frame_config,
    .idle(new_out.idle), .band_loaded(new_out.band_loaded),
    .entry_valid, .entry_ready(new_out.entry_ready), .entry_window, .entry_last,
    .entry_band_top, .entry_band_rows, .entry_error,
    .tile_request_valid(new_out.tile_request_valid), .tile_request_ready,
    .tile_request(new_out.tile_request), .tile_response_valid, .tile_response,
    .table_request_valid(new_out.table_request_valid),
    .table_request_ram(new_out.table_request_ram),
    .table_request_address(new_out.table_request_address),
    .table_response_won, .table_response, .table_turn, .model_write_valid, .model_write,
    .detection_valid(new_out.detection_valid), .detection_ready,
    .detection(new_out.detection), .evaluation_committed(new_out.evaluation_committed)
  );

  kb_late_lane_reference #(.LANE(LANE)) reference (
    .clk, .rst, .frame_start, .frame_abort, .frame_config,
    .idle(old_out.idle), .band_loaded(old_out.band_loaded),
    .entry_valid, .entry_ready(old_out.entry_ready), .entry_window, .entry_last,
    .tile_request_valid(old_out.tile_request_valid), .tile_request_ready,
    .tile_request(old_out.tile_request), .tile_response_valid, .tile_response,
    .table_request_valid(old_out.table_request_valid),
    .table_request_ram(old_out.table_request_ram),
    .table_request_address(old_out.table_request_address),
    .table_response_won, .table_response, .table_turn, .model_write_valid, .model_write,
    .detection_valid(old_out.detection_valid), .detection_ready,
    .detection(old_out.detection), .evaluation_committed(old_out.evaluation_committed)
  );

  // Derive the one-row band from the window row
  assign entry_band_top = {entry_window.y[9:2], 2'b00};
  assign entry_band_rows = (entry_window.y[1:0] == 2'd0) ? 4'd6 : 4'd7;

  // Scale image shared by every scale
  byte unsigned image [HEIGHT][WIDTH];

  function automatic int pixel(int row, int column);
    if (row < 0 || row >= HEIGHT || column < 0 || column >= WIDTH)
      return 0;
    return int'(image[row][column]);
  endfunction

  // Crossbar port, answering the rewritten lane's requests
  logic [TILE_LATENCY-1:0] tile_pipe_valid;
  tile_request_t tile_pipe [TILE_LATENCY];

  always_ff @(posedge clk) begin
    tile_request_ready <= $urandom_range(99) < 70;
    tile_pipe_valid <= {tile_pipe_valid[TILE_LATENCY-2:0],
                        new_out.tile_request_valid && tile_request_ready && !rst};
    tile_pipe[0] <= new_out.tile_request;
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

  // Tables with random data and random losses, and a free-running turn
  always_ff @(posedge clk) begin
    table_turn <= rst ? 2'd0 : (table_turn == 2'(GROUP - 1)) ? 2'd0 : table_turn + 2'd1;
    table_response <= 9'($urandom);
    table_response_won <= $urandom_range(99) >= loss_percent;
    detection_ready <= $urandom_range(99) < 60;
  end

  // Compare every output on every cycle. The table RAM and address are loaded in
  // every cycle and count only with a valid request, as in the tables.
  lane_outputs_t new_seen;
  lane_outputs_t old_seen;
  int compared = 0;
  int mismatches = 0;
  int detections = 0;
  int committed = 0;
  int early_windows = 0;
  int error_cycles = 0;
  int early_mismatches = 0;

  always_comb begin
    new_seen = new_out;
    old_seen = old_out;
    if (!new_out.table_request_valid && !old_out.table_request_valid) begin
      new_seen.table_request_ram = '0;
      new_seen.table_request_address = '0;
      old_seen.table_request_ram = '0;
      old_seen.table_request_address = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      compared <= compared + 1;
      if (new_out.detection_valid && detection_ready)
        detections <= detections + 1;
      if (new_out.evaluation_committed)
        committed <= committed + 1;
      if (entry_valid && new_out.entry_ready && frame_config.stage_count <= 9'(EARLY_STAGES))
        early_windows <= early_windows + 1;
      if (entry_error) begin
        error_cycles <= error_cycles + 1;
        if (error_cycles == 0)
          $display("FAIL: cycle %0d: entry_error set by a one-row segment", compared);
      end
      if (new_seen != old_seen) begin
        mismatches <= mismatches + 1;
        if (frame_config.stage_count <= 9'(EARLY_STAGES))
          early_mismatches <= early_mismatches + 1;
        if (mismatches < 10)
          $display("FAIL: cycle %0d: outputs %h, previous lane %h", compared, new_seen, old_seen);
      end
    end
  end

  // End a run that stops, so that a hung lane still gives a summary
  localparam int SPARE_CYCLES = 100000;

  always_ff @(posedge clk) begin
    if (compared > cycles + SPARE_CYCLES) begin
      $display("FAIL: run not finished %0d cycles after its end, %0d mismatches", SPARE_CYCLES,
               mismatches);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  task automatic write_parameters();
    for (int stage = EARLY_STAGES; stage < MAX_STAGES; stage++) begin
      stage_param_t feature;
      int w2;
      int h2;
      w2 = $urandom_range(1);
      h2 = $urandom_range(1);
      feature.w2 = 1'(w2);
      feature.h2 = 1'(h2);
      feature.x = 5'($urandom_range(24 - 3 * (w2 + 1)));
      feature.y = 5'($urandom_range(24 - 3 * (h2 + 1)));
      feature.threshold = 18'(-150 + $urandom_range(200) - stage);
      @(negedge clk);
      model_write_valid = 1'b1;
      model_write.kind = MODEL_PARAM;
      model_write.stage = 8'(stage);
      model_write.data = 32'(feature);
    end
    @(negedge clk);
    model_write_valid = 1'b0;
  endtask

  task automatic start_frame();
    int choice;
    choice = $urandom_range(9);
    @(negedge clk);
    frame_config.stage_count = (choice == 0) ? 9'd256 : (choice == 1) ? 9'(EARLY_STAGES)
                               : (choice == 2) ? 9'(EARLY_STAGES + 1) : 9'(10 + $urandom_range(40));
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // Send one segment as the scheduler would, sometimes without waiting for the lane
  task automatic send_segment();
    int x;
    int band;
    int y;
    int scale;
    int count;
    x = $urandom_range(WIDTH - 24 - 72);
    band = x & ~7;
    y = $urandom_range(HEIGHT - 24);
    scale = $urandom_range(8);
    count = ($urandom_range(3) == 0) ? 1 : 1 + $urandom_range(31);
    for (int index = 0; index < count && x <= band + REACH && x <= WIDTH - 24; index++) begin
      @(negedge clk);
      while ($urandom_range(99) < 20) @(negedge clk);
      entry_valid = 1'b1;
      entry_window.scale = 4'(scale);
      entry_window.x = 11'(x);
      entry_window.y = 10'(y);
      entry_window.score = 18'($urandom_range(300) - 100);
      x = x + 1 + $urandom_range(3);
      entry_last = index == count - 1 || x > band + REACH || x > WIDTH - 24;
      @(posedge clk);
      while (!new_out.entry_ready) @(posedge clk);
      @(negedge clk);
      entry_valid = 1'b0;
      if ($urandom_range(999) == 0) begin
        frame_abort = 1'b1;
        @(negedge clk);
        frame_abort = 1'b0;
        break;
      end
    end
  endtask

  initial begin
    int segments;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("loss=%d", loss_percent));
    void'($urandom(seed));
    $display("tb_late_lane_lockstep: seed %0d, %0d cycles, %0d%% table losses", seed, cycles,
             loss_percent);

    for (int row = 0; row < HEIGHT; row++)
      for (int column = 0; column < WIDTH; column++)
        image[row][column] = 8'($urandom_range(255));

    // Leave reset, load the stage parameters, then run frames of segments
    repeat (4) @(negedge clk);
    rst = 1'b0;
    write_parameters();
    start_frame();
    segments = 0;
    while (compared < cycles) begin
      if ($urandom_range(3) != 0)
        while (!new_out.idle) @(negedge clk);
      send_segment();
      segments++;
      // start the next frame with the lane idle, as the frame control does
      if (segments % 200 == 0) begin
        $display("tb_late_lane_lockstep: %0d segments, %0d cycles, %0d detections, %0d mismatches",
                 segments, compared, detections, mismatches);
        while (!new_out.idle) @(negedge clk);
        start_frame();
      end
    end

    // Every cycle must match, and the run must have done real work, in frames of
    // 8 stages or less too
    if (mismatches == 0)
      passed++;
    else
      failed++;
    if (detections > 0 && committed > 0)
      passed++;
    else
      failed++;
    if (early_windows > 0)
      passed++;
    else
      failed++;
    if (error_cycles == 0)
      passed++;
    else
      failed++;
    $display("tb_late_lane_lockstep: %0d cycles compared, %0d mismatches, %0d segments, %0d detections, %0d evaluations committed",
             compared, mismatches, segments, detections, committed);
    $display("tb_late_lane_lockstep: %0d windows taken in frames of 8 stages or less, %0d mismatches in those frames",
             early_windows, early_mismatches);
    $display("tb_late_lane_lockstep: entry_error high in %0d cycles", error_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
