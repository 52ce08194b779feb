// Scaler chain and strip buffers for the integration testbench
module kb_pyramid
  import kb_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,
  input  logic          frame_abort,
  input  frame_config_t frame_config,
  input  logic          in_valid,
  input  pixel_t        in_pixel,
  input  row_t          keep_row [SCALES],
  output row_t          rows_written [SCALES],
  output logic [3:0]    overrun,
  output logic          frame_done,
  input  logic          request_valid [7],
  output logic          request_ready [7],
  input  tile_request_t request [7],
  output logic          response_valid [7],
  output tile_data_t    response [7]
);

  logic scale_valid [SCALES];
  pixel_t scale_pixel [SCALES];
  logic scaler_done [SCALES];
  logic [3:0] strip_done;

  kb_scaler_chain chain (
    .clk,
    .rst,
    .frame_start,
    .frame_abort,
    .frame_config,
    .in_valid,
    .in_pixel,
    .out_valid(scale_valid),
    .out_pixel(scale_pixel),
    .frame_done(scaler_done)
  );

  // Strip 0 holds scale 0, strip 1 scales 1 and 2, strip 3 scales 3 and 4 and
  // strip 5 scales 5 to 8. Strips 0, 1 and 3 read even tile columns on their
  // first port and odd ones on the second.
  localparam int STRIP_FIRST [4] = '{0, 1, 3, 5};
  localparam int STRIP_MEMBERS [4] = '{1, 2, 2, 4};

  for (genvar i = 0; i < 4; i++) begin : g_strip
    localparam int s = STRIP_FIRST[i];
    localparam int GROUP = STRIP_MEMBERS[i];
    localparam int PORTS = s == 5 ? 1 : 2;
    localparam int FIRST_PORT = 2 * i;

    logic valid [GROUP];
    pixel_t pixel [GROUP];
    row_t written [GROUP];
    row_t keep [1][GROUP];
    logic port_valid [PORTS];
    logic port_ready [PORTS];
    tile_request_t port_request [PORTS];
    logic port_response_valid [PORTS];
    tile_data_t port_response [PORTS];

    for (genvar g = 0; g < GROUP; g++) begin : g_member
      assign valid[g] = scale_valid[s + g];
      assign pixel[g] = scale_pixel[s + g];
      assign keep[0][g] = keep_row[s + g];
      assign rows_written[s + g] = written[g];
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign port_valid[p] = request_valid[FIRST_PORT + p];
      assign port_request[p] = request[FIRST_PORT + p];
      assign request_ready[FIRST_PORT + p] = port_ready[p];
      assign response_valid[FIRST_PORT + p] = port_response_valid[p];
      assign response[FIRST_PORT + p] = port_response[p];
    end

    kb_strip_buffer #(.SCALE(s), .MEMBERS(GROUP), .READERS(1)) strip (
      .clk,
      .rst,
      .frame_start,
      .frame_abort,
      .frame_config,
      .pixel_valid(valid),
      .pixel(pixel),
      .rows_written(written),
      .keep_row(keep),
      .overrun(overrun[i]),
      .frame_done(strip_done[i]),
      .request_valid(port_valid),
      .request_ready(port_ready),
      .request(port_request),
      .response_valid(port_response_valid),
      .response(port_response)
    );
  end

  always_comb begin
    frame_done = &strip_done;
    for (int k = 1; k < SCALES; k++) frame_done &= scaler_done[k];
  end

endmodule
