// Sensor receiver
module kb_sensor_rx
  import kb_pkg::*;
  import kb_front_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [9:0] sensor_data,
  input  logic sensor_lv,
  input  logic sensor_fv,

  input  capture_config_t capture_config,

  input  logic engine_fifo_reset,
  output logic engine_write_valid,
  input  logic engine_write_ready,
  output capture_word_t engine_write_data,

  input  logic output_fifo_reset,
  output logic output_write_valid,
  input  logic output_write_ready,
  output passthrough_word_t output_write_data,

  output capture_report_t report,
  output logic report_toggle,

  // the frame's sizes for the engine
  output logic frame_started,
  output tagged_geometry_t frame_geometry
);

  localparam int QUEUE_DEPTH = 4;

  // Observe the crossing reset through two flops
  logic [1:0] engine_fifo_reset_sync;
  logic engine_fifo_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      engine_fifo_reset_sync <= '1;
    else
      engine_fifo_reset_sync <= {engine_fifo_reset_sync[0], engine_fifo_reset};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign engine_fifo_reset_seen = engine_fifo_reset_sync[1];

  // Observe the crossing reset through two flops
  logic [1:0] output_fifo_reset_sync;
  logic output_fifo_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      output_fifo_reset_sync <= '1;
    else
      output_fifo_reset_sync <= {output_fifo_reset_sync[0], output_fifo_reset};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign output_fifo_reset_seen = output_fifo_reset_sync[1];

  // Input registers, then a fabric stage to cross the device from the pins
  logic [9:0] sample_pin;
  logic lv_pin;
  logic fv_pin;
  logic [9:0] sample;
  logic lv;
  logic fv;

  kb_pin_input #(.WIDTH(12)) pins (
    .clk(clk),
    .rst(rst),
    .pin({sensor_fv, sensor_lv, sensor_data}),
    .value({fv_pin, lv_pin, sample_pin})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fv <= 1'b0;
      lv <= 1'b0;
      sample <= '0;
    end else begin
      fv <= fv_pin;
      lv <= lv_pin;
      sample <= sample_pin;
    end
  end

  // Frame valid filter
  logic lv_last;
  logic [11:0] low_run;
  logic [11:0] low_run_now;
  logic qualified;
  logic in_frame;
  logic lv_rise;
  logic lv_fall;
  logic start_event;
  logic end_event;
  logic live;

  logic config_seen;
  logic low_run_done;

  // Qualify nothing while the configuration still reads zero. The crossing
  // from the control domain is reset with this domain and its first snapshot
  // arrives a few clocks after the release, and a zero FV_FILTER would
  // accept a start in the middle of a frame.
  assign config_seen = capture_config.fv_filter != '0;
  assign low_run_now = fv ? 12'd0 : (low_run == 12'hFFF ? low_run : low_run + 1'b1);

  // Judge a frame's end with the filter taken at its start, and the gap
  // between frames with the filter in effect at each sample
  logic [11:0] frame_fv_filter;
  logic frame_low_done;

  assign frame_low_done = low_run_now >= frame_fv_filter;
  assign low_run_done = in_frame ? frame_low_done : config_seen && low_run_now >= capture_config.fv_filter;
  assign lv_rise = lv && !lv_last;
  assign lv_fall = !lv && lv_last;
  assign start_event = !in_frame && qualified && fv && lv_rise;
  assign end_event = in_frame && frame_low_done;
  assign live = in_frame || start_event;

  // Geometry of the current sample
  // Between frames the size follows the configuration and the counters stay
  // clear, so the start sample needs no special case.
  geometry_t geometry;
  logic [10:0] width;
  logic [9:0] height;
  logic [10:0] line_count;
  logic [11:0] pixel_count;
  logic malformed;
  logic [10:0] line_now;
  logic [11:0] index_now;
  logic in_rows;
  logic too_many_lines;
  logic long_line;
  logic short_line;
  logic pixel_inside;
  logic open_line_short;
  logic end_malformed;
  logic abort_now;

  assign line_now = lv_rise ? line_count + 1'b1 : line_count;
  assign index_now = lv_rise ? 12'd0 : pixel_count;
  assign in_rows = line_now <= 11'(height);
  assign too_many_lines = lv_rise && line_now == 11'(height) + 1'b1;
  assign long_line = lv && in_rows && index_now == 12'(width);
  assign short_line = lv_fall && line_count <= 11'(height) && pixel_count < 12'(width);
  assign pixel_inside = live && lv && in_rows && index_now < 12'(width);
  assign abort_now = live && !malformed && (too_many_lines || long_line || short_line);
  assign open_line_short = lv_last && line_count <= 11'(height) && pixel_count < 12'(width);
  assign end_malformed = malformed || abort_now || line_count < 11'(height) || open_line_short;

  assign width = geometry.width[0];
  assign height = geometry.height[0];

  // Frame numbering and line period
  frame_number_t frame_counter;
  logic [15:0] number_high;
  logic [15:0] since_line_start;
  logic [15:0] line_period;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lv_last <= 1'b0;
      low_run <= '0;
      qualified <= 1'b0;
      in_frame <= 1'b0;
      geometry <= '0;
      frame_fv_filter <= '0;
      line_count <= '0;
      pixel_count <= '0;
      malformed <= 1'b0;
      frame_counter <= '0;
      number_high <= '0;
      since_line_start <= '0;
      line_period <= '0;
      report <= '0;
      report_toggle <= 1'b0;
    end else begin
      lv_last <= lv;
      low_run <= low_run_now;

      if (start_event)
        qualified <= 1'b0;
      else if (low_run_done)
        qualified <= 1'b1;

      if (start_event) begin
        in_frame <= 1'b1;
        number_high <= frame_counter[31:16];
        frame_counter <= frame_counter + 1'b1;
      end else if (end_event) begin
        in_frame <= 1'b0;
      end

      if (!live) begin
        geometry.width <= capture_config.width;
        geometry.height <= capture_config.height;
        frame_fv_filter <= capture_config.fv_filter;
        line_count <= '0;
        pixel_count <= '0;
        malformed <= 1'b0;
        line_period <= '0;
      end else if (!end_event) begin
        if (lv_rise)
          line_count <= line_count == 11'h7FF ? line_count : line_now;
        if (lv)
          pixel_count <= index_now == 12'hFFF ? index_now : index_now + 1'b1;
        if (abort_now)
          malformed <= 1'b1;
        if (lv_rise && !start_event)
          line_period <= since_line_start;
      end

      // Count clocks between line starts
      if (live && lv_rise)
        since_line_start <= 16'd1;
      else if (since_line_start != 16'hFFFF)
        since_line_start <= since_line_start + 1'b1;

      // Report each accepted frame end
      if (end_event) begin
        report.line_count <= 16'(line_count);
        report.line_period <= line_period;
        report.malformed <= end_malformed;
        report_toggle <= !report_toggle;
      end
    end
  end

  // Engine word of this sample
  logic word_valid;
  capture_word_t word;
  capture_pixel_t pixel;
  capture_end_t end_payload;

  assign pixel.first_column = index_now == 12'd0;
  assign pixel.last_column = index_now == 12'(width) - 1'b1;
  assign pixel.first_row = line_now == 11'd1;
  assign pixel.last_row = line_now == 11'(height);
  assign pixel.unused = '0;
  assign pixel.sample = sample;

  assign end_payload.unused = '0;
  assign end_payload.aborted = abort_now;
  assign end_payload.malformed = abort_now || end_malformed;

  // Abort as soon as the frame is known to be malformed, end it otherwise
  always_comb begin
    word_valid = 1'b0;
    word = {WORD_PIXEL, pixel};
    if (live && !malformed) begin
      if (abort_now || end_event) begin
        word_valid = 1'b1;
        word = {WORD_END, end_payload};
      end else if (pixel_inside) begin
        word_valid = 1'b1;
      end
    end
  end

  // Word stage
  logic staged_valid;
  logic staged_start;
  capture_word_t staged_word;
  logic [15:0] staged_number_low;
  logic [15:0] staged_number_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_start <= 1'b0;
      staged_word <= '0;
      staged_number_low <= '0;
      staged_number_high <= '0;
    end else begin
      staged_valid <= word_valid;
      staged_start <= start_event;
      staged_word <= word;
      staged_number_low <= frame_counter[15:0];
      staged_number_high <= frame_counter[31:16];
    end
  end

  // Offer the frame's sizes as its START goes into the queue
  assign frame_started = staged_start;
  assign frame_geometry.tag = staged_number_low[GEOMETRY_TAG_BITS-1:0];
  assign frame_geometry.geometry = geometry;

  // Engine stream queue
  // A frame start pushes its two number words ahead of the first pixel, so
  // the queue runs two words behind the sensor until the next line gap.
  // Read the kind of a queue word as bits 17:16, because Icarus fails on a
  // member of an element of an unpacked struct array.
  capture_word_t queue [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic engine_open;
  logic engine_frame_open;
  logic abort_owed;
  logic open_now;
  logic push_word;
  logic [1:0] push_count;
  capture_word_t push_words [3];
  logic pop;
  logic [3:0] fill_next;
  logic overflow;
  capture_word_t owed_word;

  assign open_now = staged_start ? !abort_owed && !engine_fifo_reset_seen : engine_open;
  assign push_word = staged_valid && open_now;

  always_comb begin
    push_words[0] = staged_word;
    push_words[1] = '0;
    push_words[2] = '0;
    push_count = push_word ? 2'd1 : 2'd0;
    if (staged_start && open_now) begin
      push_words[0] = {WORD_START_LOW, staged_number_low};
      push_words[1] = {WORD_START_HIGH, staged_number_high};
      push_words[2] = staged_word;
      push_count = push_word ? 2'd3 : 2'd2;
    end
  end

  assign owed_word = {WORD_END, 16'h0002};
  assign engine_write_valid = !engine_fifo_reset_seen && (abort_owed || queue_count != 0);
  assign engine_write_data = abort_owed ? owed_word : queue[queue_read];
  assign pop = engine_write_valid && engine_write_ready && !abort_owed;
  assign fill_next = 4'(queue_count) + 4'(push_count) - 4'(pop);
  assign overflow = fill_next > 4'(QUEUE_DEPTH);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      engine_open <= 1'b0;
      engine_frame_open <= 1'b0;
      abort_owed <= 1'b0;
    end else if (engine_fifo_reset_seen) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      engine_open <= 1'b0;
      engine_frame_open <= 1'b0;
      abort_owed <= 1'b0;
    end else begin
      if (staged_start)
        engine_open <= !abort_owed;
      if (staged_valid && staged_word.kind == WORD_END)
        engine_open <= 1'b0;

      // Track a frame that the engine has seen start
      if (pop && queue[queue_read][17:16] == WORD_START_HIGH)
        engine_frame_open <= 1'b1;
      if (pop && queue[queue_read][17:16] == WORD_END)
        engine_frame_open <= 1'b0;
      if (abort_owed && engine_write_ready) begin
        abort_owed <= 1'b0;
        engine_frame_open <= 1'b0;
      end

      // Drop the rest of the frame when the queue overflows and owe an abort
      if (overflow) begin
        queue_count <= '0;
        queue_read <= '0;
        queue_write <= '0;
        engine_open <= 1'b0;
        abort_owed <= engine_frame_open
            || (pop && queue[queue_read][17:16] == WORD_START_HIGH);
      end else begin
        queue_count <= 3'(fill_next);
        queue_write <= queue_write + push_count;
        if (pop)
          queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      if (i < int'(push_count))
        queue[queue_write + 2'(i)] <= push_words[i];
  end

  // Passthrough stream, every sample of the frame
  logic output_open;
  logic [1:0] side_step;
  logic output_now;
  logic output_valid_next;
  logic passthrough_lost;
  logic lost_sent;
  passthrough_word_t output_data_next;

  assign output_now = start_event ? !output_fifo_reset_seen : output_open;
  assign output_valid_next = live && output_now && !output_fifo_reset_seen;
  assign lost_sent = side_step == 2'd3 && output_write_valid && output_write_ready;

  always_comb begin
    output_data_next = '0;
    output_data_next.sample = sample;
    output_data_next.lv = lv;
    output_data_next.frame_start = start_event;
    output_data_next.frame_end = end_event;
    if (start_event)
      output_data_next.side = frame_counter[15:0];
    else
      case (side_step)
        2'd1: output_data_next.side = number_high;
        2'd2: output_data_next.side = {passthrough_lost, 15'(width)};
        2'd3: output_data_next.side = 16'(height);
        default: output_data_next.side = '0;
      endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_open <= 1'b0;
      side_step <= '0;
      passthrough_lost <= 1'b0;
      output_write_valid <= 1'b0;
      output_write_data <= '0;
    end else begin
      output_write_valid <= output_valid_next;
      output_write_data <= output_data_next;

      // Close the stream when the FIFO refuses a sample
      if (output_fifo_reset_seen)
        output_open <= 1'b0;
      else if (start_event)
        output_open <= 1'b1;
      else if (end_event || (output_write_valid && !output_write_ready))
        output_open <= 1'b0;

      if (start_event)
        side_step <= 2'd1;
      else if (side_step != 2'd0)
        side_step <= side_step + 1'b1;

      // Mark the next passed frame when a start finds the crossing in reset
      if (start_event && output_fifo_reset_seen)
        passthrough_lost <= 1'b1;
      else if (lost_sent)
        passthrough_lost <= 1'b0;
    end
  end

endmodule
