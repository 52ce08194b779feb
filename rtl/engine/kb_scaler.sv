// Pyramid scaler
module kb_scaler
  import kb_pkg::*;
  import kb_lanczos_pkg::TAPS;
#(
  parameter int SCALE = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,
  input  logic          frame_abort,
  // verilator lint_off UNUSEDSIGNAL
  // Only the sizes of this scale and the one above are read.
  input  frame_config_t frame_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          in_valid,
  input  pixel_t        in_pixel,
  output logic          out_valid,
  output pixel_t        out_pixel,
  output logic          frame_done
);

  localparam logic [26:0] PHASE_START = 27'd13573;
  localparam logic [26:0] PHASE_STEP = 27'd92682;
  localparam int LINE_DEPTH = scaled_side(MAX_WIDTH, SCALE);
  localparam int LINE_BITS = $clog2(LINE_DEPTH);
  localparam int FLUSH_GAP = 4;

  // shrink a side by the square root of two
  function automatic int shrink(input int side);
    int low = 0;
    int high = side;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (2 * middle * middle <= side * side) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic int scaled_side(input int side, input int scale);
    int result = side;
    for (int k = 0; k < scale; k++) result = shrink(result);
    return result;
  endfunction

  // find the source index of the last tap
  function automatic logic [11:0] last_tap(input logic [10:0] whole);
    return {1'b0, whole} + 12'd3;
  endfunction

  if (SCALE < 1 || SCALE >= SCALES) begin : g_scale_check
    $error("kb_scaler: SCALE %0d out of range", SCALE);
  end

  // track the frame
  logic active;
  logic input_ended;
  logic [10:0] out_width;
  logic [9:0] out_height;
  logic busy;
  logic restart;

  assign restart = frame_start || frame_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      input_ended <= 1'b1;
      out_width <= '0;
      out_height <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      input_ended <= frame_config.width[SCALE-1] == '0 || frame_config.height[SCALE-1] == '0;
      out_width <= frame_config.width[SCALE];
      out_height <= frame_config.height[SCALE];
    end else if (frame_abort) begin
      active <= 1'b0;
      input_ended <= 1'b1;
    end else if (in_valid && active && in_pixel.last_row && in_pixel.last_column) begin
      input_ended <= 1'b1;
    end
  end

  assign frame_done = !active || (input_ended && !busy);

  // register the input
  logic source_valid;
  pixel_t source;

  always_ff @(posedge clk) begin
    if (rst || restart) source_valid <= 1'b0;
    else source_valid <= in_valid && active && !input_ended;
    source <= in_pixel;
  end

  // shift the horizontal window, newest sample last
  logic [7:0] window [TAPS];
  logic [10:0] source_column;
  logic [10:0] column;
  logic [26:0] phase;
  logic row_first, row_last;

  logic [7:0] window_next [TAPS];
  logic [10:0] source_column_next;
  logic [10:0] column_next;
  logic [26:0] phase_next;
  logic main_fire;

  always_comb begin
    window_next = window;
    source_column_next = source_column;
    column_next = column;
    phase_next = phase;
    if (source_valid) begin
      if (source.first_column) begin
        for (int t = 0; t < TAPS; t++) window_next[t] = source.luma;
        source_column_next = '0;
        column_next = '0;
        phase_next = PHASE_START;
      end else begin
        for (int t = 0; t < TAPS - 1; t++) window_next[t] = window[t+1];
        window_next[TAPS-1] = source.luma;
        source_column_next = source_column + 11'd1;
      end
    end
    main_fire = source_valid && {1'b0, source_column_next} == last_tap(phase_next[26:16])
                && column_next < out_width;
  end

  always_ff @(posedge clk) begin
    window <= window_next;
    source_column <= source_column_next;
    if (main_fire) begin
      column <= column_next + 11'd1;
      phase <= phase_next + PHASE_STEP;
    end else begin
      column <= column_next;
      phase <= phase_next;
    end
    if (source_valid && source.first_column) begin
      row_first <= source.first_row;
      row_last <= source.last_row;
    end
  end

  // flush the outputs past the row end
  logic flush_armed;
  logic [7:0] flush_window [TAPS];
  logic [10:0] flush_last;
  logic [10:0] flush_column;
  logic [26:0] flush_phase;
  logic flush_row_first, flush_row_last;

  always_ff @(posedge clk) begin
    if (rst || restart) flush_armed <= 1'b0;
    else flush_armed <= source_valid && source.last_column;

    // arm the flush with the state after the last sample
    if (source_valid && source.last_column) begin
      flush_window <= window_next;
      flush_last <= source_column_next;
      flush_column <= main_fire ? column_next + 11'd1 : column_next;
      flush_phase <= main_fire ? phase_next + PHASE_STEP : phase_next;
      flush_row_first <= source.first_column ? source.first_row : row_first;
      flush_row_last <= source.first_column ? source.last_row : row_last;
    end
  end

  // Decide both flush outputs one cycle after arming, which keeps the phase
  // adders off the tap select. They fire two and three cycles after the last
  // sample, before the next row can have a main output.
  logic [1:0] flush_due;
  logic [1:0] flush_excess [2];
  logic [4:0] flush_phases [2];
  logic [10:0] flush_columns [2];
  logic flush_fire;

  always_ff @(posedge clk) begin
    // verilator lint_off UNUSEDSIGNAL
    // The low phase bits only carry into the bits that are used.
    logic [26:0] second_phase;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0] first_excess;
    logic [11:0] second_excess;
    second_phase = flush_phase + PHASE_STEP;
    first_excess = last_tap(flush_phase[26:16]) - {1'b0, flush_last};
    second_excess = last_tap(second_phase[26:16]) - {1'b0, flush_last};

    if (rst || restart) begin
      flush_due <= '0;
    end else if (flush_armed) begin
      flush_due[0] <= flush_column < out_width && (first_excess == 12'd1 || first_excess == 12'd2);
      flush_due[1] <= flush_column + 11'd1 < out_width
                      && (second_excess == 12'd1 || second_excess == 12'd2);
    end else begin
      flush_due <= {1'b0, flush_due[1]};
    end

    if (flush_armed) begin
      flush_excess[0] <= first_excess[1:0];
      flush_excess[1] <= second_excess[1:0];
      flush_phases[0] <= flush_phase[15:11];
      flush_phases[1] <= second_phase[15:11];
      flush_columns[0] <= flush_column;
      flush_columns[1] <= flush_column + 11'd1;
    end else begin
      flush_excess[0] <= flush_excess[1];
      flush_phases[0] <= flush_phases[1];
      flush_columns[0] <= flush_columns[1];
    end
  end

  assign flush_fire = flush_due[0] && !main_fire;

  // select the horizontal taps
  typedef struct packed {
    logic [10:0] column;
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
  } horizontal_side_t;

  logic horizontal_valid;
  logic [7:0] horizontal_taps [TAPS];
  logic [4:0] horizontal_phase;
  horizontal_side_t horizontal_side;

  always_ff @(posedge clk) begin
    if (rst || restart) horizontal_valid <= 1'b0;
    else horizontal_valid <= main_fire || flush_fire;

    if (main_fire) begin
      horizontal_taps <= window_next;
      horizontal_phase <= phase_next[15:11];
      horizontal_side.column <= column_next;
      horizontal_side.first_column <= column_next == '0;
      horizontal_side.last_column <= column_next == out_width - 11'd1;
      horizontal_side.first_row <= source.first_column ? source.first_row : row_first;
      horizontal_side.last_row <= source.first_column ? source.last_row : row_last;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        // replicate the last sample past the row end
        if (t + 32'(flush_excess[0]) >= TAPS) horizontal_taps[t] <= flush_window[TAPS-1];
        else horizontal_taps[t] <= flush_window[t + 32'(flush_excess[0])];
      end
      horizontal_phase <= flush_phases[0];
      horizontal_side.column <= flush_columns[0];
      horizontal_side.first_column <= flush_columns[0] == '0;
      horizontal_side.last_column <= flush_columns[0] == out_width - 11'd1;
      horizontal_side.first_row <= flush_row_first;
      horizontal_side.last_row <= flush_row_last;
    end
  end

  logic h_valid;
  logic horizontal_busy;
  logic [7:0] h_value;
  horizontal_side_t h_side;

  kb_scaler_filter #(.SIDE_BITS($bits(horizontal_side_t))) horizontal_filter (
    .clk,
    .rst,
    .clear(restart),
    .in_valid(horizontal_valid),
    .in_taps(horizontal_taps),
    .in_phase(horizontal_phase),
    .in_side(horizontal_side),
    .out_valid(h_valid),
    .out_value(h_value),
    .out_side(h_side),
    .busy(horizontal_busy)
  );

  // follow the rows of the vertical pass
  logic [9:0] row;
  logic [9:0] out_row;
  logic [26:0] row_phase;
  logic row_produces;

  logic [9:0] row_now;
  logic produces_now;

  always_comb begin
    row_now = row;
    produces_now = row_produces;
    if (h_valid && h_side.first_column) begin
      row_now = h_side.first_row ? 10'd0 : row + 10'd1;
      produces_now = {2'b0, row_now} == last_tap(row_phase[26:16]) && out_row < out_height;
    end
  end

  // flush the rows past the frame end
  logic vflush_pending;
  logic vflush_running;
  logic [2:0] vflush_wait;
  logic [9:0] vflush_last_row;
  logic [10:0] vflush_column;
  logic [11:0] vflush_excess;
  logic vflush_start;
  logic vflush_fire;
  logic vflush_row_end;

  assign vflush_excess = last_tap(row_phase[26:16]) - {2'b0, vflush_last_row};
  assign vflush_start = vflush_pending && vflush_wait == '0;
  assign vflush_fire = vflush_running;
  assign vflush_row_end = vflush_running && vflush_column == out_width - 11'd1;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      row <= '0;
      out_row <= '0;
      row_phase <= PHASE_START;
      row_produces <= 1'b0;
      vflush_pending <= 1'b0;
      vflush_running <= 1'b0;
      vflush_wait <= '0;
      vflush_column <= '0;
      vflush_last_row <= '0;
    end else begin
      if (h_valid) begin
        row <= row_now;
        row_produces <= produces_now;
        if (h_side.first_column && h_side.first_row) begin
          out_row <= '0;
          row_phase <= PHASE_START;
        end
        if (h_side.last_column && produces_now) begin
          out_row <= (h_side.first_column && h_side.first_row ? 10'd0 : out_row) + 10'd1;
          row_phase <= (h_side.first_column && h_side.first_row ? PHASE_START : row_phase)
                       + PHASE_STEP;
        end
        if (h_side.last_column && h_side.last_row) begin
          vflush_pending <= 1'b1;
          vflush_wait <= 3'(FLUSH_GAP);
          vflush_last_row <= row_now;
        end
      end

      // Run a flush row only while its taps need at most two clamped rows, so
      // that a short frame cannot hang the scaler.
      if (vflush_pending && vflush_wait != '0) vflush_wait <= vflush_wait - 3'd1;
      if (vflush_start) begin
        if (out_row < out_height && out_width != '0
            && (vflush_excess == 12'd1 || vflush_excess == 12'd2)) begin
          vflush_running <= 1'b1;
          vflush_column <= '0;
        end
        vflush_pending <= 1'b0;
      end
      if (vflush_running) begin
        vflush_column <= vflush_column + 11'd1;
        if (vflush_row_end) begin
          vflush_running <= 1'b0;
          vflush_pending <= 1'b1;
          vflush_wait <= 3'(FLUSH_GAP);
          out_row <= out_row + 10'd1;
          row_phase <= row_phase + PHASE_STEP;
        end
      end
    end
  end

  // keep five rows per column word, oldest in the low byte
  logic [8*(TAPS-1)-1:0] line [LINE_DEPTH];
  logic [LINE_BITS-1:0] read_address;
  logic [8*(TAPS-1)-1:0] read_data;
  logic write_enable;
  logic [LINE_BITS-1:0] write_address;
  logic [8*(TAPS-1)-1:0] write_data;

  assign read_address = vflush_running ? vflush_column[LINE_BITS-1:0] : h_side.column[LINE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (write_enable) line[write_address] <= write_data;
    read_data <= line[read_address];
  end

  // register the vertical stage with the read address
  logic a_valid;
  logic a_flush;
  logic [7:0] a_value;
  logic [LINE_BITS-1:0] a_column;
  logic a_produces;
  logic a_prefill;
  logic [1:0] a_excess;
  logic [4:0] a_phase;
  logic a_first_column, a_last_column, a_first_row, a_last_row;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      a_valid <= 1'b0;
      a_flush <= 1'b0;
    end else begin
      a_valid <= h_valid;
      a_flush <= vflush_fire;
    end
    a_value <= h_value;
    a_column <= read_address;
    a_produces <= produces_now;
    a_prefill <= row_now == '0;
    a_excess <= vflush_excess[1:0];
    a_phase <= row_phase[15:11];
    a_first_column <= vflush_running ? vflush_column == '0 : h_side.first_column;
    a_last_column <= vflush_running ? vflush_row_end : h_side.last_column;
    a_first_row <= out_row == '0;
    a_last_row <= out_row == out_height - 10'd1;
  end

  // Register the line buffer output before any logic, because the EBR
  // clock-to-output delay takes half the cycle.
  logic v_valid;
  logic v_flush;
  logic [7:0] v_value;
  logic [LINE_BITS-1:0] v_column;
  logic v_produces;
  logic v_prefill;
  logic [1:0] v_excess;
  logic [4:0] v_phase;
  logic v_first_column, v_last_column, v_first_row, v_last_row;
  logic [8*(TAPS-1)-1:0] held_data;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      v_valid <= 1'b0;
      v_flush <= 1'b0;
    end else begin
      v_valid <= a_valid;
      v_flush <= a_flush;
    end
    v_value <= a_value;
    v_column <= a_column;
    v_produces <= a_produces;
    v_prefill <= a_prefill;
    v_excess <= a_excess;
    v_phase <= a_phase;
    v_first_column <= a_first_column;
    v_last_column <= a_last_column;
    v_first_row <= a_first_row;
    v_last_row <= a_last_row;
    held_data <= read_data;
  end

  // forward the two write-backs that the read could not see
  logic [1:0] forward_valid;
  logic [LINE_BITS-1:0] forward_address [2];
  logic [8*(TAPS-1)-1:0] forward_data [2];
  logic [7:0] stored [TAPS-1];

  always_ff @(posedge clk) begin
    forward_valid <= {forward_valid[0], write_enable};
    forward_address[0] <= write_address;
    forward_address[1] <= forward_address[0];
    forward_data[0] <= write_data;
    forward_data[1] <= forward_data[0];
  end

  always_comb begin
    for (int t = 0; t < TAPS - 1; t++) begin
      if (forward_valid[0] && forward_address[0] == v_column) stored[t] = forward_data[0][8*t +: 8];
      else if (forward_valid[1] && forward_address[1] == v_column) stored[t] = forward_data[1][8*t +: 8];
      else stored[t] = held_data[8*t +: 8];
    end
  end

  // shift the column word, or fill it from row 0
  always_comb begin
    write_enable = v_valid;
    write_address = v_column;
    for (int t = 0; t < TAPS - 1; t++) begin
      if (v_prefill || t == TAPS - 2) write_data[8*t +: 8] = v_value;
      else write_data[8*t +: 8] = stored[t+1];
    end
  end

  // select the vertical taps
  typedef struct packed {
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
  } vertical_side_t;

  logic vertical_valid;
  logic [7:0] vertical_taps [TAPS];
  vertical_side_t vertical_side;

  always_comb begin
    vertical_valid = (v_valid && v_produces) || v_flush;
    for (int t = 0; t < TAPS; t++) begin
      if (!v_flush) vertical_taps[t] = t == TAPS - 1 ? v_value : stored[t];
      else if (t + 32'(v_excess) - 1 >= TAPS - 1) vertical_taps[t] = stored[TAPS-2];
      else vertical_taps[t] = stored[t + 32'(v_excess) - 1];
    end
    vertical_side = {v_first_column, v_last_column, v_first_row, v_last_row};
  end

  logic result_valid;
  logic vertical_busy;
  logic [7:0] result_value;
  vertical_side_t result_side;

  kb_scaler_filter #(.SIDE_BITS($bits(vertical_side_t))) vertical_filter (
    .clk,
    .rst,
    .clear(restart),
    .in_valid(vertical_valid),
    .in_taps(vertical_taps),
    .in_phase(v_phase),
    .in_side(vertical_side),
    .out_valid(result_valid),
    .out_value(result_value),
    .out_side(result_side),
    .busy(vertical_busy)
  );

  assign out_valid = result_valid;
  assign out_pixel.luma = result_value;
  assign out_pixel.first_column = result_side.first_column;
  assign out_pixel.last_column = result_side.last_column;
  assign out_pixel.first_row = result_side.first_row;
  assign out_pixel.last_row = result_side.last_row;

  // collect the pending work
  assign busy = source_valid || flush_armed || flush_due != '0 || horizontal_valid || horizontal_busy
                || a_valid || a_flush || v_valid || v_flush || vflush_pending || vflush_running || vertical_busy;

endmodule
