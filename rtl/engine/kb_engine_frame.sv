// Engine frame controller
module kb_engine_frame
  import kb_pkg::*;
#(
  parameter int UNITS = 4,
  parameter int EARLY_UNITS = 2,
  parameter int LATE_UNITS = LATE_LANES,
  parameter int ABORT_CYCLES = 64,
  parameter int GEOMETRY_WAIT = 64
) (
  input  logic                          clk,
  input  logic                          rst,

  // luma front end marks
  input  logic                          mark_valid,
  input  frame_mark_t                   mark,
  input  tagged_geometry_t              mark_geometry,
  output logic                          luma_ready,

  // configuration from the control domain
  input  engine_setting_t               config_in,
  input  logic                          load_request,
  output logic                          engine_idle,

  // engine units
  output logic                          frame_start,
  output logic                          frame_abort,
  output frame_config_t                 frame_config,
  input  logic [UNITS-1:0]              unit_done,
  input  logic [SCALES-1:0]             strip_overrun,
  input  logic [EARLY_UNITS-1:0][31:0]  early_count,
  input  logic [LATE_UNITS-1:0][31:0]   late_count,

  // grouping
  output logic                          group_finish,
  input  logic                          group_idle,
  input  logic                          group_done,
  input  logic                          group_limit,
  input  logic                          detection_limit,
  input  logic [15:0]                   record_count,
  input  logic [31:0]                   record_crc,
  input  logic [15:0]                   raw_detections,

  // record handoff
  output logic                          commit_valid,
  input  logic                          commit_ready,
  output frame_number_t                 commit_frame,
  output frame_flags_t                  commit_flags,
  output logic [15:0]                   commit_count,
  output logic [31:0]                   commit_crc,

  // frame report
  output logic                          report_valid,
  output frame_report_t                 report
);

  localparam int COUNTERS = EARLY_UNITS + LATE_UNITS;

  typedef enum logic [2:0] {
    S_WAIT,
    S_START,
    S_RUN,
    S_FLUSH,
    S_GROUP,
    S_COMMIT,
    S_REPORT,
    S_ABORT
  } state_t;

  state_t        state;
  state_t        after_abort;
  logic [$clog2(ABORT_CYCLES+1)-1:0] abort_count;
  logic          scanning;
  logic          aborted;
  logic          clean;
  frame_flags_t  flags;
  logic [15:0]   count;
  logic [31:0]   crc;
  logic [$clog2(COUNTERS+1)-1:0] counter_index;
  logic [31:0]   early_sum;
  logic [31:0]   late_sum;

  logic          frame_open;
  logic          start_needs_abort;
  logic          mark_take;
  logic          take_start;
  logic          take_end;
  logic          take_abort;
  frame_flags_t  event_flags;
  logic          event_abort;
  frame_flags_t  next_flags;

  assign frame_open = state == S_RUN || state == S_FLUSH || state == S_GROUP || state == S_COMMIT;

  // A registered copy keeps the units' done flags off the luma ready path, which
  // spans the device. It lags by a cycle, so a START in that cycle takes an abort.
  logic units_done;
  always_ff @(posedge clk) units_done <= !rst && (&unit_done);
  assign start_needs_abort = frame_open || (!clean && !units_done);

  // sizes of the START in view
  // The match is registered to keep the tag compare off the luma ready path.
  // It is formed only while a START waits untaken, so it always belongs to
  // the START in view. A START whose sizes never come is taken unscanned.
  logic start_waiting;
  logic start_matched;
  logic start_lost;
  logic [$clog2(GEOMETRY_WAIT+1)-1:0] start_wait;
  geometry_t start_geometry;

  assign start_waiting = mark_valid && mark.kind == MARK_START && !mark_take;

  always_ff @(posedge clk)
    if (rst) begin
      start_matched <= 1'b0;
      start_lost <= 1'b0;
      start_wait <= '0;
    end else begin
      start_matched <= start_waiting && mark_geometry.tag == mark.frame_number[GEOMETRY_TAG_BITS-1:0];
      start_lost <= start_waiting && start_wait == ($clog2(GEOMETRY_WAIT+1))'(GEOMETRY_WAIT);
      if (!start_waiting)
        start_wait <= '0;
      else if (start_wait != ($clog2(GEOMETRY_WAIT+1))'(GEOMETRY_WAIT))
        start_wait <= start_wait + 1'b1;
    end

  always_ff @(posedge clk) start_geometry <= mark_geometry.geometry;

  // hold a START that must wait for an abort or for its sizes
  always_comb begin
    luma_ready = 1'b0;
    if (!rst && (state == S_WAIT || frame_open))
      luma_ready = !(mark_valid && mark.kind == MARK_START
                     && (start_needs_abort || !(start_matched || start_lost)));
  end

  assign mark_take = mark_valid && luma_ready;
  assign take_start = mark_take && mark.kind == MARK_START;
  assign take_end = mark_take && mark.kind == MARK_END;
  assign take_abort = mark_take && mark.kind == MARK_ABORT;

  // withheld reasons found this cycle
  // A frame that is not scanned takes only MALFORMED, which describes its
  // input. The strips keep their timing through it and may overrun without
  // a reader, and there is no scan to cut.
  always_comb begin
    event_flags = '0;
    event_abort = 1'b0;
    if ((state == S_RUN || state == S_FLUSH) && scanning) begin
      if (|strip_overrun)
        event_flags[FLAG_OVERRUN] = 1'b1;
      if (detection_limit)
        event_flags[FLAG_DETECTION_LIMIT] = 1'b1;
    end
    if (state == S_RUN) begin
      if ((take_end || take_abort) && mark.malformed)
        event_flags[FLAG_MALFORMED] = 1'b1;
      if (take_abort && !mark.malformed && scanning)
        event_flags[FLAG_ENGINE_ABORT] = 1'b1;
    end
    if (event_flags != '0) begin
      event_flags[FLAG_WITHHELD] = 1'b1;
      event_abort = scanning && !aborted;
    end
    next_flags = flags | event_flags;
  end

  // a START waiting in the commit state drops the frame rather than racing it
  assign commit_valid = state == S_COMMIT && !(mark_valid && mark.kind == MARK_START);
  assign commit_frame = report.frame_number;
  assign commit_flags = flags;
  assign commit_count = flags[FLAG_WITHHELD] ? 16'd0 : count;
  assign commit_crc = flags[FLAG_WITHHELD] ? 32'hFFFFFFFF : crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_WAIT;
      after_abort <= S_WAIT;
      abort_count <= '0;
      scanning <= 1'b0;
      aborted <= 1'b0;
      clean <= 1'b1;
      flags <= '0;
      count <= '0;
      crc <= 32'hFFFFFFFF;
      counter_index <= '0;
      early_sum <= '0;
      late_sum <= '0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      frame_config <= '0;
      group_finish <= 1'b0;
      report_valid <= 1'b0;
      report <= '0;
      engine_idle <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      group_finish <= 1'b0;
      report_valid <= 1'b0;

      engine_idle <= load_request && state != S_ABORT
                     && !((state == S_START || frame_open) && scanning && !aborted);

      case (state)
        S_WAIT: begin
          if (take_start) begin
            frame_config.width <= start_geometry.width;
            frame_config.height <= start_geometry.height;
            frame_config.stage_count <= config_in.stage_count;
            frame_config.black_level <= config_in.black_level;
            frame_config.gain <= config_in.gain;
            frame_config.scan_enable <= config_in.scan_enable && !load_request && start_matched;
            scanning <= config_in.scan_enable && !load_request && start_matched;
            aborted <= 1'b0;
            clean <= 1'b0;
            flags <= '0;
            if (!(config_in.scan_enable && !load_request)) begin
              flags[FLAG_WITHHELD] <= 1'b1;
              flags[FLAG_NO_MODEL] <= 1'b1;
            end else if (!start_matched) begin
              flags[FLAG_WITHHELD] <= 1'b1;
              flags[FLAG_ENGINE_ABORT] <= 1'b1;
            end
            count <= '0;
            crc <= 32'hFFFFFFFF;
            report.frame_number <= mark.frame_number;
            frame_start <= 1'b1;
            state <= S_START;
          end
        end

        S_START: state <= S_RUN;

        S_RUN: begin
          flags <= next_flags;
          if (event_abort)
            aborted <= 1'b1;
          if (event_abort) begin
            frame_abort <= 1'b1;
            abort_count <= ($clog2(ABORT_CYCLES+1))'(ABORT_CYCLES);
            after_abort <= state_t'((take_end || take_abort) ? S_COMMIT : S_RUN);
            state <= S_ABORT;
          end else if (take_end || take_abort) begin
            state <= state_t'(next_flags[FLAG_WITHHELD] ? S_COMMIT : S_FLUSH);
          end
        end

        S_FLUSH: begin
          flags <= next_flags;
          if (event_abort) begin
            aborted <= 1'b1;
            frame_abort <= 1'b1;
            abort_count <= ($clog2(ABORT_CYCLES+1))'(ABORT_CYCLES);
            after_abort <= S_COMMIT;
            state <= S_ABORT;
          end else if (&unit_done && group_idle) begin
            group_finish <= 1'b1;
            state <= S_GROUP;
          end
        end

        S_GROUP: begin
          if (group_done) begin
            count <= record_count;
            crc <= record_crc;
            if (group_limit) begin
              flags[FLAG_WITHHELD] <= 1'b1;
              flags[FLAG_DETECTION_LIMIT] <= 1'b1;
            end
            state <= S_COMMIT;
          end
        end

        // hand off, then add up the evaluation counters
        S_COMMIT: begin
          if (commit_ready) begin
            report.flags <= flags;
            report.raw_detections <= raw_detections;
            early_sum <= '0;
            late_sum <= '0;
            counter_index <= '0;
            state <= S_REPORT;
          end
        end

        S_REPORT: begin
          if (int'(counter_index) < EARLY_UNITS)
            early_sum <= early_sum + early_count[counter_index];
          else if (int'(counter_index) < COUNTERS)
            late_sum <= late_sum + late_count[int'(counter_index) - EARLY_UNITS];
          if (int'(counter_index) == COUNTERS) begin
            report.early_evaluations <= early_sum;
            report.late_evaluations <= late_sum;
            report_valid <= 1'b1;
            state <= S_WAIT;
          end else begin
            counter_index <= counter_index + 1'b1;
          end
        end

        S_ABORT: begin
          if (abort_count == 0) begin
            state <= after_abort;
            if (after_abort == S_WAIT)
              clean <= 1'b1;
          end else begin
            abort_count <= abort_count - 1'b1;
          end
        end

        default: state <= S_WAIT;
      endcase

      // a START before the handoff drops the open frame
      if (mark_valid && mark.kind == MARK_START && start_needs_abort
          && (state == S_WAIT || frame_open)) begin
        frame_abort <= 1'b1;
        group_finish <= 1'b0;
        abort_count <= ($clog2(ABORT_CYCLES+1))'(ABORT_CYCLES);
        after_abort <= S_WAIT;
        state <= S_ABORT;
      end
    end
  end

endmodule
