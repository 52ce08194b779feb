// Sensor clock PLL
module kb_pll_sensor (
  input  logic sensor_pclk,
  input  logic pll_reset,
  output logic clk_output,
  output logic clk_capture,
  output logic lock
);

`ifdef KB_BEHAVIOURAL_PLL

  // Every delay below is derived from the measured input period, which is
  // never zero once two edges have been seen.
  /* verilator lint_off ZERODLY */

  localparam int LOCK_CYCLES = 256;

  realtime last_edge;
  realtime period;
  int edges;
  logic stalled;

  // count input edges towards lock, restart after a gap or a reset
  initial begin
    last_edge = 0.0;
    period = 0.0;
    edges = 0;
    forever begin
      @(posedge sensor_pclk or posedge pll_reset);
      if (pll_reset) begin
        edges = 0;
      end else begin
        if (edges > 1 && $realtime - last_edge > 2.0 * period) edges = 0;
        if (edges > 0) period = $realtime - last_edge;
        last_edge = $realtime;
        if (edges < LOCK_CYCLES) edges = edges + 1;
      end
    end
  end

  // poll for a stopped input
  initial begin
    stalled = 1'b1;
    forever begin
      wait (edges >= 2);
      #(period);
      stalled = $realtime - last_edge > 2.0 * period;
    end
  end

  assign lock = edges >= LOCK_CYCLES && !stalled && !pll_reset;

  // pass the input through while locked
  assign clk_output = sensor_pclk & lock;
  assign clk_capture = sensor_pclk & lock;

  /* verilator lint_on ZERODLY */

`else

  // 74.25 MHz x 1 / 1 at CLKOP and CLKOS, VCO 74.25 x 8 = 594 MHz.
  // CLKOS_CPHASE 9 delays the capture clock by two VCO periods (3.37 ns) to
  // centre the sampling point in the input data window.
  (* FREQUENCY_PIN_CLKI = "74.25" *)
  (* FREQUENCY_PIN_CLKOP = "74.25" *)
  (* FREQUENCY_PIN_CLKOS = "74.25" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(9),
    .CLKOS_FPHASE(0)
  ) pll (
    .RST(pll_reset),
    .STDBY(1'b0),
    .CLKI(sensor_pclk),
    .CLKOP(clk_output),
    .CLKOS(clk_capture),
    .CLKOS2(),
    .CLKOS3(),
    .CLKFB(clk_output),
    .CLKINTFB(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(lock),
    .INTLOCK(),
    .REFCLK()
  );

`endif

endmodule
