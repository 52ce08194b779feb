// Pin-level harness for the I/O register check
module kb_front_pins
  import kb_pkg::*;
(
  input  logic sensor_pclk,
  input  logic [9:0] sensor_data,
  input  logic sensor_lv,
  input  logic sensor_fv,
  input  logic osc_25m,
  output logic video_pclk,
  output logic [9:0] video_data,
  output logic video_lv,
  output logic video_fv,
  output logic irq_n
);

  capture_config_t capture_config;
  capture_report_t capture_report;
  logic capture_report_toggle;
  logic pixel_valid;
  pixel_t pixel;
  logic mark_valid;
  frame_mark_t mark;
  tagged_geometry_t mark_geometry;
  luma_report_t luma_report;
  logic luma_report_toggle;
  logic [11:0] record_address;
  logic answer_valid;
  logic answer_accept;
  header_report_t header_report;
  logic header_report_toggle;

  // default size, 1280 x 720, with its scale sizes
  assign capture_config.width = {11'd78, 11'd111, 11'd158, 11'd224, 11'd318, 11'd451, 11'd639, 11'd905, 11'd1280};
  assign capture_config.height = {10'd43, 10'd62, 10'd88, 10'd125, 10'd178, 10'd253, 10'd359, 10'd509, 10'd720};
  assign capture_config.fv_filter = 12'd1650;

  kb_front front (
    .clk_capture(sensor_pclk),
    .rst_capture(1'b0),
    .sensor_data(sensor_data),
    .sensor_lv(sensor_lv),
    .sensor_fv(sensor_fv),
    .capture_config(capture_config),
    .capture_report(capture_report),
    .capture_report_toggle(capture_report_toggle),
    .rst_capture_engine_write(1'b0),
    .rst_capture_engine_read(1'b0),
    .clk_engine(osc_25m),
    .rst_engine(1'b0),
    .black_level(10'd16),
    .gain(12'd256),
    .luma_ready(1'b1),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .mark_valid(mark_valid),
    .mark(mark),
    .mark_geometry(mark_geometry),
    .luma_report(luma_report),
    .luma_report_toggle(luma_report_toggle),
    .rst_capture_output_write(1'b0),
    .rst_capture_output_read(1'b0),
    .clk_output(sensor_pclk),
    .rst_output(1'b0),
    .config_gap(6'd20),
    .handoff_reset(1'b0),
    .handoff_valid(1'b0),
    .handoff_frame('0),
    .handoff_flags('0),
    .handoff_count('0),
    .handoff_crc('0),
    .record_address(record_address),
    .record_byte(record_address[7:0]),
    .answer_valid(answer_valid),
    .answer_accept(answer_accept),
    .video_pclk(video_pclk),
    .video_data(video_data),
    .video_lv(video_lv),
    .video_fv(video_fv),
    .header_report(header_report),
    .header_report_toggle(header_report_toggle)
  );

  // Fold the internal outputs into one pin so that synthesis keeps them
  logic fold_engine;
  logic fold_capture;

  always_ff @(posedge osc_25m)
    fold_engine <= ^{pixel_valid, pixel, mark_valid, mark, mark_geometry, luma_report, luma_report_toggle};

  always_ff @(posedge sensor_pclk)
    fold_capture <= ^{capture_report, capture_report_toggle, answer_valid, answer_accept,
                      header_report, header_report_toggle, fold_engine};

  assign irq_n = fold_capture;

endmodule
