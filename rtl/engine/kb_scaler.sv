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

  localparam logic [4:0] FIRST_PHASE = PHASE_START[15:11];
  localparam logic [15:0] FRACTION_STEP = PHASE_STEP[15:0];
  localparam logic [16:0] SECOND_FRACTION = {1'b0, PHASE_START[15:0]} + {1'b0, FRACTION_STEP};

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

  if (SCALE < 1 || SCALE >= SCALES) begin : g_scale_check
    $error("kb_scaler: SCALE %0d out of range", SCALE);
  end

  // Only the phase fraction is kept. Each pass counts the samples that its
  // pending output still needs, which assumes n = 0 for the first output and
  // a step of one or two.
  if (PHASE_START[26:16] != '0 || PHASE_STEP[26:16] != 11'd1) begin : g_phase_check
    $error("kb_scaler: the phase constants need a whole part of 0 and a step of 1");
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
  /* verilator lint_off ASCRANGE */
  logic [0:TAPS-1][7:0] window;
  logic [0:TAPS-1][7:0] window_next;
  /* verilator lint_on ASCRANGE */

  always_comb begin
    window_next = window;
    if (source_valid) begin
      for (int t = 0; t < TAPS - 1; t++) window_next[t] = source.first_column ? source.luma : window[t+1];
      window_next[TAPS-1] = source.luma;
    end
  end

  always_ff @(posedge clk) window <= window_next;

  // follow the pending output of the row
  logic [1:0] lag;
  logic [4:0] phase;
  logic [15:0] next_fraction;
  logic next_skip;
  logic [10:0] columns_left;
  logic row_fresh;
  logic row_first, row_last;
  logic [16:0] advanced;
  logic main_fire;

  assign advanced = {1'b0, next_fraction} + {1'b0, FRACTION_STEP};
  assign main_fire = source_valid && !source.first_column && lag == 2'd1 && columns_left != '0;

  always_ff @(posedge clk) begin
    if (source_valid && source.first_column) begin
      lag <= 2'd3;
      phase <= FIRST_PHASE;
      next_fraction <= SECOND_FRACTION[15:0];
      next_skip <= SECOND_FRACTION[16];
      columns_left <= out_width;
      row_fresh <= 1'b1;
      row_first <= source.first_row;
      row_last <= source.last_row;
    end else if (main_fire) begin
      lag <= next_skip ? 2'd2 : 2'd1;
      phase <= next_fraction[15:11];
      next_fraction <= advanced[15:0];
      next_skip <= advanced[16];
      columns_left <= columns_left - 11'd1;
      row_fresh <= 1'b0;
    end else if (source_valid) begin
      lag <= lag - 2'd1;
    end
  end

  // flush the outputs past the row end
  logic flush_armed;
  /* verilator lint_off ASCRANGE */
  logic [0:TAPS-1][7:0] flush_window;
  /* verilator lint_on ASCRANGE */

  always_ff @(posedge clk) begin
    if (rst || restart) flush_armed <= 1'b0;
    else flush_armed <= source_valid && source.last_column;
  end

  // Shift the copied window by one place a cycle, replicating the last sample,
  // but hold it in the arming cycle when the first excess is 1. The flush
  // outputs then always take the taps one place on.
  always_ff @(posedge clk) begin
    if (source_valid && source.last_column) begin
      flush_window <= window_next;
    end else if (!flush_armed || lag[1]) begin
      for (int t = 0; t < TAPS - 1; t++) flush_window[t] <= flush_window[t+1];
    end
  end

  // Decide both flush outputs in the arming cycle from the state after the
  // last sample. The excess of the first is the lag, and the second follows
  // one or two samples later. They fire two and three cycles after the last
  // sample, before the next row can have a main output.
  logic [1:0] flush_due;
  logic [4:0] flush_phases [2];
  logic flush_first_column;
  logic [1:0] flush_last_column;
  logic flush_row_first, flush_row_last;
  logic flush_fire;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      flush_due <= '0;
    end else if (flush_armed) begin
      flush_due[0] <= columns_left != '0 && (lag == 2'd1 || lag == 2'd2);
      flush_due[1] <= columns_left > 11'd1 && lag == 2'd1 && !next_skip;
    end else begin
      flush_due <= {1'b0, flush_due[1]};
    end

    if (flush_armed) begin
      flush_phases[0] <= phase;
      flush_phases[1] <= next_fraction[15:11];
      flush_first_column <= row_fresh;
      flush_last_column <= {columns_left == 11'd2, columns_left == 11'd1};
      flush_row_first <= row_first;
      flush_row_last <= row_last;
    end else begin
      flush_phases[0] <= flush_phases[1];
      flush_first_column <= 1'b0;
      flush_last_column <= {1'b0, flush_last_column[1]};
    end
  end

  assign flush_fire = flush_due[0] && !main_fire;

  // select the horizontal taps
  typedef struct packed {
    logic first_column;
    logic last_column;
    logic first_row;
    logic last_row;
  } side_t;

  logic horizontal_valid;
  logic [7:0] horizontal_taps [TAPS];
  logic [4:0] horizontal_phase;
  side_t horizontal_side;

  always_ff @(posedge clk) begin
    if (rst || restart) horizontal_valid <= 1'b0;
    else horizontal_valid <= main_fire || flush_fire;

    if (main_fire) begin
      for (int t = 0; t < TAPS - 1; t++) horizontal_taps[t] <= window[t+1];
      horizontal_taps[TAPS-1] <= source.luma;
      horizontal_phase <= phase;
      horizontal_side <= {row_fresh, columns_left == 11'd1, row_first, row_last};
    end else begin
      for (int t = 0; t < TAPS - 1; t++) horizontal_taps[t] <= flush_window[t+1];
      horizontal_taps[TAPS-1] <= flush_window[TAPS-1];
      horizontal_phase <= flush_phases[0];
      horizontal_side <= {flush_first_column, flush_last_column[0], flush_row_first, flush_row_last};
    end
  end

  logic h_valid;
  logic horizontal_busy;
  logic [7:0] h_value;
  side_t h_side;

  kb_scaler_filter #(.SIDE_BITS($bits(side_t))) horizontal_filter (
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

  // Follow the rows of the vertical pass. The lag saturates once it has gone
  // below zero, so a row that missed its output never produces one later.
  logic [2:0] row_lag;
  logic [4:0] row_phase;
  logic [15:0] row_fraction;
  logic row_skip;
  logic [9:0] rows_left;
  logic top_row;
  logic row_zero;
  logic row_produces;

  logic [2:0] lag_now;
  logic produces_now;
  logic prefill_now;
  logic [16:0] row_advanced;
  logic row_advance;

  always_comb begin
    lag_now = row_lag;
    produces_now = row_produces;
    prefill_now = row_zero;
    if (h_valid && h_side.first_column) begin
      if (h_side.first_row) lag_now = 3'd3;
      else if (!row_lag[2]) lag_now = row_lag - 3'd1;
      produces_now = lag_now == '0 && rows_left != '0;
      prefill_now = h_side.first_row;
    end
  end

  // flush the rows past the frame end
  logic vflush_pending;
  logic vflush_running;
  logic [2:0] vflush_wait;
  logic vflush_start;
  logic vflush_row_end;
  logic [LINE_BITS-1:0] line_column;
  logic [LINE_BITS-1:0] read_column;
  logic [LINE_BITS:0] column_after;

  assign read_column = h_valid && h_side.first_column && !vflush_running ? '0 : line_column;
  assign column_after = {1'b0, read_column} + 1'b1;
  assign vflush_start = vflush_pending && vflush_wait == '0;
  assign vflush_row_end = vflush_running && 11'(column_after) == out_width;
  assign row_advance = (h_valid && h_side.last_column && produces_now) || vflush_row_end;
  assign row_advanced = {1'b0, row_fraction} + {1'b0, FRACTION_STEP};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      row_lag <= 3'd3;
      row_phase <= FIRST_PHASE;
      row_fraction <= SECOND_FRACTION[15:0];
      row_skip <= SECOND_FRACTION[16];
      rows_left <= rst ? '0 : frame_start ? frame_config.height[SCALE] : out_height;
      top_row <= 1'b1;
      row_zero <= 1'b1;
      row_produces <= 1'b0;
      vflush_pending <= 1'b0;
      vflush_running <= 1'b0;
      vflush_wait <= '0;
    end else begin
      if (h_valid) begin
        row_zero <= prefill_now;
        row_produces <= produces_now;
        if (h_side.first_column) row_lag <= lag_now;
        if (h_side.last_column && h_side.last_row) begin
          vflush_pending <= 1'b1;
          vflush_wait <= 3'(FLUSH_GAP);
        end
      end

      // Run a flush row only while its taps need at most two clamped rows, so
      // that a short frame cannot hang the scaler.
      if (vflush_pending && vflush_wait != '0) vflush_wait <= vflush_wait - 3'd1;
      if (vflush_start) begin
        if (rows_left != '0 && out_width != '0 && (row_lag == 3'd1 || row_lag == 3'd2)) vflush_running <= 1'b1;
        vflush_pending <= 1'b0;
      end
      if (vflush_row_end) begin
        vflush_running <= 1'b0;
        vflush_pending <= 1'b1;
        vflush_wait <= 3'(FLUSH_GAP);
      end

      // advance to the next output row, or start again at row 0
      if (row_advance) begin
        row_lag <= (vflush_running ? row_lag : 3'd0) + (row_skip ? 3'd2 : 3'd1);
        row_phase <= row_fraction[15:11];
        row_fraction <= row_advanced[15:0];
        row_skip <= row_advanced[16];
        rows_left <= rows_left - 10'd1;
        top_row <= 1'b0;
      end
      if (h_valid && h_side.first_column && h_side.first_row) begin
        row_lag <= 3'd3;
        row_phase <= FIRST_PHASE;
        row_fraction <= SECOND_FRACTION[15:0];
        row_skip <= SECOND_FRACTION[16];
        rows_left <= out_height;
        top_row <= 1'b1;
      end
    end
  end

  // count the columns of the line buffer, from 0 at each first column
  always_ff @(posedge clk) begin
    if (rst || restart || vflush_start) line_column <= '0;
    else if (h_valid || vflush_running) line_column <= column_after[LINE_BITS-1:0];
  end

  // Keep five rows per column word, oldest in the low byte. The forwarding
  // below replaces a read that collides with a write, so synthesis is spared
  // the logic that keeps the old data.
  (* no_rw_check *)
  logic [8*(TAPS-1)-1:0] line [LINE_DEPTH];
  logic [8*(TAPS-1)-1:0] read_data;
  logic write_enable;
  logic [LINE_BITS-1:0] write_address;
  logic [8*(TAPS-1)-1:0] write_data;

  always_ff @(posedge clk) begin
    if (write_enable) line[write_address] <= write_data;
    read_data <= line[read_column];
  end

  // register the vertical stage with the read address
  logic a_valid;
  logic a_flush;
  logic [7:0] a_value;
  logic [LINE_BITS-1:0] a_column;
  logic a_produces;
  logic a_prefill;
  logic a_shift;
  logic [4:0] a_phase;
  logic a_first_column, a_last_column, a_first_row, a_last_row;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      a_valid <= 1'b0;
      a_flush <= 1'b0;
    end else begin
      a_valid <= h_valid;
      a_flush <= vflush_running;
    end
    a_value <= h_value;
    a_column <= read_column;
    a_produces <= produces_now;
    a_prefill <= prefill_now;
    a_shift <= vflush_running && row_lag[1];
    a_phase <= row_phase;
    a_first_column <= vflush_running ? !a_flush : h_side.first_column;
    a_last_column <= vflush_running ? vflush_row_end : h_side.last_column;
    a_first_row <= top_row;
    a_last_row <= rows_left == 10'd1;
  end

  // A read issued in the cycle of a write-back to the same column misses it.
  // In a frame of the configured sizes that happens only for rows of one
  // column, two cycles apart, so that write-back is forwarded into the
  // register that takes the read data.
  logic forward_hit;
  logic [8*(TAPS-1)-1:0] forward_data;

  always_ff @(posedge clk) begin
    forward_hit <= write_enable && write_address == read_column;
    forward_data <= write_data;
  end

  logic v_valid;
  logic v_flush;
  logic [7:0] v_value;
  logic [LINE_BITS-1:0] v_column;
  logic v_produces;
  logic v_prefill;
  logic v_shift;
  logic [4:0] v_phase;
  logic v_first_column, v_last_column, v_first_row, v_last_row;
  logic [7:0] stored [TAPS-1];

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
    v_shift <= a_shift;
    v_phase <= a_phase;
    v_first_column <= a_first_column;
    v_last_column <= a_last_column;
    v_first_row <= a_first_row;
    v_last_row <= a_last_row;
    for (int t = 0; t < TAPS - 1; t++) stored[t] <= forward_hit ? forward_data[8*t +: 8] : read_data[8*t +: 8];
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

  // select the vertical taps, one row on for a flush with excess 2
  logic vertical_valid;
  logic [7:0] vertical_taps [TAPS];
  side_t vertical_side;

  always_comb begin
    vertical_valid = (v_valid && v_produces) || v_flush;
    for (int t = 0; t < TAPS - 2; t++) vertical_taps[t] = v_shift ? stored[t+1] : stored[t];
    vertical_taps[TAPS-2] = stored[TAPS-2];
    vertical_taps[TAPS-1] = v_flush ? stored[TAPS-2] : v_value;
    vertical_side = {v_first_column, v_last_column, v_first_row, v_last_row};
  end

  logic result_valid;
  logic vertical_busy;
  logic [7:0] result_value;
  side_t result_side;

  kb_scaler_filter #(.SIDE_BITS($bits(side_t))) vertical_filter (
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
