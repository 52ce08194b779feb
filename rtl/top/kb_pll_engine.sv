// Engine and control clock PLL
module kb_pll_engine (
  input  logic osc_25m,
  output logic clk_engine,
  output logic clk_control,
  output logic lock
);

`ifdef KB_BEHAVIOURAL_PLL

  // Every delay below is derived from the measured input period, which is
  // never zero once two edges have been seen.
  /* verilator lint_off ZERODLY */

  localparam int LOCK_CYCLES = 64;

  realtime last_edge;
  realtime period;
  int edges;
  logic stalled;

  // count input edges towards lock, restart after a gap
  initial begin
    last_edge = 0.0;
    period = 0.0;
    edges = 0;
    forever begin
      @(posedge osc_25m);
      if (edges > 1 && $realtime - last_edge > 2.0 * period) edges = 0;
      if (edges > 0) period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < LOCK_CYCLES) edges = edges + 1;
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

  assign lock = edges >= LOCK_CYCLES && !stalled;

  // run the outputs from the measured period while locked
  initial begin
    clk_engine = 1'b0;
    forever begin
      if (lock) begin
        clk_engine = 1'b1;
        #(period / 6.0);
        clk_engine = 1'b0;
        #(period / 6.0);
      end else begin
        clk_engine = 1'b0;
        @(posedge osc_25m);
      end
    end
  end

  initial begin
    clk_control = 1'b0;
    forever begin
      if (lock) begin
        clk_control = 1'b1;
        #(period / 4.0);
        clk_control = 1'b0;
        #(period / 4.0);
      end else begin
        clk_control = 1'b0;
        @(posedge osc_25m);
      end
    end
  end

  /* verilator lint_on ZERODLY */

`else

  // 25 MHz x 3 / 1 = 75 MHz at CLKOP, VCO 600 MHz, CLKOS 600 / 12 = 50 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(12),
    .CLKOS_CPHASE(11),
    .CLKOS_FPHASE(0)
  ) pll (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(osc_25m),
    .CLKOP(clk_engine),
    .CLKOS(clk_control),
    .CLKOS2(),
    .CLKOS3(),
    .CLKFB(clk_engine),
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
