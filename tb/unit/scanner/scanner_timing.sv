// Scanner timing harness
module scanner_timing
  import kb_pkg::*;
#(
  parameter int FIRST_SCALE = 0,
  parameter int LAST_SCALE = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_start,
  input  logic            frame_abort,
  input  frame_config_t   frame_config,
  input  row_t            rows_written [SCALES],
  input  logic            request_ready,
  input  logic            response_valid,
  input  tile_data_t      response,
  input  logic            model_write_valid,
  input  model_write_t    model_write,
  input  logic            survivor_ready,
  input  logic            detection_ready,
  output logic            frame_done,
  output logic [31:0]     early_evaluations,
  output row_t            keep_row [SCALES],
  output logic            request_valid,
  output tile_request_t   request,
  output logic            survivor_valid,
  output survivor_t       survivor,
  output logic            detection_valid,
  output window_t         detection
);

  // Register every input so that the scanner's paths from its ports are timed.
  logic frame_start_q;
  logic frame_abort_q;
  frame_config_t frame_config_q;
  row_t rows_written_q [SCALES];
  logic request_ready_q;
  logic response_valid_q;
  tile_data_t response_q;
  logic model_write_valid_q;
  model_write_t model_write_q;
  logic survivor_ready_q;
  logic detection_ready_q;

  always_ff @(posedge clk) begin
    frame_start_q <= frame_start;
    frame_abort_q <= frame_abort;
    frame_config_q <= frame_config;
    rows_written_q <= rows_written;
    request_ready_q <= request_ready;
    response_valid_q <= response_valid;
    response_q <= response;
    model_write_valid_q <= model_write_valid;
    model_write_q <= model_write;
    survivor_ready_q <= survivor_ready;
    detection_ready_q <= detection_ready;
  end

  kb_scanner #(
    .FIRST_SCALE(FIRST_SCALE),
    .LAST_SCALE(LAST_SCALE)
  ) scanner (
    .clk,
    .rst,
    .frame_start(frame_start_q),
    .frame_abort(frame_abort_q),
    .frame_config(frame_config_q),
    .frame_done,
    .early_evaluations,
    .rows_written(rows_written_q),
    .keep_row,
    .request_valid,
    .request_ready(request_ready_q),
    .request,
    .response_valid(response_valid_q),
    .response(response_q),
    .model_write_valid(model_write_valid_q),
    .model_write(model_write_q),
    .survivor_valid,
    .survivor_ready(survivor_ready_q),
    .survivor,
    .detection_valid,
    .detection_ready(detection_ready_q),
    .detection
  );

endmodule
