// Detection coprocessor top level
module kb_top
  import kb_pkg::*;
(
  // sensor input
  input  logic       sensor_pclk,
  input  logic [9:0] sensor_data,
  input  logic       sensor_lv,
  input  logic       sensor_fv,

  // video output
  output logic       video_pclk,
  output logic [9:0] video_data,
  output logic       video_lv,
  output logic       video_fv,

  // register bus and side band
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output tri         spi_miso,
  output logic       irq_n,
  output logic       sensor_reset_n,

  input  logic       osc_25m
);

  logic clk_engine, clk_control, clk_output, clk_capture;
  logic engine_pll_lock, sensor_pll_lock, sensor_pll_reset;

  logic rst_control, rst_control_async, rst_capture, rst_engine, rst_output;
  logic capture_hold, engine_hold, output_hold;
  logic capture_in_reset, engine_in_reset, output_in_reset;
  logic rst_capture_engine_write, rst_capture_engine_read;
  logic rst_capture_output_write, rst_capture_output_read;
  logic rst_engine_output_send, rst_engine_output_receive;
  logic rst_control_engine_send, rst_control_engine_receive;
  logic rst_control_capture_send, rst_control_capture_receive;
  logic rst_control_output_send, rst_control_output_receive;
  logic rst_engine_control_send, rst_engine_control_receive;
  logic rst_capture_control_send, rst_capture_control_receive;
  logic rst_output_control_send, rst_output_control_receive;

  // clocks and resets
  kb_clocks clocks (
    .osc_25m,
    .sensor_pclk,
    .sensor_pll_reset,
    .clk_engine,
    .clk_control,
    .engine_pll_lock,
    .clk_output,
    .clk_capture,
    .sensor_pll_lock
  );

  kb_resets resets (
    .clk_control,
    .clk_capture,
    .clk_engine,
    .clk_output,
    .engine_pll_lock,
    .capture_hold,
    .engine_hold,
    .output_hold,
    .rst_control,
    .rst_control_async,
    .rst_capture,
    .rst_engine,
    .rst_output,
    .capture_in_reset,
    .engine_in_reset,
    .output_in_reset,
    .rst_capture_engine_write,
    .rst_capture_engine_read,
    .rst_capture_output_write,
    .rst_capture_output_read,
    .rst_engine_output_send,
    .rst_engine_output_receive,
    .rst_control_engine_send,
    .rst_control_engine_receive,
    .rst_control_capture_send,
    .rst_control_capture_receive,
    .rst_control_output_send,
    .rst_control_output_receive,
    .rst_engine_control_send,
    .rst_engine_control_receive,
    .rst_capture_control_send,
    .rst_capture_control_receive,
    .rst_output_control_send,
    .rst_output_control_receive
  );

  // control domain
  logic spi_miso_data, spi_miso_enable;
  logic engine_idle, load_request;
  engine_setting_t engine_setting;

  // Each domain takes its configuration up at a frame start, so the update strobes go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic engine_setting_update;
  logic model_write_valid;
  model_write_t model_write;
  logic engine_report_valid;
  frame_report_t engine_report;
  logic luma_report_toggle;
  luma_report_t luma_report;
  capture_config_t capture_config;
  logic capture_config_update;
  logic capture_report_toggle;
  capture_report_t capture_report;
  output_config_t output_config;
  logic output_config_update;
  /* verilator lint_on UNUSEDSIGNAL */
  logic header_report_toggle;
  header_report_t header_report;

  kb_control control (
    .clk (clk_control),
    .rst (rst_control),
    .rst_async (rst_control_async),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso (spi_miso_data),
    .spi_miso_enable,
    .irq_n,
    .sensor_reset_n,
    .sensor_pclk,
    .sensor_pll_lock,
    .sensor_pll_reset,
    .capture_hold,
    .engine_hold,
    .output_hold,
    .capture_in_reset,
    .engine_in_reset,
    .output_in_reset,
    .rst_control_engine_send,
    .rst_control_capture_send,
    .rst_control_output_send,
    .rst_engine_control_receive,
    .rst_capture_control_receive,
    .rst_output_control_receive,
    .clk_engine,
    .rst_control_engine_receive,
    .rst_engine_control_send,
    .engine_idle,
    .load_request,
    .engine_setting,
    .engine_setting_update,
    .model_write_valid,
    .model_write,
    .engine_report_valid,
    .engine_report,
    .luma_report_toggle,
    .luma_report,
    .clk_capture,
    .rst_control_capture_receive,
    .rst_capture_control_send,
    .capture_config,
    .capture_config_update,
    .capture_report_toggle,
    .capture_report,
    .clk_output,
    .rst_control_output_receive,
    .rst_output_control_send,
    .output_config,
    .output_config_update,
    .header_report_toggle,
    .header_report
  );

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

  // capture, luma front end and video output
  logic luma_ready, pixel_valid, mark_valid;
  pixel_t pixel;
  frame_mark_t mark;
  tagged_geometry_t mark_geometry;

  // The front end takes only the luma settings of the engine's frame configuration
  /* verilator lint_off UNUSEDSIGNAL */
  frame_config_t frame_config;
  /* verilator lint_on UNUSEDSIGNAL */

  logic handoff_valid;
  frame_number_t handoff_frame;
  frame_flags_t handoff_flags;
  logic [15:0] handoff_count;
  logic [31:0] handoff_crc;
  logic [11:0] record_address;
  logic [7:0] record_byte;
  logic answer_valid, answer_accept;

  kb_front front (
    .clk_capture,
    .rst_capture,
    .sensor_data,
    .sensor_lv,
    .sensor_fv,
    .capture_config,
    .capture_report,
    .capture_report_toggle,
    .rst_capture_engine_write,
    .rst_capture_engine_read,
    .clk_engine,
    .rst_engine,
    .black_level (frame_config.black_level),
    .gain (frame_config.gain),
    .luma_ready,
    .pixel_valid,
    .pixel,
    .mark_valid,
    .mark,
    .mark_geometry,
    .luma_report,
    .luma_report_toggle,
    .rst_capture_output_write,
    .rst_capture_output_read,
    .clk_output,
    .rst_output,
    .config_gap (output_config.gap),
    .handoff_reset (rst_engine_output_receive),
    .handoff_valid,
    .handoff_frame,
    .handoff_flags,
    .handoff_count,
    .handoff_crc,
    .record_address,
    .record_byte,
    .answer_valid,
    .answer_accept,
    .video_pclk,
    .video_data,
    .video_lv,
    .video_fv,
    .header_report,
    .header_report_toggle
  );

  // detection engine
  logic buffer_ready, record_write;
  logic [9:0] record_write_address;
  logic [31:0] record_write_word;
  logic commit_valid, commit_ready;
  frame_number_t commit_frame;
  frame_flags_t commit_flags;
  logic [15:0] commit_count;
  logic [31:0] commit_crc;

  kb_engine engine (
    .clk (clk_engine),
    .rst (rst_engine),
    .pixel_valid,
    .pixel,
    .mark_valid,
    .mark,
    .mark_geometry,
    .luma_ready,
    .config_in (engine_setting),
    .load_request,
    .engine_idle,
    .frame_config,
    .model_write_valid,
    .model_write,
    .report_valid (engine_report_valid),
    .report (engine_report),
    .buffer_ready,
    .record_write,
    .record_write_address,
    .record_write_word,
    .commit_valid,
    .commit_ready,
    .commit_frame,
    .commit_flags,
    .commit_count,
    .commit_crc
  );

  // engine to output records
  // The output alone judges the deadline, so the engine never looks at the answer
  /* verilator lint_off UNUSEDSIGNAL */
  logic answer_seen, answer_seen_accept;
  frame_number_t answer_seen_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  kb_record_handoff handoff (
    .engine_clk (clk_engine),
    .engine_rst (rst_engine_output_send),
    .output_clk (clk_output),
    .output_rst (rst_engine_output_receive),
    .read_rst (rst_output),
    .buffer_ready,
    .record_write,
    .record_write_address,
    .record_write_word,
    .commit_valid,
    .commit_ready,
    .commit_frame,
    .commit_flags,
    .commit_count,
    .commit_crc,
    .answer_seen (answer_seen),
    .answer_seen_frame (answer_seen_frame),
    .answer_seen_accept (answer_seen_accept),
    .handoff_valid,
    .handoff_frame,
    .handoff_flags,
    .handoff_count,
    .handoff_crc,
    .record_address,
    .record_byte,
    .answer_valid,
    .answer_accept
  );

endmodule
