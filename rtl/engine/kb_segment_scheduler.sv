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

  // Per-scale state
  logic [SCALES-1:0] open;
  row_t open_y [SCALES];
  column_t open_limit [SCALES];
  logic [5:0] open_count [SCALES];
  row_t rows_done [SCALES];

  logic [8:0] queue_head [SCALES];
  logic [8:0] queue_tail [SCALES];
  logic [9:0] queue_count [SCALES];
  logic [SCALES-1:0] queue_space;

  // Pointers carry a wrap bit, so that no count sits behind the segment rule
  logic [4:0] descriptor_head [SCALES];
  logic [4:0] descriptor_tail [SCALES];
  logic [SCALES-1:0] descriptor_waiting;
  logic [SCALES-1:0] descriptor_space;
  descriptor_t descriptor_front [SCALES];

  always_comb begin
    for (int scale = 0; scale < SCALES; scale++) begin
      queue_space[scale] = queue_count[scale]
                           < 10'((scale == 0) ? SCALE0_DEPTH : SMALL_DEPTH);
      descriptor_waiting[scale] = descriptor_head[scale] != descriptor_tail[scale];
      descriptor_space[scale] = descriptor_head[scale] != (descriptor_tail[scale] ^ 5'b10000);
    end
  end

  // Segment the survivor streams
  scale_t input_scale [2];
  logic [1:0] input_fits;
  logic [1:0] input_close;
  logic [1:0] input_fire;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      scale_t scale;
      scale = (port == 0) ? 4'd0 : survivor[port].window.scale;
      input_scale[port] = scale;
      input_fits[port] = open[scale] && open_y[scale] == survivor[port].window.y
                         && survivor[port].window.x <= open_limit[scale]
                         && open_count[scale] < 6'(SEGMENT_WINDOWS);
      input_close[port] = open[scale] && (survivor[port].row_end || !input_fits[port]);
      // Ask for descriptor space even when the entry closes nothing, to keep the
      // segment compare off the ready path
      survivor_ready[port] = scanning && !rst && queue_space[scale] && descriptor_space[scale];
      input_fire[port] = survivor_valid[port] && survivor_ready[port];
    end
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

  // Update per-scale state
  always_ff @(posedge clk) begin
    if (clear) begin
      open <= '0;
      for (int scale = 0; scale < SCALES; scale++) begin
        rows_done[scale] <= '0;
        queue_head[scale] <= '0;
        queue_tail[scale] <= '0;
        queue_count[scale] <= '0;
        descriptor_head[scale] <= '0;
        descriptor_tail[scale] <= '0;
      end
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        logic push;
        logic write;
        logic pop;
        logic read;
        push = 1'b0;
        write = 1'b0;
        pop = dispatch_start && start_scale == 4'(scale);
        read = read_enable && dispatch_scale == 4'(scale);

        for (int port = 0; port < 2; port++) begin
          if (input_fire[port] && input_scale[port] == 4'(scale)) begin
            push = input_close[port];
            if (input_close[port])
              open[scale] <= 1'b0;
            if (survivor[port].row_end) begin
              rows_done[scale] <= survivor[port].window.y + 10'd1;
            end else begin
              write = 1'b1;
              if (input_fits[port]) begin
                open_count[scale] <= open_count[scale] + 6'd1;
              end else begin
                open[scale] <= 1'b1;
                open_y[scale] <= survivor[port].window.y;
                open_limit[scale] <= {survivor[port].window.x[10:3], 3'b000}
                                     + 11'(BAND_REACH);
                open_count[scale] <= 6'd1;
              end
            end
          end
        end

        if (push)
          descriptor_tail[scale] <= descriptor_tail[scale] + 5'd1;
        if (pop)
          descriptor_head[scale] <= descriptor_head[scale] + 5'd1;

        if (write)
          queue_tail[scale] <= (scale == 0) ? queue_tail[scale] + 9'd1
                                            : {3'd0, 6'(queue_tail[scale] + 9'd1)};
        if (read)
          queue_head[scale] <= (scale == 0) ? queue_head[scale] + 9'd1
                                            : {3'd0, 6'(queue_head[scale] + 9'd1)};
        queue_count[scale] <= queue_count[scale] + 10'(write) - 10'(read);
      end
    end
  end

  // Segment descriptors, one small queue a scale
  for (genvar scale = 0; scale < SCALES; scale++) begin : g_descriptor
    descriptor_t descriptor_memory [DESCRIPTOR_DEPTH];
    logic push;
    descriptor_t pushed;

    localparam int PORT = (scale == 0) ? 0 : 1;

    assign push = input_fire[PORT] && input_scale[PORT] == 4'(scale) && input_close[PORT];
    assign pushed = '{y: open_y[scale], count: open_count[scale]};

    always_ff @(posedge clk) begin
      if (push)
        descriptor_memory[descriptor_tail[scale][3:0]] <= pushed;
    end

    assign descriptor_front[scale] = descriptor_memory[descriptor_head[scale][3:0]];
  end

  // Window queues, scale 0 alone and scales 1 to 8 in 64-entry regions
  entry_t scale0_memory [SCALE0_DEPTH];
  entry_t small_memory [(SCALES - 1) * SMALL_DEPTH];
  entry_t scale0_read;
  entry_t small_read;
  logic [2:0] small_write_region;
  logic [2:0] small_read_region;

  assign small_write_region = 3'(input_scale[1] - 4'd1);
  assign small_read_region = 3'(dispatch_scale - 4'd1);

  always_ff @(posedge clk) begin
    if (input_fire[0] && !survivor[0].row_end)
      scale0_memory[queue_tail[0]] <= '{x: survivor[0].window.x, score: survivor[0].window.score};
    if (read_enable && dispatch_scale == 4'd0)
      scale0_read <= scale0_memory[queue_head[0]];
  end

  logic [5:0] small_write_address;
  logic [5:0] small_read_address;

  always_comb begin
    small_write_address = '0;
    small_read_address = '0;
    for (int scale = 1; scale < SCALES; scale++) begin
      if (input_scale[1] == 4'(scale))
        small_write_address = queue_tail[scale][5:0];
      if (dispatch_scale == 4'(scale))
        small_read_address = queue_head[scale][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (input_fire[1] && !survivor[1].row_end && input_scale[1] != 4'd0)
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
  // and keeps every dispatch apart, a cycle after it, while the queued term still
  // holds the segment, so keep_row can lag the lanes but never runs ahead.
  logic [2:0] sweep_lane;
  logic sweep_end;
  logic dispatch_started;
  row_t lane_lowest [SCALES];
  row_t dispatch_lowest [SCALES];
  row_t queued_lowest [SCALES];
  row_t closed_lanes [SCALES];
  row_t closed_dispatches [SCALES];
  row_t closed_queued [SCALES];
  logic closing;
  row_t visited_y;
  scale_t visited_scale;
  logic visited_loading;

  assign visited_y = lane_y[sweep_lane];
  assign visited_scale = lane_scale[sweep_lane];
  assign visited_loading = lane_loading[sweep_lane];
  assign sweep_end = sweep_lane == 3'(LATE_LANES - 1);

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_lane <= '0;
      closing <= 1'b0;
      dispatch_started <= 1'b0;
      for (int scale = 0; scale < SCALES; scale++) begin
        lane_lowest[scale] <= '1;
        dispatch_lowest[scale] <= '1;
        keep_row[scale] <= (frame_start && frame_config.scan_enable) ? '0 : '1;
      end
    end else begin
      for (int scale = 0; scale < SCALES; scale++) begin
        row_t from_lane;
        row_t from_dispatch;
        from_lane = lane_lowest[scale];
        if (visited_loading && visited_scale == 4'(scale) && visited_y < from_lane)
          from_lane = visited_y;
        from_dispatch = dispatch_lowest[scale];
        if (dispatch_started && dispatch_scale == 4'(scale) && dispatch_y < from_dispatch)
          from_dispatch = dispatch_y;

        queued_lowest[scale] <= (descriptor_waiting[scale]
                                 && descriptor_front[scale].y < rows_done[scale])
                                ? descriptor_front[scale].y : rows_done[scale];

        // close the sweep, then publish the lowest of the three a cycle later
        if (sweep_end) begin
          closed_lanes[scale] <= from_lane;
          closed_dispatches[scale] <= from_dispatch;
          closed_queued[scale] <= queued_lowest[scale];
          lane_lowest[scale] <= '1;
          dispatch_lowest[scale] <= '1;
        end else begin
          lane_lowest[scale] <= from_lane;
          dispatch_lowest[scale] <= from_dispatch;
        end

        // A frame that is not scanned holds no strip rows
        if (!scanning) begin
          keep_row[scale] <= '1;
        end else if (closing) begin
          row_t lowest;
          lowest = closed_lanes[scale];
          if (closed_dispatches[scale] < lowest)
            lowest = closed_dispatches[scale];
          if (closed_queued[scale] < lowest)
            lowest = closed_queued[scale];
          keep_row[scale] <= lowest;
        end
      end
      closing <= sweep_end;
      dispatch_started <= dispatch_start;
      sweep_lane <= sweep_end ? 3'd0 : sweep_lane + 3'd1;
    end
  end

  // Frame completion
  row_t window_rows [SCALES];
  logic rows_complete;
  logic empty;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int scale = 0; scale < SCALES; scale++)
        window_rows[scale] <= (frame_config.height[scale] >= 10'd24)
                              ? frame_config.height[scale] - 10'd23 : '0;
    end
  end

  always_comb begin
    rows_complete = 1'b1;
    empty = !dispatching && lane_loading == '0 && open == '0 && &lane_idle;
    for (int scale = 0; scale < SCALES; scale++) begin
      if (rows_done[scale] < window_rows[scale])
        rows_complete = 1'b0;
      if (queue_count[scale] != 0 || descriptor_waiting[scale])
        empty = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      frame_done <= 1'b1;
    else if (frame_start)
      frame_done <= !frame_config.scan_enable;
    else
      frame_done <= !started || ((!scanning || rows_complete) && empty);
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
