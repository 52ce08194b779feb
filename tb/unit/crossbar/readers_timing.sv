// Crossbar and scanners timing harness
module readers_timing
  import kb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_start,
  input  logic            frame_abort,
  input  frame_config_t   frame_config,
  input  row_t            rows_written [SCALES],
  input  logic            model_write_valid,
  input  model_write_t    model_write,
  input  logic [1:0]      survivor_ready,
  input  logic [1:0]      detection_ready,
  input  logic [LATE_LANES-1:0] lane_request_valid,
  input  tile_request_t   lane_request_in,
  input  logic [2:0]      lane_index,
  input  tile_data_t      strip_response_in,
  input  logic [2:0]      strip_index,
  output logic [1:0]      frame_done,
  output logic [1:0][31:0] early_evaluations,
  output row_t            keep_row [2][SCALES],
  output logic [1:0]      survivor_valid,
  output survivor_t       survivor [2],
  output logic [1:0]      detection_valid,
  output window_t         detection [2],
  output logic [LATE_LANES-1:0] lane_request_ready,
  output logic [LATE_LANES-1:0] lane_response_valid,
  output tile_data_t      lane_response [LATE_LANES],
  output logic [STRIP_PORTS-1:0] strip_request_valid,
  output tile_request_t   strip_request_q [STRIP_PORTS]
);

  // Register the lane and strip sides so that the reader-to-reader paths through
  // the crossbar are the ones timed.
  logic [LATE_LANES-1:0] lane_valid_q;
  tile_request_t lane_request_q [LATE_LANES];
  tile_data_t strip_q [STRIP_PORTS];
  logic [LATE_LANES-1:0] lane_ready;
  tile_request_t strip_request [STRIP_PORTS];
  logic [STRIP_PORTS-1:0] strip_valid;

  always_ff @(posedge clk) begin
    lane_valid_q <= lane_request_valid;
    lane_request_q[lane_index] <= lane_request_in;
    strip_q[strip_index] <= strip_response_in;
    lane_request_ready <= lane_ready;
    strip_request_valid <= strip_valid;
    strip_request_q <= strip_request;
  end

  logic [1:0] request_valid;
  logic [1:0] request_ready;
  tile_request_t request [2];
  logic [1:0] response_valid;
  tile_data_t response [2];

  kb_strip_crossbar crossbar (
    .clk,
    .rst,
    .scanner_a_request_valid(request_valid[0]),
    .scanner_a_request(request[0]),
    .scanner_a_request_ready(request_ready[0]),
    .scanner_a_response_valid(response_valid[0]),
    .scanner_a_response(response[0]),
    .scanner_b_request_valid(request_valid[1]),
    .scanner_b_request(request[1]),
    .scanner_b_request_ready(request_ready[1]),
    .scanner_b_response_valid(response_valid[1]),
    .scanner_b_response(response[1]),
    .lane_request_valid(lane_valid_q),
    .lane_request(lane_request_q),
    .lane_request_ready(lane_ready),
    .lane_response_valid,
    .lane_response,
    .strip_request_valid(strip_valid),
    .strip_request,
    .strip_response(strip_q)
  );

  for (genvar s = 0; s < 2; s++) begin : g_scanner
    kb_scanner #(
      .FIRST_SCALE(s == 0 ? 0 : 1),
      .LAST_SCALE(s == 0 ? 0 : 8)
    ) scanner (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .frame_done(frame_done[s]),
      .early_evaluations(early_evaluations[s]),
      .rows_written,
      .keep_row(keep_row[s]),
      .request_valid(request_valid[s]),
      .request_ready(request_ready[s]),
      .request(request[s]),
      .response_valid(response_valid[s]),
      .response(response[s]),
      .model_write_valid,
      .model_write,
      .survivor_valid(survivor_valid[s]),
      .survivor_ready(survivor_ready[s]),
      .survivor(survivor[s]),
      .detection_valid(detection_valid[s]),
      .detection_ready(detection_ready[s]),
      .detection(detection[s])
    );
  end

endmodule
