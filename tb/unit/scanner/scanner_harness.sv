// Scanner test harness
module scanner_harness
  import kb_pkg::*;
#(
  parameter int FIRST_SCALE = 0,
  parameter int LAST_SCALE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  frame_abort,
  input  logic [SCALES*11-1:0]  width_flat,
  input  logic [SCALES*10-1:0]  height_flat,
  input  logic [8:0]            stage_count,
  input  logic                  scan_enable,
  output logic                  frame_done,
  output logic [31:0]           early_evaluations,

  input  logic [SCALES*10-1:0]  rows_written_flat,
  output logic [SCALES*10-1:0]  keep_row_flat,

  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [3:0]            request_scale,
  output logic [7:0]            request_tile_row,
  output logic [7:0]            request_tile_column,
  input  logic                  response_valid,
  input  logic [255:0]          response,

  input  logic                  model_write_valid,
  input  logic [1:0]            model_kind,
  input  logic [7:0]            model_stage,
  input  logic [6:0]            model_pair,
  input  logic [31:0]           model_data,

  output logic                  survivor_valid,
  input  logic                  survivor_ready,
  output logic                  survivor_row_end,
  output logic [3:0]            survivor_scale,
  output logic [10:0]           survivor_x,
  output logic [9:0]            survivor_y,
  output logic [17:0]           survivor_score,

  output logic                  detection_valid,
  input  logic                  detection_ready,
  output logic [3:0]            detection_scale,
  output logic [10:0]           detection_x,
  output logic [9:0]            detection_y,
  output logic [17:0]           detection_score
);

  frame_config_t frame_config;
  row_t rows_written [SCALES];
  row_t keep_row [SCALES];
  tile_request_t request;
  model_write_t model_write;
  survivor_t survivor;
  window_t detection;

  always_comb begin
    frame_config = '0;
    for (int k = 0; k < SCALES; k++) begin
      frame_config.width[k] = width_flat[11 * k +: 11];
      frame_config.height[k] = height_flat[10 * k +: 10];
      rows_written[k] = rows_written_flat[10 * k +: 10];
      keep_row_flat[10 * k +: 10] = keep_row[k];
    end
    frame_config.stage_count = stage_count;
    frame_config.scan_enable = scan_enable;
  end

  assign model_write = '{kind: model_write_kind_t'(model_kind), stage: model_stage, pair: model_pair, data: model_data};
  assign request_scale = request.scale;
  assign request_tile_row = request.tile_row;
  assign request_tile_column = request.tile_column;
  assign survivor_row_end = survivor.row_end;
  assign survivor_scale = survivor.window.scale;
  assign survivor_x = survivor.window.x;
  assign survivor_y = survivor.window.y;
  assign survivor_score = survivor.window.score;
  assign detection_scale = detection.scale;
  assign detection_x = detection.x;
  assign detection_y = detection.y;
  assign detection_score = detection.score;

  kb_scanner #(
    .FIRST_SCALE(FIRST_SCALE),
    .LAST_SCALE(LAST_SCALE)
  ) dut (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .frame_done,
    .early_evaluations,
    .rows_written,
    .keep_row,
    .request_valid,
    .request_ready,
    .request,
    .response_valid,
    .response,
    .model_write_valid,
    .model_write,
    .survivor_valid,
    .survivor_ready,
    .survivor,
    .detection_valid,
    .detection_ready,
    .detection
  );

endmodule
