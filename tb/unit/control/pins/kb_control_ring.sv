// Control area pin ring
module kb_control_ring
  import kb_pkg::*;
(
  input  logic osc_25m,
  input  logic sensor_pclk,
  input  logic [9:0] sensor_data,
  input  logic sensor_lv,
  input  logic sensor_fv,
  output logic video_pclk,
  output logic [9:0] video_data,
  output logic video_lv,
  output logic video_fv,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output tri   spi_miso,
  output logic irq_n,
  output logic sensor_reset_n
);

  logic clk_engine, clk_control, engine_pll_lock, clk_output, clk_capture, sensor_pll_lock;
  logic sensor_pll_reset;
  logic capture_hold, engine_hold, output_hold;
  logic rst_control, rst_control_async, rst_capture, rst_engine, rst_output;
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

  kb_clocks clocks (.*);
  kb_resets resets (.*);

  // stand-ins for the engine, capture and output domains
  logic engine_idle;
  logic load_request;
  engine_setting_t engine_setting;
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
  logic header_report_toggle;
  header_report_t header_report;
  logic spi_miso_data;
  logic spi_miso_enable;

  always_ff @(posedge clk_engine)
    if (rst_engine) begin
      engine_idle <= 1'b0;
      engine_report_valid <= 1'b0;
      engine_report <= '0;
      luma_report_toggle <= 1'b0;
      luma_report <= '0;
    end else begin
      engine_idle <= load_request;
      engine_report_valid <= engine_setting_update || model_write_valid;
      engine_report <= 128'(engine_setting) ^ 128'(model_write);
      luma_report_toggle <= luma_report_toggle ^ engine_setting_update;
      luma_report <= {36'(model_write), engine_setting};
    end

  logic [9:0] capture_data;
  logic capture_lv;
  logic capture_fv;
  logic [$bits(capture_report_t)-1:0] capture_folded;

  // Fold the scale sizes into the report width, so that every bit is kept
  always_comb begin
    capture_folded = $bits(capture_report_t)'(sensor_data);
    for (int base = 0; base < $bits(capture_config_t); base += $bits(capture_report_t))
      capture_folded ^= $bits(capture_report_t)'(capture_config >> base);
  end

  always_ff @(posedge clk_capture)
    if (rst_capture) begin
      capture_data <= '0;
      capture_lv <= 1'b0;
      capture_fv <= 1'b0;
      capture_report_toggle <= 1'b0;
      capture_report <= '0;
    end else begin
      capture_data <= sensor_data;
      capture_lv <= sensor_lv;
      capture_fv <= sensor_fv;
      capture_report_toggle <= capture_report_toggle ^ (capture_config_update || (sensor_fv && !capture_fv));
      capture_report <= capture_folded;
    end

  always_ff @(posedge clk_output)
    if (rst_output) begin
      video_data <= '0;
      video_lv <= 1'b0;
      video_fv <= 1'b0;
      header_report_toggle <= 1'b0;
      header_report <= '0;
    end else begin
      video_data <= capture_data ^ output_config[9:0];
      video_lv <= capture_lv;
      video_fv <= capture_fv;
      header_report_toggle <= header_report_toggle ^ (output_config_update || (capture_fv && !video_fv));
      header_report <= {output_config, 36'(capture_data)};
    end

  assign video_pclk = clk_output;

  kb_control control (
    .clk(clk_control),
    .rst(rst_control),
    .rst_async(rst_control_async),
    .spi_miso(spi_miso_data),
    .*
  );

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

endmodule
