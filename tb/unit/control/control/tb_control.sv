// Control unit testbench
module tb_control;
  import kb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SCK_HALF = 20.0;
  localparam real CS_SETUP = 20.0;
  localparam real CS_HIGH = 80.0;

  // board clocks
  logic osc_25m = 1'b0;
  logic sensor_pclk = 1'b0;
  bit osc_running = 1'b1;
  bit sensor_running = 1'b1;

  always #20.0 osc_25m = osc_running ? !osc_25m : 1'b0;
  always #6.734 sensor_pclk = sensor_running ? !sensor_pclk : 1'b0;

  // SPI pins
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_enable;
  logic irq_n;
  logic sensor_reset_n;

  // clocks and resets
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

  kb_clocks clocks (
    .osc_25m, .sensor_pclk, .sensor_pll_reset,
    .clk_engine, .clk_control, .engine_pll_lock,
    .clk_output, .clk_capture, .sensor_pll_lock
  );

  kb_resets resets (.*);

  // engine, capture and output sides
  logic engine_idle = 1'b0;
  logic load_request;
  engine_setting_t engine_setting;
  logic engine_setting_update;
  logic model_write_valid;
  model_write_t model_write;
  logic engine_report_valid = 1'b0;
  frame_report_t engine_report = '0;
  logic luma_report_toggle = 1'b0;
  luma_report_t luma_report = '0;
  capture_config_t capture_config;
  logic capture_config_update;
  logic capture_report_toggle = 1'b0;
  capture_report_t capture_report = '0;
  output_config_t output_config;
  logic output_config_update;
  logic header_report_toggle = 1'b0;
  header_report_t header_report = '0;

  // Shorten the PLL restart to 500 control cycles, but keep the design's own
  // lock time-out, because the lock tests measure it against 20 ms.
  localparam int RESTART_CYCLES = 500;

  kb_control #(
    .RESTART_CYCLES(RESTART_CYCLES)
  ) control (
    .clk(clk_control),
    .rst(rst_control),
    .rst_async(rst_control_async),
    .*
  );

  // the engine stops for a load a few cycles after it is asked to
  logic [3:0] idle_delay;

  always @(posedge clk_engine)
    if (rst_engine) begin
      idle_delay <= '0;
      engine_idle <= 1'b0;
    end else begin
      idle_delay <= {idle_delay[2:0], load_request};
      engine_idle <= &idle_delay && load_request;
    end

  // record model writes as the engine sees them
  model_write_t model_writes [$];

  always @(posedge clk_engine)
    if (model_write_valid) model_writes.push_back(model_write);

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got 0x%08x, expected 0x%08x at %0t", name, got, expected, $realtime);
    end
  endtask

  // SPI host, mode 0
  task automatic spi_bits(input logic [31:0] value, input int count, output logic [31:0] received);
    received = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = value[i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      received[i] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_start(input real setup);
    spi_cs_n = 1'b0;
    #(setup);
  endtask

  task automatic spi_stop();
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(CS_HIGH);
  endtask

  realtime write_end;

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words [], input real setup = CS_SETUP);
    logic [31:0] unused;
    spi_start(setup);
    spi_bits(32'h02, 8, unused);
    spi_bits({16'd0, address}, 16, unused);
    foreach (words[i]) spi_bits(words[i], 32, unused);
    write_end = $realtime;
    spi_stop();
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words [],
                          input real setup = CS_SETUP);
    logic [31:0] unused;
    words = new[count];
    spi_start(setup);
    spi_bits(32'h03, 8, unused);
    spi_bits({16'd0, address}, 16, unused);
    spi_bits(32'h00, 8, unused);
    foreach (words[i]) spi_bits(32'h0, 32, words[i]);
    spi_stop();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [] = '{value};
    spi_write(address, words);
    #(200.0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  task automatic check_range(input string name, input longint got, input longint low, input longint high);
    if (got >= low && got <= high) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, expected %0d to %0d at %0t", name, got, low, high, $realtime);
    end
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(name, value, expected);
  endtask

  // behavioural reference of the scale sizes
  function automatic int shrink(input int side);
    int n = 0;
    while (2 * (n + 1) * (n + 1) <= side * side) n++;
    return n;
  endfunction

  task automatic check_geometry(input int width, input int height);
    int w = width;
    int h = height;
    for (int k = 0; k < SCALES; k++) begin
      if (k > 0) begin
        w = shrink(w);
        h = shrink(h);
      end
      check($sformatf("capture_config width %0d scale %0d", width, k), 32'(capture_config.width[k]), 32'(w));
      check($sformatf("capture_config height %0d scale %0d", height, k), 32'(capture_config.height[k]), 32'(h));
    end
  endtask

  function automatic bit sizes_consistent(input capture_config_t setting);
    int w = setting.width[0];
    int h = setting.height[0];
    for (int k = 1; k < SCALES; k++) begin
      w = shrink(w);
      h = shrink(h);
      if (int'(setting.width[k]) != w || int'(setting.height[k]) != h)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sample capture_config every capture cycle. Its scale sizes must be those
  // of its own scale 0, and it may change only with its update pulse.
  bit size_pending = 1'b0;
  int size_samples = 0;
  int capture_samples = 0;
  int capture_mixed = 0;
  int capture_silent = 0;
  bit capture_seen = 1'b0;
  capture_config_t capture_last;

  always @(posedge clk_capture) begin
    capture_samples++;
    if (size_pending)
      size_samples++;
    if (!sizes_consistent(capture_config)) begin
      capture_mixed++;
      if (capture_mixed <= 5)
        $display("FAIL capture_config scale 0 %0dx%0d with scale 1 %0dx%0d at %0t", capture_config.width[0],
                 capture_config.height[0], capture_config.width[1], capture_config.height[1], $realtime);
    end
    if (capture_seen && !rst_control_capture_receive && capture_config != capture_last
        && !capture_config_update)
      capture_silent++;
    capture_last = capture_config;
    capture_seen = 1'b1;
  end

  // engine_setting may change only with its update pulse
  int engine_silent = 0;
  bit engine_seen = 1'b0;
  engine_setting_t engine_last;

  always @(posedge clk_engine) begin
    if (engine_seen && !rst_control_engine_receive && engine_setting != engine_last
        && !engine_setting_update)
      engine_silent++;
    engine_last = engine_setting;
    engine_seen = 1'b1;
  end

  // both ends of a crossing: the sending end is released after the receiving end
  task automatic order_check(input string name, input logic send, input logic receive);
    if (!send && receive) begin
      failed++;
      $display("FAIL %s: sending end out of reset before the receiving end at %0t", name, $realtime);
    end
  endtask

  always @(negedge rst_capture_engine_write) order_check("capture_engine", rst_capture_engine_write, rst_capture_engine_read);
  always @(negedge rst_capture_output_write) order_check("capture_output", rst_capture_output_write, rst_capture_output_read);
  always @(negedge rst_engine_output_send) order_check("engine_output", rst_engine_output_send, rst_engine_output_receive);
  always @(negedge rst_control_engine_send) order_check("control_engine", rst_control_engine_send, rst_control_engine_receive);
  always @(negedge rst_control_capture_send) order_check("control_capture", rst_control_capture_send, rst_control_capture_receive);
  always @(negedge rst_control_output_send) order_check("control_output", rst_control_output_send, rst_control_output_receive);
  always @(negedge rst_engine_control_send) order_check("engine_control", rst_engine_control_send, rst_engine_control_receive);
  always @(negedge rst_capture_control_send) order_check("capture_control", rst_capture_control_send, rst_capture_control_receive);
  always @(negedge rst_output_control_send) order_check("output_control", rst_output_control_send, rst_output_control_receive);

  // MISO is released whenever CS_N is high
  always @(posedge clk_control)
    if (spi_cs_n && spi_miso_enable) begin
      failed++;
      $display("FAIL MISO driven with CS_N high at %0t", $realtime);
    end

  // Raise an event in exactly the cycle in which a host write clears it. A
  // released variable keeps its forced value, so force it low for one more
  // cycle before the release.
  bit collide = 1'b0;

  always @(negedge clk_control)
    if (collide && control.registers.write_valid && control.registers.write_address == 16'h0003) begin
      force control.registers.clock_loss = 1'b1;
      @(posedge clk_control);
      #1.0;
      force control.registers.clock_loss = 1'b0;
      @(posedge clk_control);
      #1.0;
      release control.registers.clock_loss;
      collide = 1'b0;
    end

  // domain-side report helpers
  task automatic send_engine_report(input frame_report_t report);
    @(posedge clk_engine);
    engine_report = report;
    engine_report_valid = 1'b1;
    @(posedge clk_engine);
    engine_report_valid = 1'b0;
  endtask

  task automatic send_header(input header_report_t report);
    @(negedge clk_output);
    header_report = report;
    header_report_toggle = !header_report_toggle;
  endtask

  task automatic send_capture_report(input capture_report_t report);
    @(negedge clk_capture);
    capture_report = report;
    capture_report_toggle = !capture_report_toggle;
  endtask

  task automatic send_luma_report(input luma_report_t report);
    @(negedge clk_engine);
    luma_report = report;
    luma_report_toggle = !luma_report_toggle;
  endtask

  // Lock time-out of 20 ms on the 50 MHz control clock. The figure is given
  // in milliseconds, so 0.1% either way is accepted.
  localparam real CONTROL_PERIOD = 20.0;
  localparam int LOCK_WAIT_CYCLES = 1_000_000;
  localparam int LOCK_WAIT_TOLERANCE = 1_000;
  localparam int LOCK_STABLE_CYCLES = 64;

  // Override the lock seen by the control domain, withheld or dropping for
  // 4 of every 52 cycles. A PLL in reset shows no lock.
  localparam int FLAP_PERIOD = 52;
  localparam int FLAP_LOW = 4;

  bit lock_flapping = 1'b0;
  int flap_phase = 0;
  logic lock_override;

  always @(posedge clk_control)
    flap_phase <= flap_phase == FLAP_PERIOD - 1 ? 0 : flap_phase + 1;

  assign lock_override = lock_flapping && flap_phase >= FLAP_LOW && !sensor_pll_reset;

  // Time the PLL reset in control cycles
  longint control_cycle = 0;
  longint pll_reset_rise [$];
  longint pll_reset_fall [$];

  always @(posedge clk_control)
    control_cycle++;

  always @(posedge sensor_pll_reset)
    pll_reset_rise.push_back(control_cycle);

  always @(negedge sensor_pll_reset)
    pll_reset_fall.push_back(control_cycle);

  // Count cycles in which capture or output leave reset without lock, or
  // return to it after lock
  bit hold_watch = 1'b0;
  bit run_watch = 1'b0;
  int hold_breaks = 0;
  int run_breaks = 0;

  always @(posedge clk_control) begin
    if (hold_watch && (!rst_capture || !rst_output))
      hold_breaks++;
    if (run_watch && (rst_capture || rst_output))
      run_breaks++;
  end

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] EVENTS = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] WIDTH = 16'h0008;
  localparam logic [15:0] HEIGHT = 16'h0009;
  localparam logic [15:0] GAP = 16'h000A;
  localparam logic [15:0] BLACK_LEVEL = 16'h000B;
  localparam logic [15:0] GAIN = 16'h000C;
  localparam logic [15:0] STAGE_COUNT = 16'h000D;
  localparam logic [15:0] FV_FILTER = 16'h000E;

  // Wait for a written size in capture_config. A write of one size register
  // must get there within the 2.5 us lead time.
  localparam real SIZE_LEAD = 2500.0;
  localparam real SETTING_LEAD = 300.0;

  task automatic expect_capture_size(input int width, input int height, input bit timed,
                                     input string since = "the write");
    realtime written = write_end;
    size_pending = 1'b1;
    while (!(int'(capture_config.width[0]) == width && int'(capture_config.height[0]) == height)
           && $realtime < written + 4.0 * SIZE_LEAD)
      @(posedge clk_capture);
    size_pending = 1'b0;
    $display("control: %0dx%0d in capture_config %0.0f ns after %s", width, height, $realtime - written, since);
    if (timed)
      check_range($sformatf("%0dx%0d in capture_config, ns after %s", width, height, since),
                  longint'($realtime - written), 0, longint'(SIZE_LEAD));
    check_geometry(width, height);
  endtask

  // Write BLACK_LEVEL or GAIN and wait for it in engine_setting, which must
  // come within the 0.3 us lead time
  task automatic expect_engine_setting(input string name, input logic [15:0] address, input int value);
    logic [31:0] words [] = '{value};
    realtime written;
    int seen;
    spi_write(address, words);
    written = write_end;
    do begin
      @(posedge clk_engine);
      seen = address == BLACK_LEVEL ? int'(engine_setting.black_level) : int'(engine_setting.gain);
    end while (seen != value && $realtime < written + 10.0 * SETTING_LEAD);
    $display("control: %s %0d in engine_setting %0.0f ns after the write", name, value, $realtime - written);
    check($sformatf("engine_setting %s", name), 32'(seen), 32'(value));
    check_range($sformatf("%s in engine_setting, ns after the write", name), longint'($realtime - written),
                0, longint'(SETTING_LEAD));
  endtask

  logic [31:0] value;
  logic [31:0] words [];
  realtime resume_start;

  // Lose the sensor clock, bring it back with the lock withheld or flapping,
  // sit through two lock time-outs, then let the PLL lock.
  task automatic lock_test(input string name, input bit flapping, input bit watch_after);
    realtime clock_back;
    realtime limit;
    realtime lock_time;
    realtime clock_start;
    longint lock_cycle;
    longint waited;
    longint restarted;
    int resets;

    $display("control: sensor PLL lock %s", name);
    write_register(EVENTS, 32'hFF);

    // Measure the control clock, since the time-out is counted in its cycles
    @(posedge clk_control);
    clock_start = $realtime;
    repeat (1000) @(posedge clk_control);
    check_range($sformatf("%s: control clock period in ps", name), longint'(($realtime - clock_start) + 0.5),
                longint'(1000.0 * CONTROL_PERIOD * 0.999), longint'(1000.0 * CONTROL_PERIOD * 1.001));

    // Lose the sensor clock
    sensor_running = 1'b0;
    #(3000.0);

    // Override the lock and restart the clock
    lock_flapping = flapping;
    force sensor_pll_lock = lock_override;
    pll_reset_rise.delete();
    pll_reset_fall.delete();
    hold_breaks = 0;
    hold_watch = 1'b1;
    sensor_running = 1'b1;
    clock_back = $realtime;

    // Read STATUS a millisecond after the first restart
    while (pll_reset_fall.size() == 0 && $realtime < clock_back + 100_000.0)
      #(100.0);
    check($sformatf("%s: PLL released after the restart delay", name), pll_reset_fall.size(), 1);
    #(1ms);
    read_register(STATUS, value);
    check($sformatf("%s: STATUS clock active, capture and output in reset", name), value & 32'hF0, 32'hB0);
    if (!flapping)
      check($sformatf("%s: STATUS no lock", name), value & 32'h08, 0);

    // Wait for two time-outs and the restart after each
    $display("control: %s, waiting for two lock time-outs", name);
    limit = clock_back + 2.0 * (LOCK_WAIT_CYCLES + RESTART_CYCLES + LOCK_WAIT_TOLERANCE) * CONTROL_PERIOD + 1ms;
    while (pll_reset_fall.size() < 3 && $realtime < limit)
      #(1000.0);
    resets = pll_reset_rise.size();
    $display("control: %s, %0d PLL resets in %0.1f ms after the clock returned", name, resets,
             ($realtime - clock_back) / 1.0e6);
    check_range($sformatf("%s: PLL resets after two time-outs", name), resets, 2, 2);
    for (int k = 0; k < resets && k < pll_reset_fall.size(); k++) begin
      waited = pll_reset_rise[k] - pll_reset_fall[k];
      $display("control: %s, time-out %0d after %0d control cycles without held lock", name, k + 1, waited);
      check_range($sformatf("%s: time-out %0d, control cycles from PLL release to reset", name, k + 1),
                  waited, LOCK_WAIT_CYCLES - LOCK_WAIT_TOLERANCE, LOCK_WAIT_CYCLES + LOCK_WAIT_TOLERANCE);
      if (k + 1 < pll_reset_fall.size()) begin
        restarted = pll_reset_fall[k + 1] - pll_reset_rise[k];
        check_range($sformatf("%s: restart %0d, control cycles of PLL reset", name, k + 1),
                    restarted, RESTART_CYCLES, RESTART_CYCLES + 4);
      end
    end
    check($sformatf("%s: capture and output held in reset without lock", name), hold_breaks, 0);

    // Let the PLL lock a millisecond into the next wait
    if (pll_reset_fall.size() > 0)
      while (control_cycle < pll_reset_fall[pll_reset_fall.size() - 1] + 50_000)
        #(1000.0);
    resets = pll_reset_rise.size();
    hold_watch = 1'b0;
    lock_flapping = 1'b0;
    release sensor_pll_lock;
    lock_time = $realtime;
    lock_cycle = control_cycle;
    check($sformatf("%s: PLL model locked", name), 32'(sensor_pll_lock), 1);
    while ((rst_capture || rst_output) && $realtime < lock_time + 100_000.0)
      #(10.0);
    $display("control: %s, capture and output released %0.2f us after the lock", name,
             ($realtime - lock_time) / 1000.0);
    check_range($sformatf("%s: control cycles from held lock to release", name),
                control_cycle - lock_cycle, LOCK_STABLE_CYCLES, LOCK_STABLE_CYCLES + 50);
    check($sformatf("%s: no PLL reset after the lock", name), pll_reset_rise.size(), resets);

    // Stay past the time-out that a wait without lock would have reached
    if (watch_after) begin
      run_breaks = 0;
      run_watch = 1'b1;
      while (control_cycle < lock_cycle + LOCK_WAIT_CYCLES + LOCK_WAIT_TOLERANCE)
        #(10_000.0);
      run_watch = 1'b0;
      $display("control: %s, %0d PLL resets in the 20 ms after the lock", name, pll_reset_rise.size() - resets);
      check($sformatf("%s: no PLL reset once lock is held", name), pll_reset_rise.size(), resets);
      check($sformatf("%s: cycles with capture or output in reset after the lock", name), run_breaks, 0);
    end
    expect_register($sformatf("%s: STATUS after lock", name), STATUS, 32'h1A);
    expect_register($sformatf("%s: EVENTS clock loss", name), EVENTS, 32'h20);
  endtask

  initial begin
    $display("control: power-up");
    wait (!rst_control);
    @(posedge clk_control);

    // first transfer right after the control reset, at the minimum CS_N setup
    $display("control: first read after the control reset");
    expect_register("ID right after reset", ID, 32'h4B42_0001);

    wait (!capture_in_reset && !output_in_reset && !engine_in_reset);
    $display("control: all domains running at %0t", $realtime);

    $display("control: reset values");
    expect_register("ID", ID, 32'h4B42_0001);
    expect_register("CONTROL", CONTROL, 0);
    expect_register("STATUS", STATUS, 32'h18);
    expect_register("EVENTS", EVENTS, 0);
    expect_register("WIDTH", WIDTH, 1280);
    expect_register("HEIGHT", HEIGHT, 720);
    expect_register("GAP", GAP, 20);
    expect_register("BLACK_LEVEL", BLACK_LEVEL, 0);
    expect_register("GAIN", GAIN, 256);
    expect_register("STAGE_COUNT", STAGE_COUNT, 8);
    expect_register("FV_FILTER", FV_FILTER, 1650);
    expect_register("unlisted 0x0005", 16'h0005, 0);
    expect_register("STAGE_PARAM reads 0", 16'h0400, 0);
    check("irq_n idle", 32'(irq_n), 1);
    check("sensor_reset_n idle", 32'(sensor_reset_n), 1);

    $display("control: default scale sizes in the capture configuration");
    check_geometry(1280, 720);
    check("scan_enable off", 32'(engine_setting.scan_enable), 0);
    check("engine stage count", 32'(engine_setting.stage_count), 8);
    check("engine gain", 32'(engine_setting.gain), 256);
    check("capture width", 32'(capture_config.width[0]), 1280);
    check("capture fv_filter", 32'(capture_config.fv_filter), 1650);
    check("output gap", 32'(output_config.gap), 20);

    $display("control: burst write and read, clamping");
    words = '{32'd5000, 32'd10, 32'd0, 32'd2000, 32'd5000};
    spi_write(WIDTH, words);
    spi_read(WIDTH, 5, words);
    check("WIDTH clamp high", words[0], 1280);
    check("HEIGHT clamp low", words[1], 48);
    check("GAP clamp low", words[2], 1);
    check("BLACK_LEVEL clamp", words[3], 1023);
    check("GAIN clamp", words[4], 4095);
    write_register(GAP, 100);
    expect_register("GAP clamp high", GAP, 63);
    write_register(FV_FILTER, 3);
    expect_register("FV_FILTER clamp", FV_FILTER, 16);

    // Time only single writes against the lead time. In a burst that changes
    // both sides the HEIGHT word lands while the WIDTH sizes are worked out.
    $display("control: scale sizes follow WIDTH and HEIGHT");
    words = '{32'd640, 32'd480};
    spi_write(WIDTH, words);
    expect_capture_size(640, 480, 1'b0);
    #(2000.0);
    check("capture height", 32'(capture_config.height[0]), 480);
    check("output width", 32'(output_config.width), 640);
    check("engine black level", 32'(engine_setting.black_level), 1023);
    check("engine gain", 32'(engine_setting.gain), 4095);
    words = '{32'd600};
    spi_write(HEIGHT, words);
    expect_capture_size(640, 600, 1'b1);
    words = '{32'd800};
    spi_write(WIDTH, words);
    expect_capture_size(800, 600, 1'b1);

    $display("control: FV_FILTER written while a size is worked out waits for it");
    words = '{32'd1279, 32'd719};
    spi_write(WIDTH, words);
    words = '{32'd1000};
    spi_write(FV_FILTER, words);
    begin
      realtime written;
      written = write_end;
      check("size still worked out when FV_FILTER is written", 32'(capture_config.width[0]), 800);
      size_pending = 1'b1;
      while (int'(capture_config.fv_filter) != 1000 && $realtime < written + 4.0 * SIZE_LEAD)
        @(posedge clk_capture);
      size_pending = 1'b0;
      $display("control: FV_FILTER in capture_config %0.0f ns after its write", $realtime - written);
      check("FV_FILTER in capture_config", 32'(capture_config.fv_filter), 1000);
      check("width with the new FV_FILTER", 32'(capture_config.width[0]), 1279);
      check("height with the new FV_FILTER", 32'(capture_config.height[0]), 719);
      check_range("FV_FILTER in capture_config, ns after the write", longint'($realtime - written), 0,
                  longint'(SIZE_LEAD));
    end
    check_geometry(1279, 719);
    check("sampled capture_config while sizes were worked out", 32'(size_samples > 400), 1);

    $display("control: a word cut by CS_N is discarded, an unknown command is ignored");
    spi_start(CS_SETUP);
    spi_bits(32'h02, 8, value);
    spi_bits({16'd0, GAIN}, 16, value);
    spi_bits(32'h1234, 16, value);
    spi_stop();
    spi_start(CS_SETUP);
    spi_bits(32'h05, 8, value);
    spi_bits({16'd0, GAIN}, 16, value);
    spi_bits(32'd77, 32, value);
    spi_stop();
    expect_register("GAIN unchanged", GAIN, 4095);

    $display("control: engine settings follow BLACK_LEVEL and GAIN");
    expect_engine_setting("BLACK_LEVEL", BLACK_LEVEL, 77);
    expect_engine_setting("GAIN", GAIN, 300);
    check("capture sizes kept", 32'(capture_config.width[0]), 1279);

    $display("control: model write refused while the engine runs");
    write_register(16'h0400, 32'h0);
    expect_register("EVENTS write refused", EVENTS, 32'h04);
    check("no model write reached the engine", 32'(model_writes.size()), 0);
    write_register(EVENTS, 32'h04);
    expect_register("EVENTS cleared", EVENTS, 0);

    $display("control: model load with a refused feature fails");
    write_register(CONTROL, 32'h3);
    #(500.0);
    expect_register("STATUS idle, no model", STATUS, 32'h19);
    check("engine load_request", 32'(load_request), 1);
    write_register(STAGE_COUNT, 32'd20);
    write_register(16'h0400 + 16'd9, {2'b00, 2'b11, 5'd18, 5'd18, 18'h3FFFF});
    write_register(16'h0400 + 16'd10, {2'b00, 2'b01, 5'd0, 5'd19, 18'h00010});
    expect_register("EVENTS feature refused", EVENTS, 32'h08);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    expect_register("MODEL_VALID stays clear", STATUS, 32'h18);
    check("writes reaching the engine", 32'(model_writes.size()), 2);
    if (model_writes.size() == 2) begin
      check("stage count write kind", 32'(model_writes[0].kind), 32'(MODEL_STAGE_COUNT));
      check("stage count write data", model_writes[0].data, 20);
      check("stage param kind", 32'(model_writes[1].kind), 32'(MODEL_PARAM));
      check("stage param stage", 32'(model_writes[1].stage), 9);
      check("stage param data", model_writes[1].data, {2'b00, 2'b11, 5'd18, 5'd18, 18'h3FFFF});
    end
    write_register(EVENTS, 32'hFF);
    model_writes.delete();

    $display("control: model load commits");
    write_register(CONTROL, 32'h3);
    #(500.0);
    words = '{32'h0001_0002, 32'h01FF_0100};
    spi_write(16'h8000 + 16'd128 * 16'd200 + 16'd5, words);
    write_register(16'h0400 + 16'd255, {2'b00, 2'b00, 5'd21, 5'd21, 18'h20000});
    write_register(STAGE_COUNT, 32'd1000);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    expect_register("MODEL_VALID set", STATUS, 32'h1A);
    expect_register("STAGE_COUNT clamped", STAGE_COUNT, 256);
    check("scan_enable on", 32'(engine_setting.scan_enable), 1);
    check("stage_count config", 32'(engine_setting.stage_count), 256);
    check("load_request dropped", 32'(load_request), 0);
    check("writes reaching the engine", 32'(model_writes.size()), 4);
    if (model_writes.size() == 4) begin
      check("response kind", 32'(model_writes[0].kind), 32'(MODEL_RESPONSE_PAIR));
      check("response stage", 32'(model_writes[0].stage), 200);
      check("response pair", 32'(model_writes[0].pair), 5);
      check("response data", model_writes[0].data, 32'h0001_0002);
      check("burst response pair", 32'(model_writes[1].pair), 6);
      check("stage 255", 32'(model_writes[2].stage), 255);
    end
    model_writes.delete();

    $display("control: a load spanning an engine reset fails");
    write_register(CONTROL, 32'h3);
    #(500.0);
    write_register(CONTROL, 32'h23);
    expect_register("engine in reset", STATUS, 32'h58);
    write_register(CONTROL, 32'h3);
    #(1000.0);
    write_register(STAGE_COUNT, 32'd8);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    expect_register("MODEL_VALID clear after engine reset", STATUS, 32'h18);
    check("scan_enable off", 32'(engine_setting.scan_enable), 0);
    write_register(CONTROL, 32'h3);
    #(500.0);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    expect_register("MODEL_VALID after a clean load", STATUS, 32'h1A);
    model_writes.delete();

    $display("control: frame snapshots and events");
    write_register(IRQ_ENABLE, 32'h40);
    send_engine_report('{frame_number: 32'd7, flags: 16'h0004, raw_detections: 16'd33,
                         early_evaluations: 32'd123456, late_evaluations: 32'd789});
    #(500.0);
    send_luma_report('{luma_sum: 32'd5000000, luma_squares: 36'h9_1234_5678});
    #(500.0);
    expect_register("LUMA_SUM", 16'h0016, 5000000);
    expect_register("LUMA_SQUARES_LOW", 16'h0017, 32'h1234_5678);
    expect_register("LUMA_SQUARES_HIGH", 16'h0018, 9);
    expect_register("RAW_DETECTIONS", 16'h0013, 33);
    expect_register("EARLY_EVALUATIONS", 16'h0014, 123456);
    expect_register("LATE_EVALUATIONS", 16'h0015, 789);
    expect_register("EVENTS overrun", EVENTS, 32'h40);
    check("irq_n asserted", 32'(irq_n), 0);
    send_header('{frame_number: 32'd7, flags: 16'h0003, record_count: 16'd0});
    send_capture_report('{line_period: 16'd1650, line_count: 16'd719, malformed: 1'b1});
    #(500.0);
    expect_register("FRAME_NUMBER", 16'h0010, 7);
    expect_register("FRAME_FLAGS", 16'h0011, 3);
    expect_register("LINE_PERIOD", 16'h0019, 1650);
    expect_register("LINE_COUNT", 16'h001A, 719);
    expect_register("EVENTS header, withheld, late, malformed", EVENTS, 32'hD3);
    write_register(EVENTS, 32'h40);
    #(100.0);
    check("irq_n released", 32'(irq_n), 1);
    expect_register("EVENTS after partial clear", EVENTS, 32'h93);

    $display("control: a new event wins over a clear in the same cycle");
    collide = 1'b1;
    write_register(EVENTS, 32'hFF);
    expect_register("EVENTS clock loss kept", EVENTS, 32'h20);
    write_register(EVENTS, 32'hFF);

    $display("control: host reset of each domain");
    write_register(CONTROL, 32'h11);
    expect_register("capture in reset", STATUS, 32'h3A);
    check("rst_capture", 32'(rst_capture), 1);
    check("capture to engine write end", 32'(rst_capture_engine_write), 1);
    check("capture to engine read end", 32'(rst_capture_engine_read), 1);
    check("capture to output read end", 32'(rst_capture_output_read), 1);
    check("engine not reset", 32'(rst_engine), 0);
    expect_register("LINE_PERIOD reset value", 16'h0019, 0);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    check("capture released", 32'(rst_capture), 0);
    check("output previous_lost stays clear", 32'(output_config.previous_lost), 0);
    send_header('{frame_number: 32'd0, flags: 16'h0040, record_count: 16'd0});
    #(1000.0);
    check("output previous_lost still clear", 32'(output_config.previous_lost), 0);

    write_register(CONTROL, 32'h41);
    expect_register("output in reset", STATUS, 32'h9A);
    expect_register("FRAME_NUMBER reset value", 16'h0010, 0);
    check("engine to output receive end", 32'(rst_engine_output_receive), 1);
    check("engine to output send end", 32'(rst_engine_output_send), 1);
    write_register(CONTROL, 32'h1);

    write_register(CONTROL, 32'h21);
    expect_register("engine in reset", STATUS, 32'h5A);
    expect_register("RAW_DETECTIONS reset value", 16'h0013, 0);
    check("control to engine receive end", 32'(rst_control_engine_receive), 1);
    check("capture to engine write end", 32'(rst_capture_engine_write), 1);
    check("capture not reset", 32'(rst_capture), 0);
    write_register(CONTROL, 32'h1);
    #(1000.0);
    expect_register("MODEL_VALID survives an engine reset", STATUS, 32'h1A);
    check("scan_enable sent again after an engine reset", 32'(engine_setting.scan_enable), 1);
    check("GAIN sent again after an engine reset", 32'(engine_setting.gain), 300);
    check_geometry(1279, 719);

    $display("control: sensor reset pin");
    write_register(CONTROL, 32'h101);
    check("sensor_reset_n low", 32'(sensor_reset_n), 0);

    $display("control: sensor clock loss");
    write_register(EVENTS, 32'hFF);
    sensor_running = 1'b0;
    #(3000.0);
    check("capture held", 32'(rst_capture), 1);
    check("output held", 32'(rst_output), 1);
    check("sensor PLL reset", 32'(sensor_pll_reset), 1);
    expect_register("STATUS during loss", STATUS, 32'hA2);
    expect_register("EVENTS clock loss", EVENTS, 32'h20);
    expect_register("ID during loss", ID, 32'h4B42_0001);
    write_register(CONTROL, 32'h1);
    #(2000.0);
    check("capture still held", 32'(rst_capture), 1);

    $display("control: sensor clock returns");
    sensor_running = 1'b1;
    resume_start = $realtime;
    wait (!rst_capture && !rst_output);
    $display("control: capture and output released %0.1f us after the clock returned",
             ($realtime - resume_start) / 1000.0);
    expect_register("STATUS after resume", STATUS, 32'h1A);
    check("output previous_lost clear after loss", 32'(output_config.previous_lost), 0);

    lock_test("withheld", 1'b0, 1'b1);
    lock_test("flapping", 1'b1, 1'b0);

    $display("control: control reset from the oscillator");
    osc_running = 1'b0;
    #(1000.0);
    spi_read(ID, 1, words);
    check("read during control reset", words[0], 0);
    osc_running = 1'b1;
    wait (!rst_control);
    @(posedge clk_control);
    expect_register("ID right after control reset", ID, 32'h4B42_0001);
    read_register(STATUS, value);
    check("MODEL_VALID cleared by control reset", value & 32'h2, 0);
    wait (!capture_in_reset && !output_in_reset && !engine_in_reset);

    // The sizes are worked out again after the control reset before they are sent
    write_end = $realtime;
    expect_capture_size(1280, 720, 1'b1, "the release");

    $display("control: %0d capture cycles sampled, %0d while a size was worked out", capture_samples, size_samples);
    check("capture_config samples with scale sizes of another size", 32'(capture_mixed), 0);
    check("capture_config changes without an update pulse", 32'(capture_silent), 0);
    check("engine_setting changes without an update pulse", 32'(engine_silent), 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(150ms);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
