// Sensor input, luma front end and video output
module kb_front
  import kb_pkg::*;
  import kb_front_pkg::*;
(
  // capture domain
  input  logic clk_capture,
  input  logic rst_capture,
  input  logic [9:0] sensor_data,
  input  logic sensor_lv,
  input  logic sensor_fv,
  input  capture_config_t capture_config,
  output capture_report_t capture_report,
  output logic capture_report_toggle,

  // capture-to-engine crossing
  input  logic rst_capture_engine_write,
  input  logic rst_capture_engine_read,

  // engine domain
  input  logic clk_engine,
  input  logic rst_engine,
  input  logic [9:0] black_level,
  input  logic [11:0] gain,
  input  logic luma_ready,
  output logic pixel_valid,
  output pixel_t pixel,
  output logic mark_valid,
  output frame_mark_t mark,
  output tagged_geometry_t mark_geometry,
  output luma_report_t luma_report,
  output logic luma_report_toggle,

  // capture-to-output crossing
  input  logic rst_capture_output_write,
  input  logic rst_capture_output_read,

  // output domain
  input  logic clk_output,
  input  logic rst_output,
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
  output header_report_t header_report,
  output logic header_report_toggle
);

  // Sensor receiver
  logic engine_write_valid;
  logic engine_write_ready;
  capture_word_t engine_write_data;
  logic output_write_valid;
  logic output_write_ready;
  passthrough_word_t output_write_data;
  logic frame_started;
  tagged_geometry_t frame_geometry;

  kb_sensor_rx receiver (
    .clk(clk_capture),
    .rst(rst_capture),
    .sensor_data(sensor_data),
    .sensor_lv(sensor_lv),
    .sensor_fv(sensor_fv),
    .capture_config(capture_config),
    .engine_fifo_reset(rst_capture_engine_write),
    .engine_write_valid(engine_write_valid),
    .engine_write_ready(engine_write_ready),
    .engine_write_data(engine_write_data),
    .output_fifo_reset(rst_capture_output_write),
    .output_write_valid(output_write_valid),
    .output_write_ready(output_write_ready),
    .output_write_data(output_write_data),
    .report(capture_report),
    .report_toggle(capture_report_toggle),
    .frame_started(frame_started),
    .frame_geometry(frame_geometry)
  );

  // Frame sizes to the engine
  // They cross beside the stream and are reset with it. The engine matches
  // them to a START by the tag, so the two paths may differ in latency.
  /* verilator lint_off PINCONNECTEMPTY */
  kb_snapshot #(.WIDTH($bits(tagged_geometry_t))) geometry_crossing (
    .clk_send(clk_capture),
    .rst_send(rst_capture_engine_write),
    .send_valid(frame_started),
    .send_ready(),
    .send_data(frame_geometry),
    .clk_receive(clk_engine),
    .rst_receive(rst_capture_engine_read),
    .receive_update(),
    .receive_data(mark_geometry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture to engine
  logic engine_read_valid;
  logic engine_read_ready;
  capture_word_t engine_read_data;

  kb_video_fifo #(
    .WIDTH($bits(capture_word_t)),
    .ADDRESS_BITS(ENGINE_FIFO_ADDRESS_BITS)
  ) engine_fifo (
    .clk_write(clk_capture),
    .rst_write(rst_capture_engine_write),
    .write_valid(engine_write_valid),
    .write_ready(engine_write_ready),
    .write_data(engine_write_data),
    .clk_read(clk_engine),
    .rst_read(rst_capture_engine_read),
    .read_valid(engine_read_valid),
    .read_ready(engine_read_ready),
    .read_data(engine_read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_level()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  kb_luma_front luma (
    .clk(clk_engine),
    .rst(rst_engine),
    .fifo_reset(rst_capture_engine_read),
    .fifo_valid(engine_read_valid),
    .fifo_ready(engine_read_ready),
    .fifo_data(engine_read_data),
    .black_level(black_level),
    .gain(gain),
    .ready(luma_ready),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .mark_valid(mark_valid),
    .mark(mark),
    .report(luma_report),
    .report_toggle(luma_report_toggle)
  );

  // Capture to output
  logic passthrough_valid;
  logic passthrough_ready;
  passthrough_word_t passthrough_data;
  logic [OUTPUT_FIFO_ADDRESS_BITS+1:0] passthrough_level;

  kb_video_fifo #(
    .WIDTH($bits(passthrough_word_t)),
    .ADDRESS_BITS(OUTPUT_FIFO_ADDRESS_BITS)
  ) output_fifo (
    .clk_write(clk_capture),
    .rst_write(rst_capture_output_write),
    .write_valid(output_write_valid),
    .write_ready(output_write_ready),
    .write_data(output_write_data),
    .clk_read(clk_output),
    .rst_read(rst_capture_output_read),
    .read_valid(passthrough_valid),
    .read_ready(passthrough_ready),
    .read_data(passthrough_data),
    .read_level(passthrough_level)
  );

  kb_video_out video (
    .clk(clk_output),
    .rst(rst_output),
    .fifo_reset(rst_capture_output_read),
    .fifo_valid(passthrough_valid),
    .fifo_ready(passthrough_ready),
    .fifo_data(passthrough_data),
    .fifo_level(passthrough_level),
    .config_gap(config_gap),
    .handoff_reset(handoff_reset),
    .handoff_valid(handoff_valid),
    .handoff_frame(handoff_frame),
    .handoff_flags(handoff_flags),
    .handoff_count(handoff_count),
    .handoff_crc(handoff_crc),
    .record_address(record_address),
    .record_byte(record_byte),
    .answer_valid(answer_valid),
    .answer_accept(answer_accept),
    .video_pclk(video_pclk),
    .video_data(video_data),
    .video_lv(video_lv),
    .video_fv(video_fv),
    .report(header_report),
    .report_toggle(header_report_toggle)
  );

endmodule
