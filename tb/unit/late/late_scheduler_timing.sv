// Segment scheduler timing harness
module late_scheduler_timing
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_start,
  input  logic frame_abort,
  input  frame_config_t frame_config,
  output logic frame_done,
  input  logic [1:0] survivor_valid,
  output logic [1:0] survivor_ready,
  input  survivor_t [1:0] survivor,
  input  row_t rows_written [SCALES],
  output logic [LATE_LANES-1:0] lane_valid,
  input  logic [LATE_LANES-1:0] lane_ready,
  output window_t lane_window,
  output logic lane_last,
  output row_t lane_band_top,
  output logic [3:0] lane_band_rows,
  input  logic [LATE_LANES-1:0] lane_idle,
  input  logic [LATE_LANES-1:0] lane_band_loaded,
  input  logic [LATE_LANES-1:0] lane_committed,
  output row_t [SCALES-1:0] keep_row,
  output logic [31:0] late_evaluations
);

  // Register every input
  logic held_rst;
  logic held_frame_start;
  logic held_frame_abort;
  frame_config_t held_frame_config;
  logic [1:0] held_survivor_valid;
  survivor_t [1:0] held_survivor;
  row_t held_rows_written [SCALES];
  logic [LATE_LANES-1:0] held_lane_ready;
  logic [LATE_LANES-1:0] held_lane_idle;
  logic [LATE_LANES-1:0] held_lane_band_loaded;
  logic [LATE_LANES-1:0] held_lane_committed;

  always_ff @(posedge clk) begin
    held_rst <= rst;
    held_frame_start <= frame_start;
    held_frame_abort <= frame_abort;
    held_frame_config <= frame_config;
    held_survivor_valid <= survivor_valid;
    held_survivor <= survivor;
    held_rows_written <= rows_written;
    held_lane_ready <= lane_ready;
    held_lane_idle <= lane_idle;
    held_lane_band_loaded <= lane_band_loaded;
    held_lane_committed <= lane_committed;
  end

  logic scheduler_frame_done;
  logic [1:0] scheduler_survivor_ready;
  logic [LATE_LANES-1:0] scheduler_lane_valid;
  window_t scheduler_lane_window;
  logic scheduler_lane_last;
  row_t scheduler_lane_band_top;
  logic [3:0] scheduler_lane_band_rows;
  row_t [SCALES-1:0] scheduler_keep_row;
  logic [31:0] scheduler_late_evaluations;

  kb_segment_scheduler scheduler (
    .clk,
    .rst(held_rst),
    .frame_start(held_frame_start),
    .frame_abort(held_frame_abort),
    .frame_config(held_frame_config),
    .frame_done(scheduler_frame_done),
    .survivor_valid(held_survivor_valid),
    .survivor_ready(scheduler_survivor_ready),
    .survivor(held_survivor),
    .rows_written(held_rows_written),
    .lane_valid(scheduler_lane_valid),
    .lane_ready(held_lane_ready),
    .lane_window(scheduler_lane_window),
    .lane_last(scheduler_lane_last),
    .lane_band_top(scheduler_lane_band_top),
    .lane_band_rows(scheduler_lane_band_rows),
    .lane_idle(held_lane_idle),
    .lane_band_loaded(held_lane_band_loaded),
    .lane_committed(held_lane_committed),
    .keep_row(scheduler_keep_row),
    .late_evaluations(scheduler_late_evaluations)
  );

  // Register every output
  always_ff @(posedge clk) begin
    frame_done <= scheduler_frame_done;
    survivor_ready <= scheduler_survivor_ready;
    lane_valid <= scheduler_lane_valid;
    lane_window <= scheduler_lane_window;
    lane_last <= scheduler_lane_last;
    lane_band_top <= scheduler_lane_band_top;
    lane_band_rows <= scheduler_lane_band_rows;
    keep_row <= scheduler_keep_row;
    late_evaluations <= scheduler_late_evaluations;
  end

endmodule
