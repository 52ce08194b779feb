// Video output
module kb_video_out
  import kb_pkg::*;
  import kb_front_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic fifo_reset,
  input  logic fifo_valid,
  output logic fifo_ready,
  input  passthrough_word_t fifo_data,
  input  logic [OUTPUT_FIFO_ADDRESS_BITS+1:0] fifo_level,

  input  logic [5:0] config_gap,

  input  logic handoff_reset,
  input  logic handoff_valid,
  input  frame_number_t handoff_frame,
  input  frame_flags_t handoff_flags,
  input  logic [15:0] handoff_count,
  input  logic [31:0] handoff_crc,
  output logic [11:0] record_address,
  input  logic [7:0] record_byte,
  output logic answer_valid,
  output logic answer_accept,

  output logic video_pclk,
  output logic [9:0] video_data,
  output logic video_lv,
  output logic video_fv,

  output header_report_t report,
  output logic report_toggle
);

  localparam logic [15:0] DEFAULT_PERIOD = 16'd1650;

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] data);
    logic [31:0] result;
    result = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ (result[0] ? 32'hEDB88320 : 32'd0);
    return result;
  endfunction

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_FILL,
    READ_PASS,
    READ_DROP
  } read_state_t;

  read_state_t read_state;

  // Observe the crossing reset through two flops
  logic [1:0] fifo_reset_sync;
  logic fifo_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fifo_reset_sync <= '1;
    else
      fifo_reset_sync <= {fifo_reset_sync[0], fifo_reset};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign fifo_reset_seen = fifo_reset_sync[1];

  // Observe the crossing reset through two flops
  logic [1:0] handoff_reset_sync;
  logic handoff_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      handoff_reset_sync <= '1;
    else
      handoff_reset_sync <= {handoff_reset_sync[0], handoff_reset};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign handoff_reset_seen = handoff_reset_sync[1];

  // Timeline
  logic frame_active;
  logic stream_phase;
  logic [10:0] line;
  logic [15:0] since;
  logic [15:0] period;
  logic [26:0] elapsed;
  logic [26:0] last_start;
  logic [10:0] height;
  logic [10:0] width;
  logic [5:0] gap;
  logic [10:0] stream_line;
  logic lv_last;
  logic engine_cut;

  // Start clear at configuration, because these two flops have no reset
  /* verilator lint_off PROCASSINIT */
  logic lost = 1'b0;
  logic pending_last = 1'b0;
  /* verilator lint_on PROCASSINIT */
  frame_number_t frame_number;

  logic [10:0] line_gap_end;
  logic [10:0] line_deadline;
  logic [10:0] line_fv_low;
  logic [10:0] line_after;

  assign line_gap_end = height + 11'(gap);
  assign line_deadline = line_gap_end + 11'd1;
  assign line_fv_low = line_gap_end + 11'd5;
  assign line_after = line_gap_end + 11'd6;

  // Reader
  logic head_start;
  logic pop;
  logic popped_start;
  logic popped_end;
  logic popped_rise;
  logic protected_lines;
  logic beyond_height;
  logic restart;
  logic refuse;
  logic begin_frame;
  logic filled;

  assign head_start = fifo_valid && fifo_data.frame_start;
  assign protected_lines = frame_active && beyond_height;
  assign restart = read_state == READ_IDLE && head_start && !protected_lines && !fifo_reset_seen;
  assign refuse = read_state == READ_IDLE && head_start && protected_lines && !fifo_reset_seen;
  assign begin_frame = read_state == READ_FILL && !fifo_reset_seen && fifo_valid && filled;

  always_comb begin
    fifo_ready = 1'b0;
    if (!rst && !fifo_reset_seen)
      case (read_state)
        READ_IDLE: fifo_ready = !head_start || refuse;
        READ_FILL: fifo_ready = begin_frame;
        default: fifo_ready = !head_start;
      endcase
  end

  assign pop = fifo_ready && fifo_valid;
  assign popped_start = pop && fifo_data.frame_start;
  assign popped_end = pop && fifo_data.frame_end;
  assign popped_rise = pop && fifo_data.lv && !lv_last;

  // Line starts
  logic stream_start;
  logic virtual_start;
  logic line_start;
  logic [10:0] next_line;
  logic frame_over;
  logic deadline;
  logic grid_due;

  // Compare the next line number a cycle ahead. A line lasts at least two
  // clocks, so the flags are settled before the next line start.
  logic next_is_deadline;
  logic next_is_after;
  logic next_is_embedded;
  logic next_has_fv;
  logic this_is_embedded;
  logic this_has_fv;

  assign stream_start = read_state == READ_PASS && stream_phase && popped_rise
      && !popped_start && line < height;
  assign virtual_start = frame_active && !stream_phase && grid_due;
  assign next_line = line + 1'b1;
  assign frame_over = virtual_start && next_is_after;
  assign line_start = stream_start || (virtual_start && !frame_over);
  assign deadline = virtual_start && next_is_deadline;

  // Line grid after the stream
  // Once the stream has ended, line n starts (n - 1) x P clocks after line 1,
  // where P is the average period of the frame's own lines rounded to a
  // whole clock. A restoring divider and three rounding steps find P in
  // 30 clocks, and the seek then skips grid points that have passed.
  typedef enum logic [1:0] {
    GRID_OFF,
    GRID_DIVIDE,
    GRID_SEEK,
    GRID_RUN
  } grid_state_t;

  grid_state_t grid_state;
  logic [26:0] grid_target;
  logic [26:0] quotient;
  logic [11:0] remainder;
  logic [11:0] remainder_shifted;
  logic [10:0] divisor;
  logic [4:0] divide_step;
  logic stream_end;
  logic round_up;
  logic round_up_taken;
  logic saturated;
  logic [15:0] grid_period;
  logic [26:0] grid_base;
  logic [26:0] grid_base_taken;
  logic seek_step;
  logic grid_due_ahead;

  assign stream_end = stream_phase && ((stream_start && next_line == height)
      || (read_state == READ_PASS && (popped_end || head_start)));
  assign remainder_shifted = {remainder[10:0], last_start[5'd26 - divide_step]};
  assign round_up = {remainder, 1'b0} >= {2'b00, divisor};
  assign saturated = |quotient[26:16] || (&quotient[15:0] && round_up_taken);
  assign grid_period = divisor == '0 ? period
      : saturated ? 16'hFFFF : quotient[15:0] + 16'(round_up_taken);
  assign grid_base = divisor == '0 || saturated ? last_start
      : last_start - 27'(remainder) + (round_up_taken ? 27'(divisor) : 27'd0);
  assign grid_due = grid_state == GRID_RUN && grid_due_ahead;
  assign seek_step = grid_state == GRID_SEEK && divide_step == '0 && grid_target <= elapsed + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grid_state <= GRID_OFF;
      elapsed <= '0;
      last_start <= '0;
      period <= DEFAULT_PERIOD;
      grid_target <= '0;
      quotient <= '0;
      remainder <= '0;
      divisor <= '0;
      divide_step <= '0;
      round_up_taken <= 1'b0;
      grid_base_taken <= '0;
      grid_due_ahead <= 1'b0;
    end else begin
      // Compare a clock ahead. The grid leaves the seek at least two clocks
      // before its next position, so no position is missed.
      grid_due_ahead <= elapsed + 1'b1 == grid_target;

      // Count clocks from the start of line 1
      if (begin_frame) begin
        elapsed <= 27'd1;
        last_start <= '0;
      end else begin
        if (elapsed != '1)
          elapsed <= elapsed + 1'b1;
        if (stream_start)
          last_start <= elapsed;
      end

      case (grid_state)
        GRID_DIVIDE: begin
          if (remainder_shifted >= 12'(divisor)) begin
            remainder <= remainder_shifted - 12'(divisor);
            quotient <= {quotient[25:0], 1'b1};
          end else begin
            remainder <= remainder_shifted;
            quotient <= {quotient[25:0], 1'b0};
          end
          divide_step <= divide_step + 1'b1;
          if (divide_step == 5'd26 || divisor == '0) begin
            divide_step <= 5'd27;
            grid_state <= GRID_SEEK;
          end
        end

        // Round, place line L + 1, then skip grid points that passed meanwhile
        GRID_SEEK: begin
          case (divide_step)
            5'd27: begin
              round_up_taken <= round_up;
              divide_step <= 5'd28;
            end
            5'd28: begin
              period <= grid_period;
              grid_base_taken <= grid_base;
              divide_step <= 5'd29;
            end
            5'd29: begin
              grid_target <= grid_base_taken + 27'(period);
              divide_step <= '0;
            end
            default: begin
              if (seek_step)
                grid_target <= grid_target + 27'(period);
              else
                grid_state <= GRID_RUN;
            end
          endcase
        end

        GRID_RUN: begin
          if (grid_due)
            grid_target <= grid_target + 27'(period);
        end

        default: ;
      endcase

      // Divide the clocks from line 1 to the last stream line by the lines between
      if (begin_frame || !frame_active) begin
        grid_state <= GRID_OFF;
      end else if (stream_end) begin
        grid_state <= GRID_DIVIDE;
        quotient <= '0;
        remainder <= '0;
        divide_step <= '0;
        divisor <= stream_start ? line : line - 1'b1;
      end
    end
  end

  // Deadline decision
  logic match;
  logic answered;
  logic [8:0] record_limit;
  logic count_fits;
  logic use_records;
  logic could_accept;
  logic answer_late;
  frame_flags_t decided_flags;
  logic [15:0] decided_count;
  logic [31:0] crc_start;

  assign match = handoff_valid && !handoff_reset_seen && !answered && handoff_frame == frame_number;
  assign record_limit = width[10:2] - 1'b1 > 9'd256 ? 9'd256 : 9'(width[10:2] - 1'b1);
  assign count_fits = handoff_count <= 16'(record_limit);
  assign use_records = match && !handoff_flags[FLAG_WITHHELD] && count_fits;
  assign could_accept = frame_active && line < line_deadline && handoff_frame == frame_number;
  assign answer_late = handoff_valid && !handoff_reset_seen && !answered && !could_accept && !rst;

  always_comb begin
    decided_flags = '0;
    decided_count = '0;
    if (match) begin
      decided_flags[7:0] = handoff_flags[7:0];
      if (!count_fits && !handoff_flags[FLAG_WITHHELD]) begin
        decided_flags[FLAG_WITHHELD] = 1'b1;
        decided_flags[FLAG_DETECTION_LIMIT] = 1'b1;
      end
      if (use_records)
        decided_count = handoff_count;
    end else begin
      decided_flags[FLAG_WITHHELD] = 1'b1;
      decided_flags[FLAG_LATE] = 1'b1;
      decided_flags[FLAG_ENGINE_ABORT] = engine_cut || handoff_reset_seen;
    end
    decided_flags[FLAG_PREVIOUS_LOST] = lost;
  end

  assign crc_start = use_records ? handoff_crc : 32'hFFFFFFFF;

  always_comb begin
    answer_valid = 1'b0;
    answer_accept = 1'b0;
    if (!rst && deadline && match) begin
      answer_valid = 1'b1;
      answer_accept = 1'b1;
    end else if (answer_late && !(deadline && match)) begin
      answer_valid = 1'b1;
    end
  end

  // Embedded lines
  logic embedded_line;
  logic embedded_byte;
  logic [12:0] byte_index;
  logic [12:0] byte_now;
  logic [31:0] crc_state;
  frame_flags_t header_flags;
  logic [15:0] header_count;
  logic [12:0] records_end;
  logic [7:0] header_byte;
  logic [7:0] data_byte;

  // Take the line from the timeline alone, because stream line starts never
  // fall in the gap or embedded lines.
  logic inside_width;
  logic in_header;
  logic in_records;

  assign embedded_line = frame_active && (virtual_start ? next_is_embedded : this_is_embedded);
  assign embedded_byte = embedded_line && (virtual_start || inside_width);
  assign byte_now = deadline ? 13'd0 : byte_index;
  assign records_end = 13'd16 + {header_count[8:0], 4'd0};

  // Present the next record byte's address in the cycle one is taken, so the
  // RAM's one-cycle read keeps up with one byte per clock.
  logic [11:0] records_taken;
  logic record_taken;

  assign record_taken = embedded_byte && !deadline && in_records;
  assign record_address = record_taken ? records_taken + 1'b1 : records_taken;

  always_comb begin
    case (byte_now[3:0])
      4'd0: header_byte = 8'h4B;
      4'd1: header_byte = 8'h42;
      4'd2: header_byte = 8'h01;
      4'd3: header_byte = 8'h00;
      4'd4: header_byte = frame_number[7:0];
      4'd5: header_byte = frame_number[15:8];
      4'd6: header_byte = frame_number[23:16];
      4'd7: header_byte = frame_number[31:24];
      4'd8: header_byte = header_flags[7:0];
      4'd9: header_byte = header_flags[15:8];
      4'd10: header_byte = header_count[7:0];
      4'd11: header_byte = header_count[15:8];
      4'd12: header_byte = ~crc_state[7:0];
      4'd13: header_byte = ~crc_state[15:8];
      4'd14: header_byte = ~crc_state[23:16];
      default: header_byte = ~crc_state[31:24];
    endcase
  end

  always_comb begin
    if (deadline || in_header)
      data_byte = header_byte;
    else if (in_records)
      data_byte = record_byte;
    else
      data_byte = 8'h00;
  end

  // Frames that get no header
  logic capture_cut;
  logic lose_now;

  assign capture_cut = fifo_reset_seen && frame_active && line <= height
      && (stream_phase || read_state == READ_PASS);
  logic marked_lost;
  logic pending;
  logic header_done;

  // Take the receiver's mark of a start it could not pass through from bit 15 of the W word
  assign marked_lost = read_state == READ_PASS && pop && stream_phase && line == 11'd1
      && since == 16'd2 && fifo_data.side[15];
  assign lose_now = refuse || (restart && frame_active) || capture_cut || marked_lost
      || (fifo_reset_seen && read_state == READ_FILL);
  assign pending = read_state == READ_FILL || (frame_active && !header_done);

  // Keep the lost-frame flag through an output reset, and add to it a frame
  // that the reset cuts before its header is out. rst is sampled as data
  // here. It stays asserted for at least three clocks after a stopped output
  // clock returns, so the cut is still recorded after a clock loss.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    pending_last <= pending;
    if (rst)
      lost <= lost || pending_last;
    else if (lose_now)
      lost <= 1'b1;
    else if (deadline)
      lost <= 1'b0;
  end
  /* verilator lint_on SYNCASYNCNET */

  // Passthrough sample
  logic pass_sample;
  logic stream_line_inside;
  logic next_stream_line_inside;

  // Compare both candidates of the stream line number from registers only,
  // so the compares run beside the read decision rather than after it.
  assign stream_line_inside = stream_line <= height;
  assign next_stream_line_inside = stream_line < height;
  assign pass_sample = pop && fifo_data.lv && (begin_frame
      || (read_state == READ_PASS && frame_active && !embedded_line && !frame_over
          && (popped_rise ? next_stream_line_inside : stream_line_inside)
          && (virtual_start ? next_has_fv : this_has_fv)));

  // Pixel bus before the output registers
  logic fv_next;
  logic lv_next;
  logic [9:0] data_next;
  logic fv_stage;
  logic lv_stage;
  logic [9:0] data_stage;

  always_comb begin
    fv_next = begin_frame || (frame_active && !frame_over
        && (virtual_start ? next_has_fv : this_has_fv));
    lv_next = 1'b0;
    data_next = '0;
    if (pass_sample) begin
      lv_next = 1'b1;
      data_next = fifo_data.sample;
    end else if (embedded_byte) begin
      lv_next = 1'b1;
      data_next = {data_byte, 2'b00};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_state <= READ_IDLE;
      frame_active <= 1'b0;
      stream_phase <= 1'b0;
      line <= '0;
      beyond_height <= 1'b0;
      since <= '0;
      next_is_deadline <= 1'b0;
      next_is_after <= 1'b0;
      next_is_embedded <= 1'b0;
      next_has_fv <= 1'b0;
      this_is_embedded <= 1'b0;
      this_has_fv <= 1'b0;
      inside_width <= 1'b0;
      in_header <= 1'b0;
      in_records <= 1'b0;
      filled <= 1'b0;
      header_done <= 1'b0;
      height <= 11'd720;
      width <= 11'd1280;
      gap <= 6'd20;
      stream_line <= '0;
      lv_last <= 1'b0;
      engine_cut <= 1'b0;
      frame_number <= '0;
      answered <= 1'b0;
      byte_index <= '0;
      crc_state <= '1;
      header_flags <= '0;
      header_count <= '0;
      records_taken <= '0;
      report <= '0;
      report_toggle <= 1'b0;
      fv_stage <= 1'b0;
      lv_stage <= 1'b0;
      data_stage <= '0;
    end else begin
      fv_stage <= fv_next;
      lv_stage <= lv_next;
      data_stage <= data_next;

      if (pop)
        lv_last <= fifo_data.lv;
      else
        lv_last <= 1'b0;

      // Answer each handoff once
      if (answer_valid)
        answered <= 1'b1;
      else if (!handoff_valid)
        answered <= 1'b0;

      // Reader
      case (read_state)
        READ_IDLE: begin
          if (refuse) begin
            read_state <= READ_DROP;
          end else if (restart) begin
            read_state <= READ_FILL;
            frame_active <= 1'b0;
          end
        end
        READ_FILL: begin
          if (begin_frame)
            read_state <= READ_PASS;
        end
        READ_PASS: begin
          if (popped_end || head_start)
            read_state <= READ_IDLE;
        end
        default: begin
          if (popped_end || (head_start && !pop))
            read_state <= READ_IDLE;
        end
      endcase

      // Count clocks since the line start
      if (line_start || begin_frame)
        since <= 16'd1;
      else if (since != 16'hFFFF)
        since <= since + 1'b1;
      filled <= fifo_level >= (OUTPUT_FIFO_ADDRESS_BITS + 2)'(PASSTHROUGH_FILL);

      // Flags of the next line and of the bytes ahead
      next_is_deadline <= next_line == line_deadline;
      next_is_after <= next_line == line_after;
      next_is_embedded <= next_line >= line_deadline && next_line < line_fv_low;
      next_has_fv <= next_line < line_fv_low;
      if (begin_frame) begin
        this_is_embedded <= 1'b0;
        this_has_fv <= 1'b1;
      end else if (line_start) begin
        this_is_embedded <= next_is_embedded;
        this_has_fv <= next_has_fv;
      end
      inside_width <= (line_start || begin_frame ? 16'd1 : since + 1'b1) < 16'(width);

      if (begin_frame) begin
        frame_active <= 1'b1;
        stream_phase <= 1'b1;
        line <= 11'd1;
        beyond_height <= 1'b0;
        stream_line <= 11'd1;
        gap <= config_gap;
        frame_number[15:0] <= fifo_data.side;
        engine_cut <= handoff_reset_seen;
      end else begin
        if (popped_rise)
          stream_line <= stream_line == 11'h7FF ? stream_line : stream_line + 1'b1;

        // Take the frame number and geometry from the words after the start
        if (read_state == READ_PASS && pop && stream_phase && line == 11'd1) begin
          case (since)
            16'd1: frame_number[31:16] <= fifo_data.side;
            16'd2: width <= fifo_data.side[10:0];
            16'd3: height <= fifo_data.side[10:0];
            default: ;
          endcase
        end

        // End the stream at line H or early on a short frame
        if (stream_end)
          stream_phase <= 1'b0;

        // Advance the line, also over grid lines that passed before the grid was known
        if (stream_start || (seek_step && next_line < line_deadline)
            || (virtual_start && !frame_over)) begin
          line <= next_line;
          beyond_height <= next_line > height;
        end

        if (frame_over)
          frame_active <= 1'b0;

        if (frame_active && handoff_reset_seen && line < line_deadline)
          engine_cut <= 1'b1;
      end

      // Cut a frame whose capture side is reset while its video is passed
      if (fifo_reset_seen) begin
        read_state <= READ_IDLE;
        if (capture_cut)
          frame_active <= 1'b0;
      end

      // Note when the header has left
      if (begin_frame)
        header_done <= 1'b0;
      else if (embedded_byte && !deadline && byte_index == 13'd15)
        header_done <= 1'b1;

      // Header
      if (deadline) begin
        header_flags <= decided_flags;
        header_count <= decided_count;
        crc_state <= crc_byte(crc_start, 8'h4B);
        byte_index <= 13'd1;
        in_header <= 1'b1;
        in_records <= 1'b0;
        records_taken <= '0;
        report.frame_number <= frame_number;
        report.flags <= decided_flags;
        report.record_count <= decided_count;
        report_toggle <= !report_toggle;
      end else if (embedded_byte) begin
        byte_index <= byte_index + 1'b1;
        in_header <= byte_index + 1'b1 < 13'd16;
        in_records <= byte_index + 1'b1 >= 13'd16 && byte_index + 1'b1 < records_end;
        if (byte_now < 13'd12)
          crc_state <= crc_byte(crc_state, header_byte);
        if (record_taken)
          records_taken <= records_taken + 1'b1;
      end
    end
  end

  // Output registers and forwarded clock
  kb_pin_output #(.WIDTH(12)) pins (
    .clk(clk),
    .rst(rst),
    .value({fv_stage, lv_stage, data_stage}),
    .pin({video_fv, video_lv, video_data})
  );

  kb_clock_forward clock_pin (
    .clk(clk),
    .rst(rst),
    .pin(video_pclk)
  );

endmodule
