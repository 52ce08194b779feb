// Scale 0 strip, crossbar and scanner A harness
module strip_chain_harness
  import kb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,
  input  logic          frame_abort,
  input  logic [10:0]   width,
  input  logic [9:0]    height,
  input  logic [8:0]    stage_count,
  input  logic          scan_enable,

  input  logic          pixel_valid,
  input  logic [7:0]    pixel_luma,
  input  logic          pixel_first_column,
  input  logic          pixel_last_column,
  input  logic          pixel_first_row,
  input  logic          pixel_last_row,

  input  logic          model_write_valid,
  input  logic [1:0]    model_kind,
  input  logic [7:0]    model_stage,
  input  logic [6:0]    model_pair,
  input  logic [31:0]   model_data,

  input  logic          lane_request_valid,
  input  logic [7:0]    lane_tile_row,
  input  logic [7:0]    lane_tile_column,
  output logic          lane_request_ready,
  output logic          lane_response_valid,

  output logic          survivor_valid,
  input  logic          survivor_ready,
  output logic          survivor_row_end,
  output logic [3:0]    survivor_scale,
  output logic [10:0]   survivor_x,
  output logic [9:0]    survivor_y,
  output logic [17:0]   survivor_score,

  output logic          detection_valid,
  input  logic          detection_ready,
  output logic [3:0]    detection_scale,
  output logic [10:0]   detection_x,
  output logic [9:0]    detection_y,
  output logic [17:0]   detection_score,

  output logic          frame_done,
  output logic [31:0]   early_evaluations,
  output logic          overrun,
  output logic [9:0]    keep_row_0,
  output logic [9:0]    rows_written_0
);

  frame_config_t frame_config;
  pixel_t pixel [1];
  logic pixel_valid_array [1];
  row_t rows_written_strip [1];
  row_t rows_written [SCALES];
  row_t keep_row [SCALES];
  row_t strip_keep [1][1];
  logic strip_frame_done;
  model_write_t model_write;
  survivor_t survivor;
  window_t detection;

  // scanner A tile port
  logic scanner_request_valid;
  logic scanner_request_ready;
  tile_request_t scanner_request;
  logic scanner_response_valid;
  tile_data_t scanner_response;

  // strip ports of scale 0
  logic [STRIP_PORTS-1:0] strip_request_valid;
  tile_request_t strip_request [STRIP_PORTS];
  tile_data_t strip_response [STRIP_PORTS];
  logic strip_valid [2];
  logic strip_ready [2];
  tile_request_t strip_port_request [2];
  logic strip_response_valid [2];
  tile_data_t strip_port_response [2];

  logic [LATE_LANES-1:0] lanes_valid;
  tile_request_t lanes_request [LATE_LANES];
  logic [LATE_LANES-1:0] lanes_ready;
  logic [LATE_LANES-1:0] lanes_response_valid;
  tile_data_t lanes_response [LATE_LANES];

  always_comb begin
    frame_config = '0;
    frame_config.width[0] = width;
    frame_config.height[0] = height;
    frame_config.stage_count = stage_count;
    frame_config.scan_enable = scan_enable;
    pixel[0] = '{luma: pixel_luma, first_column: pixel_first_column, last_column: pixel_last_column,
                 first_row: pixel_first_row, last_row: pixel_last_row};
    pixel_valid_array[0] = pixel_valid;
    rows_written = '{default: '0};
    rows_written[0] = rows_written_strip[0];
    strip_keep[0][0] = keep_row[0];
    lanes_valid = '0;
    lanes_valid[0] = lane_request_valid;
    for (int l = 0; l < LATE_LANES; l++) lanes_request[l] = '{scale: 4'd0, tile_row: lane_tile_row, tile_column: lane_tile_column};
    strip_valid[0] = strip_request_valid[0];
    strip_valid[1] = strip_request_valid[1];
    strip_port_request[0] = strip_request[0];
    strip_port_request[1] = strip_request[1];
    for (int p = 0; p < STRIP_PORTS; p++) strip_response[p] = '0;
    strip_response[0] = strip_port_response[0];
    strip_response[1] = strip_port_response[1];
  end

  assign model_write = '{kind: model_write_kind_t'(model_kind), stage: model_stage, pair: model_pair, data: model_data};
  assign lane_request_ready = lanes_ready[0];
  assign lane_response_valid = lanes_response_valid[0];
  assign survivor_row_end = survivor.row_end;
  assign survivor_scale = survivor.window.scale;
  assign survivor_x = survivor.window.x;
  assign survivor_y = survivor.window.y;
  assign survivor_score = survivor.window.score;
  assign detection_scale = detection.scale;
  assign detection_x = detection.x;
  assign detection_y = detection.y;
  assign detection_score = detection.score;
  assign keep_row_0 = keep_row[0];
  assign rows_written_0 = rows_written_strip[0];

  kb_strip_buffer #(.SCALE(0), .READERS(1)) strip (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .pixel_valid(pixel_valid_array),
    .pixel,
    .rows_written(rows_written_strip),
    .keep_row(strip_keep),
    .overrun,
    .frame_done(strip_frame_done),
    .request_valid(strip_valid),
    .request_ready(strip_ready),
    .request(strip_port_request),
    .response_valid(strip_response_valid),
    .response(strip_port_response)
  );

  kb_strip_crossbar crossbar (
    .clk,
    .rst,
    .scanner_a_request_valid(scanner_request_valid),
    .scanner_a_request(scanner_request),
    .scanner_a_request_ready(scanner_request_ready),
    .scanner_a_response_valid(scanner_response_valid),
    .scanner_a_response(scanner_response),
    .scanner_b_request_valid(1'b0),
    .scanner_b_request('0),
    .scanner_b_request_ready(),
    .scanner_b_response_valid(),
    .scanner_b_response(),
    .lane_request_valid(lanes_valid),
    .lane_request(lanes_request),
    .lane_request_ready(lanes_ready),
    .lane_response_valid(lanes_response_valid),
    .lane_response(lanes_response),
    .strip_request_valid,
    .strip_request,
    .strip_response
  );

  kb_scanner #(.FIRST_SCALE(0), .LAST_SCALE(0)) scanner (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .frame_done,
    .early_evaluations,
    .rows_written,
    .keep_row,
    .request_valid(scanner_request_valid),
    .request_ready(scanner_request_ready),
    .request(scanner_request),
    .response_valid(scanner_response_valid),
    .response(scanner_response),
    .model_write_valid,
    .model_write,
    .survivor_valid,
    .survivor_ready,
    .survivor,
    .detection_valid,
    .detection_ready,
    .detection
  );

  // check the strip against the crossbar's fixed timing
  // pragma translate_off
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst && strip_valid[p] && !strip_ready[p]) $error("strip port %0d refused a request", p);
    end
  end
  // pragma translate_on

endmodule
