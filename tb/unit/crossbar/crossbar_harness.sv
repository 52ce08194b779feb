// Crossbar test harness
module crossbar_harness
  import kb_pkg::*;
#(
  parameter logic [STRIP_PORTS-1:0] TWO_CYCLE_PORTS = PORT_TWO_CYCLES,
  localparam int MAX_READERS = 10
) (
  input  logic                            clk,
  input  logic                            rst,
  output logic [3:0]                      lane_count,
  input  logic [MAX_READERS-1:0]          request_valid,
  input  logic [MAX_READERS*20-1:0]       request_flat,
  output logic [MAX_READERS-1:0]          request_ready,
  output logic [MAX_READERS-1:0]          response_valid,
  output logic [MAX_READERS*TILE_BITS-1:0] response_flat,
  output logic [STRIP_PORTS-1:0]          strip_request_valid,
  output logic [STRIP_PORTS*20-1:0]       strip_request_flat,
  input  logic [STRIP_PORTS*TILE_BITS-1:0] strip_response_flat
);

  localparam int READERS = 2 + LATE_LANES;

  tile_request_t lane_request [LATE_LANES];
  tile_data_t lane_response [LATE_LANES];
  logic [LATE_LANES-1:0] lane_request_ready;
  logic [LATE_LANES-1:0] lane_response_valid;
  logic [1:0] scanner_ready;
  logic [1:0] scanner_response_valid;
  tile_data_t scanner_a_response;
  tile_data_t scanner_b_response;
  tile_request_t strip_request [STRIP_PORTS];
  tile_data_t strip_response [STRIP_PORTS];

  assign lane_count = 4'(LATE_LANES);

  // tie off the reader slots beyond the last lane
  always_comb begin
    request_ready = '0;
    response_valid = '0;
    response_flat = '0;
    request_ready[READERS-1:0] = {lane_request_ready, scanner_ready};
    response_valid[READERS-1:0] = {lane_response_valid, scanner_response_valid};
    for (int l = 0; l < LATE_LANES; l++) begin
      lane_request[l] = request_flat[20 * (2 + l) +: 20];
      response_flat[TILE_BITS * (2 + l) +: TILE_BITS] = lane_response[l];
    end
    response_flat[0 +: TILE_BITS] = scanner_a_response;
    response_flat[TILE_BITS +: TILE_BITS] = scanner_b_response;
    for (int p = 0; p < STRIP_PORTS; p++) begin
      strip_request_flat[20 * p +: 20] = strip_request[p];
      strip_response[p] = strip_response_flat[TILE_BITS * p +: TILE_BITS];
    end
  end

  kb_strip_crossbar #(.TWO_CYCLE_PORTS(TWO_CYCLE_PORTS)) dut (
    .clk,
    .rst,
    .scanner_a_request_valid(request_valid[0]),
    .scanner_a_request(request_flat[0 +: 20]),
    .scanner_a_request_ready(scanner_ready[0]),
    .scanner_a_response_valid(scanner_response_valid[0]),
    .scanner_a_response,
    .scanner_b_request_valid(request_valid[1]),
    .scanner_b_request(request_flat[20 +: 20]),
    .scanner_b_request_ready(scanner_ready[1]),
    .scanner_b_response_valid(scanner_response_valid[1]),
    .scanner_b_response,
    .lane_request_valid(request_valid[READERS-1:2]),
    .lane_request,
    .lane_request_ready,
    .lane_response_valid,
    .lane_response,
    .strip_request_valid,
    .strip_request,
    .strip_response
  );

endmodule
