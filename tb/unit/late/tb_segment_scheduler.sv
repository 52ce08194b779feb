// Segment scheduler unit testbench
module tb_segment_scheduler;
  import kb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic frame_start = 1'b0;
  logic frame_abort = 1'b0;
  frame_config_t frame_config;
  logic frame_done;
  logic [1:0] survivor_valid;
  logic [1:0] survivor_ready;
  survivor_t [1:0] survivor;
  logic [LATE_LANES-1:0] lane_valid;
  logic [LATE_LANES-1:0] lane_ready;
  window_t lane_window;
  logic lane_last;
  logic [LATE_LANES-1:0] lane_idle;
  logic [LATE_LANES-1:0] lane_band_loaded;
  logic [LATE_LANES-1:0] lane_committed;
  row_t [SCALES-1:0] keep_row;
  logic [31:0] late_evaluations;

  kb_segment_scheduler dut (.*);

  int seed = 1;
  int density = 30;
  int passed = 0;
  int failed = 0;
  int fail_prints = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 20)
        $display("FAIL: %s", message);
      fail_prints++;
    end
  endtask

  // Frame geometry, widths in window columns and heights in window rows
  int columns [SCALES];
  int rows [SCALES];

  // Survivor lists per scale, in scanner order, with row ends
  typedef struct {
    bit row_end;
    int x;
    int y;
    int score;
  } item_t;

  // Fixed arrays, because Verilator 5.046 mishandles arrays of queues
  localparam int MAX_ITEMS = 8192;
  item_t items [SCALES][MAX_ITEMS];
  int item_count [SCALES];

  // Reference segments, as strings in order per scale
  string reference_all [$];
  string observed_all [$];

  function automatic void build_reference();
    reference_all = {};
    for (int scale = 0; scale < SCALES; scale++) begin
      int band;
      int count;
      int y;
      string text;
      string list [$];
      list = {};
      count = 0;
      text = "";
      band = 0;
      y = 0;
      for (int index = 0; index < item_count[scale]; index++) begin
        item_t item;
        item = items[scale][index];
        if (item.row_end) begin
          if (count != 0)
            list.push_back(text);
          count = 0;
          text = "";
        end else begin
          if (count != 0 && (item.y != y || item.x > band + 72 || count == 32)) begin
            list.push_back(text);
            count = 0;
            text = "";
          end
          if (count == 0) begin
            band = item.x & ~7;
            y = item.y;
            text = $sformatf("s%0d y%0d:", scale, item.y);
          end
          text = {text, $sformatf(" %0d/%0d", item.x, item.score)};
          count++;
        end
      end
      foreach (list[index])
        reference_all.push_back(list[index]);
    end
  endfunction

  // Scanner A sends scale 0 in order, scanner B mixes scales 1 to 8 entry by entry
  int cursor [SCALES];
  bit sending = 0;

  always_ff @(posedge clk) begin
    if (rst || !sending) begin
      survivor_valid <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (!survivor_valid[port] || survivor_ready[port]) begin
          int scale;
          int candidates [$];
          candidates = {};
          // advance past the entry just taken
          if (survivor_valid[port] && survivor_ready[port]) begin
            scale = (port == 0) ? 0 : int'(survivor[port].window.scale);
            cursor[scale]++;
          end
          survivor_valid[port] <= 1'b0;
          if (port == 0) begin
            if (cursor[0] < item_count[0])
              candidates.push_back(0);
          end else begin
            for (int other = 1; other < SCALES; other++)
              if (cursor[other] < item_count[other])
                candidates.push_back(other);
          end
          if (candidates.size() != 0 && $urandom_range(99) < 80) begin
            item_t item;
            scale = candidates[$urandom_range(candidates.size() - 1)];
            // keep the current scale while it is mid-entry
            item = items[scale][cursor[scale]];
            survivor_valid[port] <= 1'b1;
            survivor[port].row_end <= item.row_end;
            survivor[port].window.scale <= 4'(scale);
            survivor[port].window.x <= 11'(item.x);
            survivor[port].window.y <= 10'(item.y);
            survivor[port].window.score <= 18'(item.score);
          end
        end
      end
    end
  end

  // Late lane models
  typedef struct {
    bit busy;
    bit last_seen;
    int load_delay;
    int finish_delay;
    int scale;
    int y;
    string text;
  } lane_t;

  lane_t lanes [LATE_LANES];
  int scale_windows [SCALES];
  int committed_pulses = 0;
  int segments_received = 0;
  int windows_received = 0;

  // Segments whose bands are not loaded yet, for the keep-row check
  always_comb begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      lane_idle[lane] = !lanes[lane].busy;
      lane_band_loaded[lane] = !lanes[lane].busy
                               || (lanes[lane].last_seen && lanes[lane].load_delay == 0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      lane_ready[lane] <= !rst && ($urandom_range(99) < 85);
      lane_committed[lane] <= lanes[lane].busy && ($urandom_range(99) < 40);
      if (lane_committed[lane])
        committed_pulses++;
      if (lane_valid[lane] && lane_ready[lane]) begin
        if (!lanes[lane].busy) begin
          lanes[lane].busy = 1'b1;
          lanes[lane].last_seen = 1'b0;
          lanes[lane].scale = int'(lane_window.scale);
          lanes[lane].y = int'(lane_window.y);
          lanes[lane].text = $sformatf("s%0d y%0d:", lane_window.scale, lane_window.y);
          lanes[lane].load_delay = $urandom_range(80);
          lanes[lane].finish_delay = $urandom_range(300);
        end
        check(int'(lane_window.scale) == lanes[lane].scale && int'(lane_window.y) == lanes[lane].y,
              $sformatf("lane %0d window keeps its segment's scale and row", lane));
        lanes[lane].text = {lanes[lane].text, $sformatf(" %0d/%0d", lane_window.x,
                                                        $signed(lane_window.score))};
        windows_received++;
        scale_windows[lanes[lane].scale]++;
        if (lane_last) begin
          lanes[lane].last_seen = 1'b1;
          observed_all.push_back(lanes[lane].text);
          segments_received++;
        end
      end else if (lanes[lane].busy && lanes[lane].last_seen) begin
        if (lanes[lane].load_delay != 0)
          lanes[lane].load_delay--;
        else if (lanes[lane].finish_delay != 0)
          lanes[lane].finish_delay--;
        else
          lanes[lane].busy = 1'b0;
      end
      if (rst || frame_abort)
        lanes[lane].busy = 1'b0;
    end
  end

  // Keep row never passes a row that a pending segment still needs
  int pending_y [SCALES];
  bit checking = 0;

  always_ff @(posedge clk) begin
    if (checking) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        int lowest;
        lowest = 1 << 20;
        // rows the scanners have not finished, or whose survivors are still queued
        for (int index = cursor[scale]; index < item_count[scale]; index++) begin
          if (items[scale][index].y < lowest)
            lowest = items[scale][index].y;
          break;
        end
        // survivors taken by the scheduler but not yet sent to a lane
        begin
          int seen;
          seen = 0;
          for (int index = 0; index < item_count[scale]; index++) begin
            if (!items[scale][index].row_end) begin
              if (seen == scale_windows[scale]) begin
                if (index < cursor[scale] && items[scale][index].y < lowest)
                  lowest = items[scale][index].y;
                break;
              end
              seen++;
            end
          end
        end
        for (int lane = 0; lane < LATE_LANES; lane++)
          if (lanes[lane].busy && lanes[lane].scale == scale
              && !(lanes[lane].last_seen && lanes[lane].load_delay == 0)
              && lanes[lane].y < lowest)
            lowest = lanes[lane].y;
        pending_y[scale] <= lowest;
        check(int'(keep_row[scale]) <= pending_y[scale] || pending_y[scale] == (1 << 20),
              $sformatf("scale %0d keep row %0d above pending row %0d",
                        scale, keep_row[scale], pending_y[scale]));
      end
    end
  end

  task automatic make_frame();
    for (int scale = 0; scale < SCALES; scale++) begin
      cursor[scale] = 0;
      item_count[scale] = 0;
      scale_windows[scale] = 0;
      for (int y = 0; y < rows[scale]; y++) begin
        for (int x = 0; x < columns[scale]; x++) begin
          if ($urandom_range(99) < density) begin
            item_t item;
            item.row_end = 1'b0;
            item.x = x;
            item.y = y;
            item.score = $urandom_range(4000) - 2000;
            items[scale][item_count[scale]] = item;
            item_count[scale]++;
          end
        end
        begin
          item_t item;
          item.row_end = 1'b1;
          item.x = 0;
          item.y = y;
          item.score = 0;
          items[scale][item_count[scale]] = item;
          item_count[scale]++;
        end
      end
    end
    observed_all = {};
    build_reference();
  endtask

  task automatic start_frame();
    frame_config = '0;
    frame_config.scan_enable = 1'b1;
    frame_config.stage_count = 9'd40;
    for (int scale = 0; scale < SCALES; scale++) begin
      frame_config.height[scale] = 10'((rows[scale] == 0) ? 20 : rows[scale] + 23);
      frame_config.width[scale] = 11'(columns[scale] + 23);
    end
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic run_frame(input string name);
    int cycles;
    int late_start;
    int committed_before;
    checking = 0;
    make_frame();
    committed_before = committed_pulses;
    start_frame();
    sending = 1;
    checking = 1;
    cycles = 0;
    @(posedge clk);
    @(posedge clk);
    check(!frame_done, $sformatf("%s: frame_done low while the frame is in progress", name));
    while (!frame_done && cycles < 400000) begin
      @(posedge clk);
      cycles++;
      if (cycles % 20000 == 0)
        $display("tb_segment_scheduler: %s, %0d cycles, %0d segments", name, cycles,
                 segments_received);
    end
    sending = 0;
    check(frame_done, $sformatf("%s: frame_done within 400000 cycles", name));
    for (int scale = 0; scale < SCALES; scale++) begin
      string observed [$];
      string reference [$];
      string prefix;
      observed = {};
      reference = {};
      prefix = $sformatf("s%0d ", scale);
      foreach (observed_all[index])
        if (observed_all[index].substr(0, prefix.len() - 1) == prefix)
          observed.push_back(observed_all[index]);
      foreach (reference_all[index])
        if (reference_all[index].substr(0, prefix.len() - 1) == prefix)
          reference.push_back(reference_all[index]);
      check(observed.size() == reference.size(),
            $sformatf("%s: scale %0d has %0d segments, expected %0d", name, scale,
                      observed.size(), reference.size()));
      foreach (reference[index])
        check(index < observed.size() && observed[index] == reference[index],
              $sformatf("%s: scale %0d segment %0d is '%s', expected '%s'", name, scale, index,
                        (index < observed.size()) ? observed[index] : "none",
                        reference[index]));
      check(int'(keep_row[scale]) == rows[scale],
            $sformatf("%s: scale %0d keep row %0d at frame end, expected %0d", name, scale,
                      keep_row[scale], rows[scale]));
    end
    repeat (2) @(posedge clk);
    check(late_evaluations == 32'(committed_pulses - committed_before),
          $sformatf("%s: late evaluations %0d, expected %0d", name, late_evaluations,
                    committed_pulses - committed_before));
    $display("tb_segment_scheduler: %s done in %0d cycles, %0d segments, %0d windows", name,
             cycles, segments_received, windows_received);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("density=%d", density));
    void'($urandom(seed));
    $display("tb_segment_scheduler: seed %0d, survivor density %0d%%", seed, density);

    survivor = '0;
    frame_config = '0;
    columns = '{300, 200, 150, 100, 70, 50, 30, 20, 0};
    rows = '{14, 10, 8, 6, 5, 4, 3, 2, 0};
    foreach (lanes[lane])
      lanes[lane].busy = 1'b0;

    // Nothing is accepted in reset
    repeat (3) begin
      @(posedge clk);
      check(survivor_ready == '0 && lane_valid == '0, "no transfer in reset");
    end
    @(negedge clk);
    rst = 1'b0;

    run_frame("frame 1");
    density = 90;
    run_frame("dense frame");
    density = 3;
    run_frame("sparse frame");

    // Abort a frame in progress
    density = 40;
    checking = 0;
    make_frame();
    start_frame();
    sending = 1;
    checking = 0;
    repeat (400) @(posedge clk);
    @(negedge clk);
    frame_abort = 1'b1;
    @(negedge clk);
    frame_abort = 1'b0;
    sending = 0;
    begin
      int cycles;
      cycles = 0;
      while (!frame_done && cycles < 64) begin
        @(posedge clk);
        cycles++;
      end
      check(frame_done, "frame_done within 64 cycles of frame_abort");
    end
    density = 30;
    run_frame("frame after abort");

    // A frame that is not scanned releases every strip row
    $display("tb_segment_scheduler: frame with scan_enable low");
    @(negedge clk);
    frame_config.scan_enable = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (3) @(posedge clk);
    check(frame_done, "frame_done high in a frame that is not scanned");
    for (int scale = 0; scale < SCALES; scale++)
      check(keep_row[scale] == '1, $sformatf("scale %0d keep row all ones when not scanning", scale));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
