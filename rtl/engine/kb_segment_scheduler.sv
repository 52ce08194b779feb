// Segment scheduler
module kb_segment_scheduler
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // frame control
  input  logic frame_start,
  input  logic frame_abort,
  // The scheduler takes only heights and the scan enable from the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic frame_done,

  // survivors, scanner A on input 0 and scanner B on input 1
  input  logic [1:0] survivor_valid,
  output logic [1:0] survivor_ready,
  input  survivor_t [1:0] survivor,

  // late lanes
  output logic [LATE_LANES-1:0] lane_valid,
  input  logic [LATE_LANES-1:0] lane_ready,
  output window_t lane_window,
  output logic lane_last,
  input  logic [LATE_LANES-1:0] lane_idle,
  input  logic [LATE_LANES-1:0] lane_band_loaded,
  input  logic [LATE_LANES-1:0] lane_committed,

  // strip rows still needed by the late side
  output row_t [SCALES-1:0] keep_row,

  output logic [31:0] late_evaluations
);

  localparam int SEGMENT_WINDOWS = 32;
  localparam int BAND_REACH = 72;
  localparam int SCALE0_DEPTH = 512;
  localparam int SMALL_DEPTH = 64;
  localparam int DESCRIPTOR_DEPTH = 16;

  typedef struct packed {
    column_t x;
    score_t score;
  } entry_t;

  typedef struct packed {
    row_t y;
    logic [5:0] count;
  } descriptor_t;

  // Open segment of a scale, with its column limit in units of 8 columns
  typedef struct packed {
    row_t y;
    logic [7:0] limit;
    logic [5:0] count;
  } segment_t;

  localparam logic [2:0] LIMIT_LOW = 3'(BAND_REACH % 8);

  // Frame state
  logic scanning;
  logic started;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      started <= 1'b0;
    end else if (frame_start) begin
      scanning <= frame_config.scan_enable;
      started <= 1'b1;
    end else if (frame_abort) begin
      scanning <= 1'b0;
    end
  end

  logic clear;
  assign clear = rst || frame_start || frame_abort;

  // Window queue pointers carry a wrap bit, so that full and empty need no count
  logic [9:0] scale0_head;
  logic [9:0] scale0_tail;
  logic [SCALES-1:0][6:0] small_head;
  logic [SCALES-1:0][6:0] small_tail;
  logic [SCALES-1:0] queue_space;
  logic [SCALES-1:0] queue_filled;

  logic [SCALES-1:0][4:0] descriptor_head;
  logic [SCALES-1:0][4:0] descriptor_tail;
  logic [SCALES-1:0] descriptor_waiting;
  logic [SCALES-1:0] descriptor_space;
  descriptor_t descriptor_front [SCALES];

  always_comb begin
    queue_space[0] = (scale0_head ^ scale0_tail) != 10'b10_0000_0000;
    queue_filled[0] = scale0_head != scale0_tail;
    for (int scale = 1; scale < SCALES; scale++) begin
      queue_space[scale] = (small_head[scale] ^ small_tail[scale]) != 7'b100_0000;
      queue_filled[scale] = small_head[scale] != small_tail[scale];
    end
    for (int scale = 0; scale < SCALES; scale++) begin
      descriptor_waiting[scale] = descriptor_head[scale] != descriptor_tail[scale];
      descriptor_space[scale] = descriptor_head[scale] != (descriptor_tail[scale] ^ 5'b10000);
    end
  end

  // Open segments. Scales 1 to 8 share input 1, so their segments are kept in
  // a distributed RAM read at the entry's scale instead of in registers.
  logic [SCALES-1:0] open;
  segment_t scale0_segment;
  segment_t small_segment [SCALES];
  segment_t input_segment [2];
  row_t rows_done [SCALES];

  scale_t input_scale [2];
  logic [1:0] input_fits;
  logic [1:0] input_close;
  logic [1:0] input_fire;
  logic [1:0] input_write;
  logic [1:0] input_push;
  segment_t input_next [2];

  assign input_segment[0] = scale0_segment;
  assign input_segment[1] = small_segment[survivor[1].window.scale];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      scale_t scale;
      column_t x;
      row_t y;
      x = survivor[port].window.x;
      y = survivor[port].window.y;
      scale = (port == 0) ? 4'd0 : survivor[port].window.scale;
      input_scale[port] = scale;
      // An open segment never holds more than SEGMENT_WINDOWS, so the compare
      // can be an equality
      input_fits[port] = open[scale] && input_segment[port].y == y
                         && x <= {input_segment[port].limit, LIMIT_LOW}
                         && input_segment[port].count != 6'(SEGMENT_WINDOWS);
      input_close[port] = open[scale] && (survivor[port].row_end || !input_fits[port]);
      // Ask for descriptor space even when the entry closes nothing, to keep the
      // segment compare off the ready path
      survivor_ready[port] = scanning && !rst && queue_space[scale] && descriptor_space[scale];
      input_fire[port] = survivor_valid[port] && survivor_ready[port];
      input_write[port] = input_fire[port] && !survivor[port].row_end;
      input_push[port] = input_fire[port] && input_close[port];
      if (input_fits[port])
        input_next[port] = '{y: input_segment[port].y, limit: input_segment[port].limit,
                              count: input_segment[port].count + 6'd1};
      else
        input_next[port] = '{y: y, limit: x[10:3] + 8'(BAND_REACH / 8), count: 6'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (input_write[0])
      scale0_segment <= input_next[0];
  end

  always_ff @(posedge clk) begin
    if (input_write[1])
      small_segment[survivor[1].window.scale] <= input_next[1];
  end

  // Dispatch state
  logic dispatching;
  scale_t dispatch_scale;
  row_t dispatch_y;
  logic [2:0] dispatch_lane;
  logic [5:0] dispatch_unread;
  logic output_valid;
  logic output_last;
  logic dispatch_start;
  scale_t start_scale;
  logic [2:0] start_lane;
  logic read_enable;
  logic output_taken;

  logic [LATE_LANES-1:0] lane_loading;
  logic [LATE_LANES-1:0] lane_sent;
  scale_t lane_scale [LATE_LANES];
  row_t lane_y [LATE_LANES];

  // Advance the queues of the entry and the dispatch
  logic [5:0] small_write_address;
  logic [5:0] small_read_address;
  logic [6:0] small_tail_next;
  logic [6:0] small_head_next;

  assign small_tail_next = small_tail[input_scale[1]] + 7'd1;
  assign small_head_next = small_head[dispatch_scale] + 7'd1;
  assign small_write_address = small_tail[input_scale[1]][5:0];
  assign small_read_address = small_head[dispatch_scale][5:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      open <= '0;
      scale0_head <= '0;
      scale0_tail <= '0;
      for (int scale = 0; scale < SCALES; scale++) begin
        rows_done[scale] <= '0;
        descriptor_head[scale] <= '0;
        descriptor_tail[scale] <= '0;
      end
      small_head <= '0;
      small_tail <= '0;
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        int port;
        port = (scale == 0) ? 0 : 1;
        if (input_fire[port] && input_scale[port] == 4'(scale)) begin
          open[scale] <= !survivor[port].row_end;
          if (survivor[port].row_end)
            rows_done[scale] <= survivor[port].window.y + 10'd1;
        end
        if (input_push[port] && input_scale[port] == 4'(scale))
          descriptor_tail[scale] <= descriptor_tail[scale] + 5'd1;
        if (dispatch_start && start_scale == 4'(scale))
          descriptor_head[scale] <= descriptor_head[scale] + 5'd1;
      end

      if (input_write[0])
        scale0_tail <= scale0_tail + 10'd1;
      if (input_write[1])
        small_tail[input_scale[1]] <= small_tail_next;
      if (read_enable && dispatch_scale == 4'd0)
        scale0_head <= scale0_head + 10'd1;
      if (read_enable && dispatch_scale != 4'd0)
        small_head[dispatch_scale] <= small_head_next;
    end
  end

  // Segment descriptors, one small queue a scale
  for (genvar scale = 0; scale < SCALES; scale++) begin : g_descriptor
    descriptor_t descriptor_memory [DESCRIPTOR_DEPTH];

    localparam int PORT = (scale == 0) ? 0 : 1;

    always_ff @(posedge clk) begin
      if (input_push[PORT] && input_scale[PORT] == 4'(scale))
        descriptor_memory[descriptor_tail[scale][3:0]]
          <= '{y: input_segment[PORT].y, count: input_segment[PORT].count};
    end

    assign descriptor_front[scale] = descriptor_memory[descriptor_head[scale][3:0]];
  end

  // Window queues, scale 0 alone and scales 1 to 8 in 64-entry regions. A read
  // and a write of the same entry would need a queue both empty and full, so
  // the queues are marked free of collisions to keep Yosys from adding a bypass.
  (* no_rw_check *) entry_t scale0_memory [SCALE0_DEPTH];
  (* no_rw_check *) entry_t small_memory [(SCALES - 1) * SMALL_DEPTH];
  entry_t scale0_read;
  entry_t small_read;
  logic [2:0] small_write_region;
  logic [2:0] small_read_region;

  assign small_write_region = 3'(input_scale[1] - 4'd1);
  assign small_read_region = 3'(dispatch_scale - 4'd1);

  always_ff @(posedge clk) begin
    if (input_write[0])
      scale0_memory[scale0_tail[8:0]] <= '{x: survivor[0].window.x, score: survivor[0].window.score};
    if (read_enable && dispatch_scale == 4'd0)
      scale0_read <= scale0_memory[scale0_head[8:0]];
  end

  always_ff @(posedge clk) begin
    if (input_write[1] && input_scale[1] != 4'd0)
      small_memory[{small_write_region, small_write_address}]
        <= '{x: survivor[1].window.x, score: survivor[1].window.score};
    if (read_enable && dispatch_scale != 4'd0)
      small_read <= small_memory[{small_read_region, small_read_address}];
  end

  // Choose a scale round robin and a free lane, one cycle before the dispatch
  logic [3:0] last_scale;
  logic [LATE_LANES-1:0] lane_free;
  logic [SCALES-1:0] pending;
  logic choice_valid;
  scale_t choice_scale;
  logic [2:0] choice_lane;
  logic choose;
  scale_t chosen_scale;
  logic [2:0] chosen_lane;

  always_comb begin
    logic [SCALES-1:0] above;
    logic [SCALES-1:0] candidates;
    logic any_lane;
    logic [2:0] lane_pick;
    scale_t scale_pick;

    for (int lane = 0; lane < LATE_LANES; lane++)
      lane_free[lane] = lane_idle[lane] && !lane_loading[lane];
    any_lane = 1'b0;
    lane_pick = '0;
    for (int lane = LATE_LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        any_lane = 1'b1;
        lane_pick = 3'(lane);
      end
    end

    for (int scale = 0; scale < SCALES; scale++) begin
      pending[scale] = descriptor_waiting[scale];
      above[scale] = pending[scale] && 4'(scale) > last_scale;
    end
    candidates = (above != '0) ? above : pending;
    scale_pick = '0;
    for (int scale = SCALES - 1; scale >= 0; scale--)
      if (candidates[scale])
        scale_pick = 4'(scale);

    choose = !dispatching && !choice_valid && any_lane && pending != '0 && scanning;
    chosen_scale = scale_pick;
    chosen_lane = lane_pick;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= choose;
      choice_scale <= chosen_scale;
      choice_lane <= chosen_lane;
    end
  end

  assign dispatch_start = choice_valid;
  assign start_scale = choice_scale;
  assign start_lane = choice_lane;

  assign output_taken = output_valid && lane_ready[dispatch_lane];
  assign read_enable = dispatching && dispatch_unread != 0 && (!output_valid || output_taken);

  // Send the segment's windows
  always_ff @(posedge clk) begin
    if (clear) begin
      dispatching <= 1'b0;
      output_valid <= 1'b0;
      last_scale <= '0;
      lane_loading <= '0;
      lane_sent <= '0;
    end else begin
      if (dispatch_start) begin
        dispatching <= 1'b1;
        dispatch_scale <= start_scale;
        dispatch_y <= descriptor_front[start_scale].y;
        dispatch_unread <= descriptor_front[start_scale].count;
        dispatch_lane <= start_lane;
        last_scale <= start_scale;
        lane_loading[start_lane] <= 1'b1;
        lane_sent[start_lane] <= 1'b0;
        lane_scale[start_lane] <= start_scale;
        lane_y[start_lane] <= descriptor_front[start_scale].y;
      end

      if (read_enable) begin
        dispatch_unread <= dispatch_unread - 6'd1;
        output_valid <= 1'b1;
        output_last <= dispatch_unread == 6'd1;
      end else if (output_taken) begin
        output_valid <= 1'b0;
      end

      if (output_taken && output_last) begin
        dispatching <= 1'b0;
        lane_sent[dispatch_lane] <= 1'b1;
      end

      for (int lane = 0; lane < LATE_LANES; lane++) begin
        if (lane_loading[lane] && lane_sent[lane] && lane_band_loaded[lane])
          lane_loading[lane] <= 1'b0;
      end
    end
  end

  always_comb begin
    entry_t entry;
    entry = (dispatch_scale == 4'd0) ? scale0_read : small_read;
    lane_window = '{scale: dispatch_scale, x: entry.x, y: dispatch_y, score: entry.score};
    lane_last = output_last;
    for (int lane = 0; lane < LATE_LANES; lane++)
      lane_valid[lane] = output_valid && dispatch_lane == 3'(lane);
  end

  // Lowest window row each scale still needs. The sweep visits one lane a cycle
  // and takes in every dispatch a cycle after it, then publishes a cycle after
  // its last lane.
  //
  // A scale's segments are dispatched in row order, and a row has no segment
  // before the row above it ends. A dispatch therefore never lowers what the
  // sweep has seen, and the queued term is never below it, so only a visited
  // lane needs a compare and the queued term counts when the sweep saw nothing.
  logic [2:0] sweep_lane;
  logic sweep_end;
  logic sweep_sample;
  logic dispatch_started;
  logic closing;
  row_t visited_y;
  scale_t visited_scale;
  logic visited_loading;

  row_t sweep_lowest [SCALES];
  logic [SCALES-1:0] sweep_seen;
  row_t queued_lowest [SCALES];
  logic visited_lower;

  assign visited_y = lane_y[sweep_lane];
  assign visited_scale = lane_scale[sweep_lane];
  assign visited_loading = lane_loading[sweep_lane];
  assign sweep_end = sweep_lane == 3'(LATE_LANES - 1);
  assign sweep_sample = sweep_lane == 3'(LATE_LANES - 2);
  assign visited_lower = closing || !sweep_seen[visited_scale]
                         || visited_y < sweep_lowest[visited_scale];

  // A frame that is not scanned holds no strip rows
  logic keep_all;

  assign keep_all = frame_start ? !frame_config.scan_enable : rst || frame_abort || !scanning;

  always_ff @(posedge clk) begin
    for (int scale = 0; scale < SCALES; scale++) begin
      if (keep_all)
        keep_row[scale] <= '1;
      else if (frame_start)
        keep_row[scale] <= '0;
      else if (closing)
        keep_row[scale] <= sweep_seen[scale] ? sweep_lowest[scale] : queued_lowest[scale];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_lane <= '0;
      closing <= 1'b0;
      dispatch_started <= 1'b0;
      sweep_seen <= '0;
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        logic lane_hit;
        logic dispatch_hit;
        lane_hit = visited_loading && visited_scale == 4'(scale);
        dispatch_hit = dispatch_started && dispatch_scale == 4'(scale);

        // take in a lower visited lane, or a dispatch when the sweep saw nothing
        if (lane_hit && visited_lower)
          sweep_lowest[scale] <= visited_y;
        else if (dispatch_hit && (closing || !sweep_seen[scale]))
          sweep_lowest[scale] <= dispatch_y;
        sweep_seen[scale] <= (sweep_seen[scale] && !closing) || lane_hit || dispatch_hit;

        // sample the queued term a cycle before the sweep ends
        if (sweep_sample)
          queued_lowest[scale] <= descriptor_waiting[scale] ? descriptor_front[scale].y
                                                           : rows_done[scale];
      end
      closing <= sweep_end;
      dispatch_started <= dispatch_start;
      sweep_lane <= sweep_end ? 3'd0 : sweep_lane + 3'd1;
    end
  end

  // Frame completion. Window rows end in order, so a scale is complete when the
  // row_end of its last window row arrives, or at once when it has none.
  row_t frame_height [SCALES];
  logic [SCALES-1:0] rows_complete;
  logic empty;
  row_t input_bottom [2];

  always_comb begin
    for (int port = 0; port < 2; port++)
      input_bottom[port] = survivor[port].window.y + 10'(WINDOW);
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int scale = 0; scale < SCALES; scale++) begin
        frame_height[scale] <= frame_config.height[scale];
        rows_complete[scale] <= frame_config.height[scale][9:5] == '0
                                 && frame_config.height[scale][4:3] < 2'(WINDOW / 8);
      end
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        int port;
        port = (scale == 0) ? 0 : 1;
        if (input_fire[port] && survivor[port].row_end && input_scale[port] == 4'(scale)
            && input_bottom[port] == frame_height[scale])
          rows_complete[scale] <= 1'b1;
      end
    end
  end

  always_comb begin
    empty = !dispatching && lane_loading == '0 && open == '0 && &lane_idle
            && queue_filled == '0 && descriptor_waiting == '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      frame_done <= 1'b1;
    else if (frame_start)
      frame_done <= !frame_config.scan_enable;
    else
      frame_done <= !started || ((!scanning || &rows_complete) && empty);
  end

  // Late evaluations of the frame
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      late_evaluations <= '0;
    end else begin
      logic [2:0] count;
      count = '0;
      for (int lane = 0; lane < LATE_LANES; lane++)
        count = count + 3'(lane_committed[lane]);
      late_evaluations <= late_evaluations + 32'(count);
    end
  end

endmodule
