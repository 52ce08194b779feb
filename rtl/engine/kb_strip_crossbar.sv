// Strip read crossbar
module kb_strip_crossbar
  import kb_pkg::*;
#(
  parameter logic [STRIP_PORTS-1:0] TWO_CYCLE_PORTS = PORT_TWO_CYCLES
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            scanner_a_request_valid,
  input  tile_request_t                   scanner_a_request,
  output logic                            scanner_a_request_ready,
  output logic                            scanner_a_response_valid,
  output tile_data_t                      scanner_a_response,

  input  logic                            scanner_b_request_valid,
  input  tile_request_t                   scanner_b_request,
  output logic                            scanner_b_request_ready,
  output logic                            scanner_b_response_valid,
  output tile_data_t                      scanner_b_response,

  input  logic [LATE_LANES-1:0]           lane_request_valid,
  input  tile_request_t                   lane_request [LATE_LANES],
  output logic [LATE_LANES-1:0]           lane_request_ready,
  output logic [LATE_LANES-1:0]           lane_response_valid,
  output tile_data_t                      lane_response [LATE_LANES],

  output logic [STRIP_PORTS-1:0]          strip_request_valid,
  output tile_request_t                   strip_request [STRIP_PORTS],
  input  tile_data_t                      strip_response [STRIP_PORTS]
);

  localparam int READERS = 2 + LATE_LANES;
  localparam int SELECT_STAGES = 1 + STRIP_LATENCY;

  // readers 0 and 1 are the scanners, then the lanes
  localparam logic [STRIP_PORTS-1:0] SCANNER_A_PORTS = 7'b0000011;
  localparam logic [STRIP_PORTS-1:0] SCANNER_B_PORTS = 7'b1111100;

  if (TILE_LATENCY != STRIP_LATENCY + 2 || LATE_LANES != 7 || STRIP_PORTS != 7) begin : g_size_check
    $error("the crossbar is built for 7 lanes, 7 ports and TILE_LATENCY = STRIP_LATENCY + 2");
  end

  function automatic logic [STRIP_PORTS-1:0] port_of(scale_t scale, logic [7:0] tile_column);
    logic [STRIP_PORTS-1:0] port;
    port = '0;
    case (scale)
      4'd0: begin
        if (tile_column < 8'(SCALE0_SPLIT_TILE)) port[0] = 1'b1;
        else port[1] = 1'b1;
      end
      4'd1: port[2] = 1'b1;
      4'd2: port[3] = 1'b1;
      4'd3: port[4] = 1'b1;
      4'd4: port[5] = 1'b1;
      4'd5, 4'd6, 4'd7, 4'd8: port[6] = 1'b1;
      default: port = '0;
    endcase
    return port;
  endfunction

  tile_request_t request [READERS];
  logic [READERS-1:0][STRIP_PORTS-1:0] target;

  // decode the port of every request
  always_comb begin
    request[0] = scanner_a_request;
    request[1] = scanner_b_request;
    for (int l = 0; l < LATE_LANES; l++) request[2 + l] = lane_request[l];
    target[0] = scanner_a_request_valid ? port_of(scanner_a_request.scale, scanner_a_request.tile_column) & SCANNER_A_PORTS : '0;
    target[1] = scanner_b_request_valid ? port_of(scanner_b_request.scale, scanner_b_request.tile_column) & SCANNER_B_PORTS : '0;
    for (int l = 0; l < LATE_LANES; l++) begin
      target[2 + l] = lane_request_valid[l] ? port_of(lane_request[l].scale, lane_request[l].tile_column) : '0;
    end
  end

  logic [STRIP_PORTS-1:0][READERS-1:0] grant;
  logic [STRIP_PORTS-1:0][LATE_LANES-1:0] last_lane;
  logic [STRIP_PORTS-1:0] port_busy;

  // arbitrate every port
  always_comb begin
    for (int p = 0; p < STRIP_PORTS; p++) begin
      logic [LATE_LANES-1:0] lane_wants;
      logic [LATE_LANES-1:0] after_last;
      logic [LATE_LANES-1:0] upper;
      logic [LATE_LANES-1:0] lane_grant;
      logic found;

      // mark the lanes above the one served last
      after_last = '0;
      for (int l = 1; l < LATE_LANES; l++) after_last[l] = after_last[l - 1] | last_lane[p][l - 1];

      for (int l = 0; l < LATE_LANES; l++) lane_wants[l] = target[2 + l][p];
      upper = lane_wants & after_last;

      // take the lowest lane above the last one, else the lowest lane
      lane_grant = '0;
      found = 1'b0;
      for (int l = 0; l < LATE_LANES; l++) begin
        if (upper[l] && !found) begin
          lane_grant[l] = 1'b1;
          found = 1'b1;
        end
      end
      for (int l = 0; l < LATE_LANES; l++) begin
        if (lane_wants[l] && !found) begin
          lane_grant[l] = 1'b1;
          found = 1'b1;
        end
      end

      grant[p] = '0;
      if (!rst && !port_busy[p]) begin
        if (target[0][p]) grant[p][0] = 1'b1;
        else if (target[1][p]) grant[p][1] = 1'b1;
        else grant[p][READERS-1:2] = lane_grant;
      end
    end
  end

  logic [READERS-1:0] ready;

  always_comb begin
    ready = '0;
    for (int p = 0; p < STRIP_PORTS; p++) ready = ready | grant[p];
  end

  assign scanner_a_request_ready = ready[0];
  assign scanner_b_request_ready = ready[1];
  assign lane_request_ready = ready[READERS-1:2];

  // register every request and each port's winner, then select at the port
  tile_request_t held_request [READERS];
  logic [STRIP_PORTS-1:0][2:0] winner;

  always_ff @(posedge clk) begin
    held_request <= request;
    for (int p = 0; p < STRIP_PORTS; p++) begin
      winner[p] <= '0;
      for (int l = 0; l < LATE_LANES; l++) begin
        if (grant[p][2 + l]) winner[p] <= 3'(l + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_request_valid <= '0;
      last_lane <= '0;
    end else begin
      for (int p = 0; p < STRIP_PORTS; p++) begin
        strip_request_valid[p] <= |grant[p];
        if (|grant[p][READERS-1:2]) last_lane[p] <= grant[p][READERS-1:2];
      end
    end
  end

  for (genvar p = 0; p < STRIP_PORTS; p++) begin : g_port_request
    logic [$bits(tile_request_t)-1:0] candidates [8];

    always_comb begin
      candidates[0] = p < 2 ? held_request[0] : held_request[1];
      for (int l = 0; l < LATE_LANES; l++) candidates[1 + l] = held_request[2 + l];
    end

    kb_scanner_select #(.WIDTH($bits(tile_request_t))) request_pick (
      .data(candidates),
      .select(winner[p]),
      .picked(strip_request[p])
    );
  end

  // hold off a two-cycle port for the cycle after a request
  always_comb begin
    for (int p = 0; p < STRIP_PORTS; p++) begin
      port_busy[p] = TWO_CYCLE_PORTS[p] && strip_request_valid[p];
    end
  end

  // carry the port number of every accepted request to its response
  logic [SELECT_STAGES-1:0][READERS-1:0][2:0] select;
  logic [SELECT_STAGES-1:0][READERS-1:0] select_valid;

  always_ff @(posedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      select[0][r] <= '0;
      for (int p = 0; p < STRIP_PORTS; p++) begin
        if (grant[p][r]) select[0][r] <= 3'(p);
      end
    end
    for (int s = 1; s < SELECT_STAGES; s++) select[s] <= select[s - 1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else begin
      select_valid[0] <= ready;
      for (int s = 1; s < SELECT_STAGES; s++) select_valid[s] <= select_valid[s - 1];
    end
  end

  logic [READERS-1:0] response_valid;
  tile_data_t response [READERS];

  tile_data_t picked [READERS];
  tile_data_t scanner_b_ports [8];
  tile_data_t lane_ports [8];

  assign picked[0] = select[SELECT_STAGES-1][0][0] ? strip_response[1] : strip_response[0];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      scanner_b_ports[p] = p < 5 ? strip_response[2 + p % 5] : '0;
      lane_ports[p] = p < STRIP_PORTS ? strip_response[p % STRIP_PORTS] : '0;
    end
  end

  kb_scanner_select #(.WIDTH(TILE_BITS)) scanner_b_pick (
    .data(scanner_b_ports),
    .select(select[SELECT_STAGES-1][1] - 3'd2),
    .picked(picked[1])
  );

  for (genvar r = 2; r < READERS; r++) begin : g_lane_pick
    kb_scanner_select #(.WIDTH(TILE_BITS)) lane_pick (
      .data(lane_ports),
      .select(select[SELECT_STAGES-1][r]),
      .picked(picked[r])
    );
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < READERS; r++) response[r] <= picked[r];
  end

  always_ff @(posedge clk) begin
    if (rst) response_valid <= '0;
    else response_valid <= select_valid[SELECT_STAGES-1];
  end

  assign scanner_a_response_valid = response_valid[0];
  assign scanner_a_response = response[0];
  assign scanner_b_response_valid = response_valid[1];
  assign scanner_b_response = response[1];
  assign lane_response_valid = response_valid[READERS-1:2];
  always_comb begin
    for (int l = 0; l < LATE_LANES; l++) lane_response[l] = response[2 + l];
  end

endmodule

