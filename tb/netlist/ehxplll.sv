// EHXPLLL timing model
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",

  // rising input edges to lock, set for each instance by the netlist script
  parameter integer LOCK_CYCLES = 0
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The delays below come from the measured input period, which is never
  // zero once two edges have been seen.
  /* verilator lint_off ZERODLY */

  // Refuse settings the model does not cover.
  initial begin
    if (LOCK_CYCLES < 2) $fatal(1, "EHXPLLL %m: LOCK_CYCLES is not set");
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL %m: feedback %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE != "DISABLED" || STDBY_ENABLE != "DISABLED")
      $fatal(1, "EHXPLLL %m: dynamic phase and standby are not modelled");
    if (CLKOS2_ENABLE == "ENABLED" || CLKOS3_ENABLE == "ENABLED")
      $fatal(1, "EHXPLLL %m: CLKOS2 and CLKOS3 are not modelled");
    if (CLKOP_CPHASE != CLKOP_DIV - 1 || CLKOP_FPHASE != 0)
      $fatal(1, "EHXPLLL %m: a CLKOP phase offset is not modelled");
    if (OS_STEPS < 0 || (OS_STEPS != 0 && !OS_FOLLOWS))
      $fatal(1, "EHXPLLL %m: CLKOS phase of %0d eighths is modelled only at the input frequency", OS_STEPS);
  end

  // Output frequency over input frequency is CLKFB_DIV * CLKOP_DIV over
  // CLKI_DIV * the output's own divider, with CLKOP as feedback.
  localparam integer NUMERATOR = 2 * CLKFB_DIV * CLKOP_DIV;
  localparam bit OP_FOLLOWS = 2 * CLKI_DIV * CLKOP_DIV == NUMERATOR;
  localparam bit OS_FOLLOWS = 2 * CLKI_DIV * CLKOS_DIV == NUMERATOR;

  // CLKOS phase offset in eighths of a VCO period, which is the input period
  // over CLKFB_DIV * CLKOP_DIV / CLKI_DIV
  localparam integer OS_STEPS = 8 * (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE;
  localparam real OS_SHIFT = real'(OS_STEPS) * real'(CLKI_DIV) / real'(8 * CLKFB_DIV * CLKOP_DIV);

  // half periods of each output in one input period
  localparam real OP_HALVES = real'(NUMERATOR) / real'(CLKI_DIV * CLKOP_DIV);
  localparam real OS_HALVES = real'(NUMERATOR) / real'(CLKI_DIV * CLKOS_DIV);

  wire reset = PLLRST_ENA == "ENABLED" && RST;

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
      @(posedge CLKI or posedge reset);
      if (reset) begin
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

  assign LOCK = edges >= LOCK_CYCLES && !stalled && !reset;
  assign INTLOCK = LOCK;
  assign REFCLK = 1'b0;
  assign CLKINTFB = 1'b0;

  // An output at the input frequency is the input itself, in phase with it
  // as the CLKOP feedback makes it. Any other runs from the measured period.
  logic op_free, os_free;

  initial begin
    op_free = 1'b0;
    if (!OP_FOLLOWS) forever begin
      if (LOCK) begin
        op_free = 1'b1;
        #(period / OP_HALVES);
        op_free = 1'b0;
        #(period / OP_HALVES);
      end else begin
        op_free = 1'b0;
        @(posedge CLKI);
      end
    end
  end

  initial begin
    os_free = 1'b0;
    if (!OS_FOLLOWS) forever begin
      if (LOCK) begin
        os_free = 1'b1;
        #(period / OS_HALVES);
        os_free = 1'b0;
        #(period / OS_HALVES);
      end else begin
        os_free = 1'b0;
        @(posedge CLKI);
      end
    end
  end

  // delay CLKOS by its phase setting
  logic os_follow;

  initial begin
    os_follow = 1'b0;
    if (OS_FOLLOWS) forever begin
      @(CLKI or LOCK);
      if (OS_STEPS == 0) os_follow = CLKI && LOCK;
      else os_follow <= #(period * OS_SHIFT) CLKI && LOCK;
    end
  end

  // select each output, held low while it is disabled or unlocked
  always_comb begin
    CLKOP = CLKOP_ENABLE == "ENABLED" && (OP_FOLLOWS ? CLKI && LOCK : op_free);
    CLKOS = CLKOS_ENABLE == "ENABLED" && (OS_FOLLOWS ? os_follow : os_free);
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  /* verilator lint_on ZERODLY */

endmodule
