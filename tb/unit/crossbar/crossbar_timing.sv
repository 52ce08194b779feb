// Crossbar timing harness
module crossbar_timing
  import kb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [8:0]              request_valid,
  input  tile_request_t           request_in,
  input  logic [3:0]              request_index,
  input  tile_data_t              strip_response_in,
  input  logic [2:0]              strip_index,
  output logic [8:0]              request_ready,
  output logic [8:0]              response_valid,
  output logic [STRIP_PORTS-1:0]  strip_request_valid,
  output tile_request_t           strip_request_q [STRIP_PORTS],
  output tile_data_t              scanner_a_response,
  output tile_data_t              scanner_b_response,
  output tile_data_t              lane_response [LATE_LANES]
);

  // Register the inputs and the combinational outputs so that every crossbar path starts and ends at a flop.
  logic [8:0] valid_q;
  tile_request_t request_q [9];
  tile_data_t strip_q [STRIP_PORTS];
  logic [8:0] ready;
  logic [8:0] response_valid_d;
  tile_request_t strip_request [STRIP_PORTS];
  logic [STRIP_PORTS-1:0] strip_request_valid_d;

  always_ff @(posedge clk) begin
    valid_q <= request_valid;
    request_q[request_index] <= request_in;
    strip_q[strip_index] <= strip_response_in;
    request_ready <= ready;
    response_valid <= response_valid_d;
    strip_request_valid <= strip_request_valid_d;
    strip_request_q <= strip_request;
  end

  logic [LATE_LANES-1:0] lane_valid;
  tile_request_t lane_request [LATE_LANES];

  always_comb begin
    for (int l = 0; l < LATE_LANES; l++) begin
      lane_valid[l] = valid_q[2 + l];
      lane_request[l] = request_q[2 + l];
    end
  end

  kb_strip_crossbar crossbar (
    .clk,
    .rst,
    .scanner_a_request_valid(valid_q[0]),
    .scanner_a_request(request_q[0]),
    .scanner_a_request_ready(ready[0]),
    .scanner_a_response_valid(response_valid_d[0]),
    .scanner_a_response,
    .scanner_b_request_valid(valid_q[1]),
    .scanner_b_request(request_q[1]),
    .scanner_b_request_ready(ready[1]),
    .scanner_b_response_valid(response_valid_d[1]),
    .scanner_b_response,
    .lane_request_valid(lane_valid),
    .lane_request,
    .lane_request_ready(ready[8:2]),
    .lane_response_valid(response_valid_d[8:2]),
    .lane_response,
    .strip_request_valid(strip_request_valid_d),
    .strip_request,
    .strip_response(strip_q)
  );

endmodule
