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

  // lanes 0 to 3 share bus 0 and any further lanes share bus 1
  localparam int BUS_1_FIRST = LANE_BUS_LANES;

  // The port request select has eight inputs, lanes 0 to 6 and the scanner.
  if (TILE_LATENCY != STRIP_LATENCY + 2 || LATE_LANES < 1 || LATE_LANES > 7
      || LANE_BUS_LANES != 4 || STRIP_PORTS != 7) begin : g_size_check
    $error("the crossbar is built for 1 to 7 lanes in buses of 4, 7 ports and TILE_LATENCY = STRIP_LATENCY + 2");
  end

  // route by the scale and the parity of the tile column
  function automatic logic [STRIP_PORTS-1:0] port_of(scale_t scale, logic odd);
    logic [STRIP_PORTS-1:0] port;
    port = '0;
    case (scale)
      4'd0: port[1:0] = {odd, !odd};
      4'd1, 4'd2: port[3:2] = {odd, !odd};
      4'd3, 4'd4: port[5:4] = {odd, !odd};
      4'd5, 4'd6, 4'd7, 4'd8: port[6] = 1'b1;
      default: port = '0;
    endcase
    return port;
  endfunction

  function automatic logic [2:0] port_number(logic [STRIP_PORTS-1:0] port);
    logic [2:0] number;
    number = '0;
    for (int p = 0; p < STRIP_PORTS; p++) begin
      if (port[p]) number = number | 3'(p);
    end
    return number;
  endfunction

  // Keep a group's order as one bit a pair of lanes, (0, 1), (0, 2), (0, 3),
  // (1, 2), (1, 3) and (2, 3), set while the lower lane goes first
  localparam int PAIRS = 6;

  function automatic int pair_of(int first, int second);
    int index;
    index = 5;
    if (first == 0) index = second - 1;
    else if (first == 1) index = second + 1;
    return index;
  endfunction

  function automatic logic goes_before(logic [PAIRS-1:0] order, int first, int second);
    return first < second ? order[pair_of(first, second)] : !order[pair_of(second, first)];
  endfunction

  // take the candidate that goes before every other candidate
  function automatic logic [3:0] first_in_order(logic [3:0] wants, logic [PAIRS-1:0] order);
    logic [3:0] first;
    for (int l = 0; l < 4; l++) begin
      first[l] = wants[l];
      for (int k = 0; k < 4; k++) begin
        if (k != l && wants[k] && goes_before(order, k, l)) first[l] = 1'b0;
      end
    end
    return first;
  endfunction

  // put the served lane behind every other lane of its group
  function automatic logic [PAIRS-1:0] served_last(logic [PAIRS-1:0] order, logic [3:0] served);
    logic [PAIRS-1:0] next;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        next[pair_of(first, second)] = served[second] || (order[pair_of(first, second)] && !served[first]);
      end
    end
    return next;
  endfunction

  function automatic logic [1:0] lane_number(logic [3:0] grant);
    logic [1:0] number;
    number = '0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) number = number | 2'(l);
    end
    return number;
  endfunction

  // Requests are packed with reader 0 first, so that Icarus can copy them whole,
  // and a lane request is read by its bits (scale 19:16, tile_column 7:0).
  /* verilator lint_off ASCRANGE */
  tile_request_t [0:READERS-1] request;
  /* verilator lint_on ASCRANGE */
  logic [READERS-1:0][STRIP_PORTS-1:0] target;
  // The group vectors are unpacked, so that Icarus can select a port of the group
  // picked by a signal, and declared [1:0] to keep their packed layout.
  logic [STRIP_PORTS-1:0] group_wants [1:0];

  // decode the port of every request
  always_comb begin
    request[0] = scanner_a_request;
    request[1] = scanner_b_request;
    for (int l = 0; l < LATE_LANES; l++) request[2 + l] = lane_request[l];
    target[0] = scanner_a_request_valid ? port_of(scanner_a_request.scale, scanner_a_request.tile_column[0]) & SCANNER_A_PORTS : '0;
    target[1] = scanner_b_request_valid ? port_of(scanner_b_request.scale, scanner_b_request.tile_column[0]) & SCANNER_B_PORTS : '0;
    group_wants = '{'0, '0};
    for (int l = 0; l < LATE_LANES; l++) begin
      target[2 + l] = lane_request_valid[l] ? port_of(lane_request[l][19:16], lane_request[l][0]) : '0;
      group_wants[l < BUS_1_FIRST ? 0 : 1] = group_wants[l < BUS_1_FIRST ? 0 : 1] | target[2 + l];
    end
  end

  logic [STRIP_PORTS-1:0] port_busy;
  logic [STRIP_PORTS-1:0] owner;
  logic [STRIP_PORTS-1:0] scanner_a_grant;
  logic [STRIP_PORTS-1:0] scanner_b_grant;
  logic [1:0][STRIP_PORTS-1:0] group_may;
  logic [LATE_LANES-1:0] candidate;

  // find the ports that each group may take
  always_comb begin
    for (int p = 0; p < STRIP_PORTS; p++) begin
      logic lane_free;
      scanner_a_grant[p] = !rst && !port_busy[p] && target[0][p];
      scanner_b_grant[p] = !rst && !port_busy[p] && target[1][p];
      lane_free = !rst && !port_busy[p] && !target[0][p] && !target[1][p];
      group_may[0][p] = lane_free && (!owner[p] || !group_wants[1][p]);
      group_may[1][p] = lane_free && (owner[p] || !group_wants[0][p]);
    end
    for (int l = 0; l < LATE_LANES; l++) candidate[l] = |(target[2 + l] & group_may[l < BUS_1_FIRST ? 0 : 1]);
  end

  logic [PAIRS-1:0] bus_0_order;
  logic [PAIRS-1:0] bus_1_order;
  logic [3:0] bus_0_candidate;
  logic [3:0] bus_1_candidate;
  logic [3:0] bus_0_grant;
  logic [3:0] bus_1_grant;
  logic [1:0] bus_0_lane;
  logic [1:0] bus_1_lane;
  logic [LATE_LANES-1:0] lane_grant;

  // take each group's candidate that was served longest ago
  always_comb begin
    bus_0_candidate = '0;
    bus_1_candidate = '0;
    for (int l = 0; l < LATE_LANES; l++) begin
      if (l < BUS_1_FIRST) bus_0_candidate[l] = candidate[l];
      else bus_1_candidate[l - BUS_1_FIRST] = candidate[l];
    end
    bus_0_grant = first_in_order(bus_0_candidate, bus_0_order);
    bus_1_grant = first_in_order(bus_1_candidate, bus_1_order);
    bus_0_lane = lane_number(bus_0_grant);
    bus_1_lane = lane_number(bus_1_grant);
    for (int l = 0; l < LATE_LANES; l++)
      lane_grant[l] = l < BUS_1_FIRST ? bus_0_grant[l] : bus_1_grant[l - BUS_1_FIRST];
  end

  // Decide a scanner's ready from its request directly rather than as the OR
  // of its grants, which the mapper builds several LUTs deep. The ready goes
  // back to the scanner late in the cycle.
  assign scanner_a_request_ready = scanner_a_request_valid && !rst &&
      |(port_of(scanner_a_request.scale, scanner_a_request.tile_column[0]) & SCANNER_A_PORTS & ~port_busy);
  assign scanner_b_request_ready = scanner_b_request_valid && !rst &&
      |(port_of(scanner_b_request.scale, scanner_b_request.tile_column[0]) & SCANNER_B_PORTS & ~port_busy);
  assign lane_request_ready = lane_grant;

  // Move the served lane to the end of its group's order. A lane that waits is
  // passed only by lanes that then go behind it, so its wait is bounded even
  // while its port is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_0_order <= '1;
      bus_1_order <= '1;
    end else begin
      bus_0_order <= served_last(bus_0_order, bus_0_grant);
      bus_1_order <= served_last(bus_1_order, bus_1_grant);
    end
  end

  // register every request, its port, each group's lane and each port's reader
  /* verilator lint_off ASCRANGE */
  tile_request_t [0:READERS-1] held_request;
  /* verilator lint_on ASCRANGE */
  logic [LATE_LANES-1:0][STRIP_PORTS-1:0] held_target;
  logic [1:0][1:0] held_lane;
  logic [STRIP_PORTS-1:0] scanner_taken;
  logic [STRIP_PORTS-1:0] scanner_owns;
  logic [STRIP_PORTS-1:0] bus_1_owns;
  logic [SELECT_STAGES-1:0][LATE_LANES-1:0] lane_valid;

  // Keep only the lane number of the group that may take each port. A port
  // has at most one such group, so the lane's own port need not be checked.
  always_ff @(posedge clk) begin
    held_request <= request;
    for (int l = 0; l < LATE_LANES; l++) held_target[l] <= target[2 + l];
    held_lane <= {bus_1_lane, bus_0_lane};
    for (int p = 0; p < STRIP_PORTS; p++) begin
      scanner_owns[p] <= p < 2 ? target[0][p] : target[1][p];
      bus_1_owns[p] <= group_may[1][p] && group_wants[1][p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) scanner_taken <= '0;
    else scanner_taken <= scanner_a_grant | scanner_b_grant;
  end

  logic [STRIP_PORTS-1:0] group_taken [1:0];

  // Form the strip request valids from the registered grants, a cycle
  // after the arbitration, to keep the port decode off the arbitration path.
  always_comb begin
    group_taken = '{'0, '0};
    for (int l = 0; l < LATE_LANES; l++) begin
      if (lane_valid[0][l]) group_taken[l < BUS_1_FIRST ? 0 : 1] = group_taken[l < BUS_1_FIRST ? 0 : 1] | held_target[l];
    end
    strip_request_valid = scanner_taken | group_taken[0] | group_taken[1];
  end

  // select each port's request, lanes 0 to 6 as inputs 0 to 6 and the scanner as input 7
  for (genvar p = 0; p < STRIP_PORTS; p++) begin : g_port_request
    logic [$bits(tile_request_t)-1:0] candidates [8];
    logic [2:0] reader;

    always_comb begin
      for (int l = 0; l < 7; l++) candidates[l] = '0;
      for (int l = 0; l < LATE_LANES; l++) candidates[l] = held_request[2 + l];
      candidates[7] = p < 2 ? held_request[0] : held_request[1];
      if (scanner_owns[p]) reader = 3'd7;
      else if (bus_1_owns[p]) reader = {1'b1, held_lane[1]};
      else reader = {1'b0, held_lane[0]};
    end

    kb_scanner_select #(.WIDTH($bits(tile_request_t))) request_pick (
      .data(candidates),
      .select(reader),
      .picked(strip_request[p])
    );
  end

  // hold off a two-cycle port for the cycle after a request
  always_comb begin
    for (int p = 0; p < STRIP_PORTS; p++) begin
      port_busy[p] = TWO_CYCLE_PORTS[p] && strip_request_valid[p];
    end
  end

  // hand a port to the other group once the owner is served there or stops wanting it
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= '0;
    end else begin
      for (int p = 0; p < STRIP_PORTS; p++) begin
        if (group_wants[!owner[p]][p] && (!group_wants[owner[p]][p] || group_taken[owner[p]][p])) owner[p] <= !owner[p];
      end
    end
  end

  // carry the port of every accepted request to its response
  logic [SELECT_STAGES-1:0] scanner_a_odd;
  logic [SELECT_STAGES-1:0][2:0] scanner_b_port;
  logic [SELECT_STAGES-1:1][1:0][2:0] bus_port;
  logic [SELECT_STAGES-1:0][1:0] scanner_valid;

  always_ff @(posedge clk) begin
    scanner_a_odd[0] <= scanner_a_grant[1];
    scanner_b_port[0] <= port_number(scanner_b_grant) - 3'd2;
    for (int g = 0; g < 2; g++) bus_port[1][g] <= port_number(group_taken[g]);
    for (int s = 1; s < SELECT_STAGES; s++) begin
      scanner_a_odd[s] <= scanner_a_odd[s - 1];
      scanner_b_port[s] <= scanner_b_port[s - 1];
    end
    for (int s = 2; s < SELECT_STAGES; s++) bus_port[s] <= bus_port[s - 1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scanner_valid <= '0;
      lane_valid <= '0;
    end else begin
      scanner_valid[0] <= {scanner_b_request_ready, scanner_a_request_ready};
      lane_valid[0] <= lane_grant;
      for (int s = 1; s < SELECT_STAGES; s++) begin
        scanner_valid[s] <= scanner_valid[s - 1];
        lane_valid[s] <= lane_valid[s - 1];
      end
    end
  end

  // select each reader's tile from the strip responses
  tile_data_t scanner_a_picked;
  tile_data_t scanner_b_picked;
  /* verilator lint_off ASCRANGE */
  tile_data_t [0:1] bus_picked;
  /* verilator lint_on ASCRANGE */
  tile_data_t scanner_b_ports [8];
  tile_data_t lane_ports [8];

  assign scanner_a_picked = scanner_a_odd[SELECT_STAGES-1] ? strip_response[1] : strip_response[0];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      scanner_b_ports[p] = p < 5 ? strip_response[2 + p % 5] : '0;
      lane_ports[p] = p < STRIP_PORTS ? strip_response[p % STRIP_PORTS] : '0;
    end
  end

  kb_scanner_select #(.WIDTH(TILE_BITS)) scanner_b_pick (
    .data(scanner_b_ports),
    .select(scanner_b_port[SELECT_STAGES-1]),
    .picked(scanner_b_picked)
  );

  for (genvar g = 0; g < 2; g++) begin : g_bus_pick
    kb_scanner_select #(.WIDTH(TILE_BITS)) bus_pick (
      .data(lane_ports),
      .select(bus_port[SELECT_STAGES-1][g]),
      .picked(bus_picked[g])
    );
  end

  /* verilator lint_off ASCRANGE */
  tile_data_t [0:1] bus;
  /* verilator lint_on ASCRANGE */

  always_ff @(posedge clk) begin
    scanner_a_response <= scanner_a_picked;
    scanner_b_response <= scanner_b_picked;
    bus <= bus_picked;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scanner_a_response_valid <= 1'b0;
      scanner_b_response_valid <= 1'b0;
      lane_response_valid <= '0;
    end else begin
      scanner_a_response_valid <= scanner_valid[SELECT_STAGES-1][0];
      scanner_b_response_valid <= scanner_valid[SELECT_STAGES-1][1];
      lane_response_valid <= lane_valid[SELECT_STAGES-1];
    end
  end

  // give every lane of a group its bus
  always_comb begin
    for (int l = 0; l < LATE_LANES; l++) lane_response[l] = l < BUS_1_FIRST ? bus[0] : bus[1];
  end

endmodule
