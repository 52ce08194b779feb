// Scaler chain for the unit testbench
module kb_scaler_chain
  import kb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,
  input  logic          frame_abort,
  input  frame_config_t frame_config,
  input  logic          in_valid,
  input  pixel_t        in_pixel,
  output logic          out_valid [SCALES],
  output pixel_t        out_pixel [SCALES],
  output logic          frame_done [SCALES]
);

  assign out_valid[0] = in_valid;
  assign out_pixel[0] = in_pixel;
  assign frame_done[0] = 1'b1;

  for (genvar k = 1; k < SCALES; k++) begin : g_scaler
    kb_scaler #(.SCALE(k)) scaler (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .in_valid(out_valid[k-1]),
      .in_pixel(out_pixel[k-1]),
      .out_valid(out_valid[k]),
      .out_pixel(out_pixel[k]),
      .frame_done(frame_done[k])
    );
  end

endmodule
