// Control domain
module kb_control
  import kb_pkg::*;
#(
  parameter int RESTART_CYCLES = 50_000,
  parameter int LOCK_TIMEOUT = 1_000_000
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_async,

  // SPI and side-band pins
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic spi_miso_enable,
  output logic irq_n,
  output logic sensor_reset_n,

  // sensor clock
  input  logic sensor_pclk,
  input  logic sensor_pll_lock,
  output logic sensor_pll_reset,

  // domain resets
  output logic capture_hold,
  output logic engine_hold,
  output logic output_hold,
  input  logic capture_in_reset,
  input  logic engine_in_reset,
  input  logic output_in_reset,

  // control ends of the crossings
  input  logic rst_control_engine_send,
  input  logic rst_control_capture_send,
  input  logic rst_control_output_send,
  input  logic rst_engine_control_receive,
  input  logic rst_capture_control_receive,
  input  logic rst_output_control_receive,

  // engine domain
  input  logic clk_engine,
  input  logic rst_control_engine_receive,
  input  logic rst_engine_control_send,
  input  logic engine_idle,
  output logic load_request,
  output engine_setting_t engine_setting,
  output logic engine_setting_update,
  output logic model_write_valid,
  output model_write_t model_write,
  input  logic engine_report_valid,
  input  frame_report_t engine_report,
  input  logic luma_report_toggle,
  input  luma_report_t luma_report,

  // capture domain
  input  logic clk_capture,
  input  logic rst_control_capture_receive,
  input  logic rst_capture_control_send,
  output capture_config_t capture_config,
  output logic capture_config_update,
  input  logic capture_report_toggle,
  input  capture_report_t capture_report,

  // output domain
  input  logic clk_output,
  input  logic rst_control_output_receive,
  input  logic rst_output_control_send,
  output output_config_t output_config,
  output logic output_config_update,
  input  logic header_report_toggle,
  input  header_report_t header_report
);

  // SPI slave
  logic bus_write_valid;
  logic [15:0] bus_write_address;
  logic [31:0] bus_write_data;
  logic bus_read_valid;
  logic [15:0] bus_read_address;
  logic [31:0] bus_read_data;

  kb_spi_slave spi (
    .clk,
    .rst,
    .rst_async,
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .spi_miso_enable,
    .write_valid(bus_write_valid),
    .write_address(bus_write_address),
    .write_data(bus_write_data),
    .read_valid(bus_read_valid),
    .read_address(bus_read_address),
    .read_data(bus_read_data)
  );

  // sensor clock monitor
  logic sensor_active;
  logic sensor_locked;
  logic loss_hold;
  logic clock_loss;

  kb_clock_monitor #(
    .RESTART_CYCLES(RESTART_CYCLES),
    .LOCK_TIMEOUT(LOCK_TIMEOUT)
  ) monitor (
    .clk,
    .rst,
    .rst_request(rst_async),
    .sensor_pclk,
    .sensor_pll_lock,
    .sensor_active,
    .sensor_locked,
    .sensor_pll_reset,
    .loss_hold,
    .loss_event(clock_loss)
  );

  // status crossings into the control domain
  logic engine_idle_seen;
  logic engine_report_update;
  frame_report_t engine_report_seen;
  luma_report_t luma_report_seen;
  logic capture_report_update;
  capture_report_t capture_report_seen;
  logic header_report_update;
  header_report_t header_report_seen;

  kb_sync idle_sync (
    .clk,
    .rst(rst_engine_control_receive),
    .d(engine_idle),
    .q(engine_idle_seen)
  );

  // Turn each report toggle into a pulse in its own domain. The pulse is
  // masked while the crossing is in reset, so a toggle that moved meanwhile
  // is not taken for a new report.
  logic luma_toggle_last;
  logic capture_toggle_last;
  logic header_toggle_last;
  logic luma_report_valid;
  logic capture_report_valid;
  logic header_report_valid;

  always_ff @(posedge clk_engine) luma_toggle_last <= luma_report_toggle;
  always_ff @(posedge clk_capture) capture_toggle_last <= capture_report_toggle;
  always_ff @(posedge clk_output) header_toggle_last <= header_report_toggle;

  assign luma_report_valid = !rst_engine_control_send && luma_report_toggle != luma_toggle_last;
  assign capture_report_valid = !rst_capture_control_send && capture_report_toggle != capture_toggle_last;
  assign header_report_valid = !rst_output_control_send && header_report_toggle != header_toggle_last;

  /* verilator lint_off PINCONNECTEMPTY */
  kb_snapshot #(.WIDTH($bits(frame_report_t)), .BUFFERED(1'b1)) engine_report_crossing (
    .clk_send(clk_engine),
    .rst_send(rst_engine_control_send),
    .send_valid(engine_report_valid),
    .send_ready(),
    .send_data(engine_report),
    .clk_receive(clk),
    .rst_receive(rst_engine_control_receive),
    .receive_update(engine_report_update),
    .receive_data(engine_report_seen)
  );

  kb_snapshot #(.WIDTH($bits(luma_report_t)), .BUFFERED(1'b1)) luma_report_crossing (
    .clk_send(clk_engine),
    .rst_send(rst_engine_control_send),
    .send_valid(luma_report_valid),
    .send_ready(),
    .send_data(luma_report),
    .clk_receive(clk),
    .rst_receive(rst_engine_control_receive),
    .receive_update(),
    .receive_data(luma_report_seen)
  );

  kb_snapshot #(.WIDTH($bits(capture_report_t)), .BUFFERED(1'b1)) capture_report_crossing (
    .clk_send(clk_capture),
    .rst_send(rst_capture_control_send),
    .send_valid(capture_report_valid),
    .send_ready(),
    .send_data(capture_report),
    .clk_receive(clk),
    .rst_receive(rst_capture_control_receive),
    .receive_update(capture_report_update),
    .receive_data(capture_report_seen)
  );

  kb_snapshot #(.WIDTH($bits(header_report_t)), .BUFFERED(1'b1)) header_report_crossing (
    .clk_send(clk_output),
    .rst_send(rst_output_control_send),
    .send_valid(header_report_valid),
    .send_ready(),
    .send_data(header_report),
    .clk_receive(clk),
    .rst_receive(rst_output_control_receive),
    .receive_update(header_report_update),
    .receive_data(header_report_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register file
  logic engine_enable;
  logic capture_reset;
  logic engine_reset;
  logic output_reset;
  logic model_valid;
  logic engine_load_request;
  logic [10:0] width;
  logic [9:0] height;
  logic [5:0] gap;
  logic [9:0] black_level;
  logic [11:0] gain;
  logic [8:0] stage_count;
  logic [11:0] fv_filter;
  logic loader_write_valid;
  model_write_t loader_write;
  logic loader_ready;
  logic loader_empty;

  kb_registers registers (
    .clk,
    .rst,
    .rst_async,
    .write_valid(bus_write_valid),
    .write_address(bus_write_address),
    .write_data(bus_write_data),
    .read_valid(bus_read_valid),
    .read_address(bus_read_address),
    .read_data(bus_read_data),
    .engine_idle(engine_idle_seen),
    .sensor_locked,
    .sensor_active,
    .capture_in_reset,
    .engine_in_reset,
    .output_in_reset,
    .clock_loss,
    .engine_report_update,
    .engine_report(engine_report_seen),
    .luma_report(luma_report_seen),
    .capture_report_update,
    .capture_report(capture_report_seen),
    .header_report_update,
    .header_report(header_report_seen),
    .engine_enable,
    .capture_reset,
    .engine_reset,
    .output_reset,
    .model_valid,
    .engine_load_request,
    .width,
    .height,
    .gap,
    .black_level,
    .gain,
    .stage_count,
    .fv_filter,
    .model_write_valid(loader_write_valid),
    .model_write(loader_write),
    .loader_ready,
    .loader_empty,
    .irq_n,
    .sensor_reset_n
  );

  // domain hold requests
  always_ff @(posedge clk)
    if (rst) begin
      capture_hold <= 1'b1;
      engine_hold <= 1'b1;
      output_hold <= 1'b1;
    end else begin
      capture_hold <= capture_reset || loss_hold;
      engine_hold <= engine_reset;
      output_hold <= output_reset || loss_hold;
    end

  // scale sizes
  logic geometry_busy;
  logic [SCALES-1:0][10:0] widths;
  logic [SCALES-1:0][9:0] heights;
  logic geometry_current;

  assign geometry_current = !geometry_busy && widths[0] == width && heights[0] == height;

  kb_geometry geometry (
    .clk,
    .rst,
    .start(!geometry_busy && !geometry_current),
    .width,
    .height,
    .busy(geometry_busy),
    .widths,
    .heights
  );

  // engine settings crossing, sent whenever they differ from the last ones sent
  engine_setting_t engine_values;
  engine_setting_t engine_values_sent;
  logic engine_values_ready;

  always_comb begin
    engine_values.stage_count = stage_count;
    engine_values.black_level = black_level;
    engine_values.gain = gain;
    engine_values.scan_enable = engine_enable && model_valid && !engine_load_request;
  end

  always_ff @(posedge clk)
    if (rst_control_engine_send) engine_values_sent <= '0;
    else if (engine_values_ready) engine_values_sent <= engine_values;

  kb_snapshot #(.WIDTH($bits(engine_setting_t))) engine_setting_crossing (
    .clk_send(clk),
    .rst_send(rst_control_engine_send),
    .send_valid(engine_values != engine_values_sent),
    .send_ready(engine_values_ready),
    .send_data(engine_values),
    .clk_receive(clk_engine),
    .rst_receive(rst_control_engine_receive),
    .receive_update(engine_setting_update),
    .receive_data(engine_setting)
  );

  kb_sync load_request_sync (
    .clk(clk_engine),
    .rst(rst_control_engine_receive),
    .d(engine_load_request),
    .q(load_request)
  );

  // capture configuration crossing
  // The capture takes a frame's size with its scale sizes and hands them on
  // to the engine, so the size goes out only with the scale sizes worked
  // out for it.
  capture_config_t capture_setting;
  capture_config_t capture_setting_sent;
  logic capture_setting_ready;
  logic capture_setting_send;

  always_comb begin
    capture_setting.width = widths;
    capture_setting.height = heights;
    capture_setting.fv_filter = fv_filter;
  end

  assign capture_setting_send = geometry_current && capture_setting != capture_setting_sent;

  always_ff @(posedge clk)
    if (rst_control_capture_send) capture_setting_sent <= '0;
    else if (capture_setting_ready && capture_setting_send) capture_setting_sent <= capture_setting;

  kb_snapshot #(.WIDTH($bits(capture_config_t))) capture_config_crossing (
    .clk_send(clk),
    .rst_send(rst_control_capture_send),
    .send_valid(capture_setting_send),
    .send_ready(capture_setting_ready),
    .send_data(capture_setting),
    .clk_receive(clk_capture),
    .rst_receive(rst_control_capture_receive),
    .receive_update(capture_config_update),
    .receive_data(capture_config)
  );

  // output configuration crossing
  output_config_t output_setting;
  output_config_t output_setting_sent;
  logic output_setting_ready;

  always_comb begin
    output_setting.width = width;
    output_setting.height = height;
    output_setting.gap = gap;
    // The output keeps its own record of lost frames through its reset
    output_setting.previous_lost = 1'b0;
  end

  always_ff @(posedge clk)
    if (rst_control_output_send) output_setting_sent <= '0;
    else if (output_setting_ready) output_setting_sent <= output_setting;

  kb_snapshot #(.WIDTH($bits(output_config_t))) output_config_crossing (
    .clk_send(clk),
    .rst_send(rst_control_output_send),
    .send_valid(output_setting != output_setting_sent),
    .send_ready(output_setting_ready),
    .send_data(output_setting),
    .clk_receive(clk_output),
    .rst_receive(rst_control_output_receive),
    .receive_update(output_config_update),
    .receive_data(output_config)
  );

  // model loader
  kb_model_loader loader (
    .clk,
    .rst(rst_control_engine_send),
    .write_valid(loader_write_valid),
    .write_ready(loader_ready),
    .write(loader_write),
    .empty(loader_empty),
    .clk_engine,
    .rst_engine(rst_control_engine_receive),
    .engine_idle,
    .model_write_valid,
    .model_write
  );

endmodule
