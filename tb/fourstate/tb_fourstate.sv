// Four-state run of kb_top
`timescale 1ns / 1ps

module tb_fourstate;

  localparam realtime OSC_HALF = 20.0;
  localparam realtime SENSOR_HALF = 6.734;
  localparam realtime SCK_HALF = 20.0;
  localparam realtime SETTLE = 0.05;
  localparam realtime RELEASE_TIMEOUT = 3_000_000.0;
  localparam int RUN_CYCLES = 4000;
  localparam logic [31:0] ID_VALUE = 32'h4B42_0001;
  localparam int REPORT_LIMIT = 10;

  logic sensor_pclk = 1'b0;
  logic [9:0] sensor_data = '0;
  logic sensor_lv = 1'b0;
  logic sensor_fv = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic osc_25m = 1'b0;

  wire video_pclk;
  wire [9:0] video_data;
  wire video_lv;
  wire video_fv;
  wire spi_miso;
  wire irq_n;
  wire sensor_reset_n;

  kb_top dut (.*);

  // free-running oscillator and sensor clock, idle sensor bus
  always #(OSC_HALF) osc_25m = !osc_25m;
  always #(SENSOR_HALF) sensor_pclk = !sensor_pclk;

  // check counts
  int checks;
  int failures;
  int control_checks;
  int output_checks;
  int spi_checks;

  task automatic fail(input string what);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL: %0t ps: %s", $time, what);
    if (failures == REPORT_LIMIT)
      $display("fourstate: further failures are counted, not printed");
  endtask

  // Control domain. irq_n and sensor_reset_n are high at every control edge
  // of the control reset, and known at every edge after it.
  always @(posedge dut.clk_control) begin
    #(SETTLE);
    checks++;
    control_checks++;
    if (dut.rst_control) begin
      if (irq_n !== 1'b1) fail($sformatf("irq_n is %b in the control reset", irq_n));
      if (sensor_reset_n !== 1'b1) fail($sformatf("sensor_reset_n is %b in the control reset", sensor_reset_n));
    end else begin
      if ($isunknown(irq_n)) fail($sformatf("irq_n is %b", irq_n));
      if ($isunknown(sensor_reset_n)) fail($sformatf("sensor_reset_n is %b", sensor_reset_n));
    end
  end

  // spi_miso is released while spi_cs_n is high, seen at every control edge
  always @(posedge dut.clk_control) begin
    #(SETTLE);
    if (spi_cs_n === 1'b1) begin
      checks++;
      spi_checks++;
      if (spi_miso !== 1'bz) fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    end
  end

  // spi_miso is driven 0 or 1 at every spi_sck edge and spi_cs_n edge of a transfer
  always @(spi_sck or spi_cs_n) begin
    #(SETTLE);
    if (spi_cs_n === 1'b0) begin
      checks++;
      spi_checks++;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) fail($sformatf("spi_miso is %b with spi_cs_n low", spi_miso));
    end
  end

  // Output domain, both edges. video_pclk is low in the output reset, and every
  // video pin is known after it.
  always @(dut.clk_output) begin
    #(SETTLE);
    checks++;
    output_checks++;
    if (dut.rst_output) begin
      if (video_pclk !== 1'b0) fail($sformatf("video_pclk is %b in the output reset", video_pclk));
    end else begin
      if ($isunknown(video_pclk)) fail($sformatf("video_pclk is %b", video_pclk));
      if ($isunknown(video_fv)) fail($sformatf("video_fv is %b", video_fv));
      if ($isunknown(video_lv)) fail($sformatf("video_lv is %b", video_lv));
      if ($isunknown(video_data)) fail($sformatf("video_data is %b", video_data));
    end
  end

  // Report each reset release with the pins it makes known.
  always @(negedge dut.rst_control)
    $display("fourstate: %0.3f us: control out of reset, irq_n %b, sensor_reset_n %b",
             $realtime / 1000.0, irq_n, sensor_reset_n);
  always @(negedge dut.rst_engine)
    $display("fourstate: %0.3f us: engine out of reset", $realtime / 1000.0);
  always @(negedge dut.rst_capture)
    $display("fourstate: %0.3f us: capture out of reset", $realtime / 1000.0);
  always @(negedge dut.rst_output)
    $display("fourstate: %0.3f us: output out of reset, video_fv %b, video_lv %b, video_data %b",
             $realtime / 1000.0, video_fv, video_lv, video_data);

  // Mode 0, most significant bit first. Data goes out half a period before
  // each rising edge, and the returned bit is taken at the rising edge.
  task automatic spi_transfer(input logic [63:0] send, output logic [31:0] received);
    spi_cs_n = 1'b0;
    #(2 * SCK_HALF);
    for (int b = 63; b >= 0; b--) begin
      spi_mosi = send[b];
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (b < 32) received[b] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCK_HALF);
  endtask

  task automatic finish_run();
    $display("fourstate: %0d checks: %0d control, %0d output, %0d spi_miso", checks, control_checks,
             output_checks, spi_checks);
    if (failures == 0 && checks > 0) begin
      $display("PASS four-state run: no unknown control output after reset");
      $finish;
    end
    $display("FAIL four-state run: %0d failures in %0d checks", failures, checks);
    $fatal(1, "four-state run failed");
  endtask

  logic [31:0] id_read;

  initial begin
    $display("fourstate: power-up, osc_25m and sensor_pclk running");

    // wait for every domain to leave reset as the design releases it
    fork
      wait (dut.rst_control === 1'b0 && dut.rst_engine === 1'b0 && dut.rst_capture === 1'b0
            && dut.rst_output === 1'b0);
      #(RELEASE_TIMEOUT);
    join_any
    disable fork;
    if (dut.rst_control !== 1'b0 || dut.rst_engine !== 1'b0 || dut.rst_capture !== 1'b0
        || dut.rst_output !== 1'b0) begin
      fail($sformatf("a domain is still in reset after %0.0f us (control %b, engine %b, capture %b, output %b)",
                     RELEASE_TIMEOUT / 1000.0, dut.rst_control, dut.rst_engine, dut.rst_capture,
                     dut.rst_output));
      finish_run();
    end

    // run on, with one ID read in the middle
    repeat (RUN_CYCLES / 2) @(posedge dut.clk_control);
    $display("fourstate: %0.3f us: %0d checks, %0d failures, reading ID", $realtime / 1000.0, checks, failures);
    spi_transfer({8'h03, 16'h0000, 8'h00, 32'h0000_0000}, id_read);
    $display("fourstate: %0.3f us: ID read 0x%h", $realtime / 1000.0, id_read);
    if (id_read !== ID_VALUE) fail($sformatf("ID read 0x%h, expected 0x%h", id_read, ID_VALUE));
    repeat (RUN_CYCLES / 2) @(posedge dut.clk_control);
    $display("fourstate: %0.3f us: end of run", $realtime / 1000.0);
    finish_run();
  end

endmodule
