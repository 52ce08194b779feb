// Clock generation
module kb_clocks (
  input  logic osc_25m,
  input  logic sensor_pclk,
  input  logic sensor_pll_reset,
  output logic clk_engine,
  output logic clk_control,
  output logic engine_pll_lock,
  output logic clk_output,
  output logic clk_capture,
  output logic sensor_pll_lock
);

  // upper-right PLL from the oscillator
  kb_pll_engine engine_pll (
    .osc_25m,
    .clk_engine,
    .clk_control,
    .lock(engine_pll_lock)
  );

  // upper-left PLL from the sensor clock
  kb_pll_sensor sensor_pll (
    .sensor_pclk,
    .pll_reset(sensor_pll_reset),
    .clk_output,
    .clk_capture,
    .lock(sensor_pll_lock)
  );

endmodule
