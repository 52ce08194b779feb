// Shared late-stage response tables
module kb_late_tables
  import kb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // lane requests
  input  logic [LATE_LANES-1:0] request_valid,
  input  logic [LATE_LANES-1:0][4:0] request_ram,
  input  logic [LATE_LANES-1:0][10:0] request_address,

  // responses, LATE_TABLE_LATENCY cycles after the request
  output logic [LATE_LANES-1:0] response_valid,
  output logic [LATE_LANES-1:0] response_won,
  output logic [LATE_LANES-1:0][8:0] response,

  // turn counter of each lane's port
  output logic [LATE_LANES-1:0][1:0] lane_turn,

  // model writes
  input  logic model_write_valid,
  input  model_write_t model_write
);

  localparam int RAMS = LATE_TABLE_RAMS;
  localparam int PORT_A_LANES = LATE_PORT_A_LANES;
  localparam int PORT_B_LANES = LATE_LANES - PORT_A_LANES;

  if (LATE_LANES < 2 || PORT_A_LANES > 4 || PORT_B_LANES > 4) begin : g_size_check
    $error("the late tables need 2 to 8 lanes, at most 4 on a port");
  end

  // Rotating priority
  logic [1:0] turn_a;
  logic [1:0] turn_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_a <= '0;
      turn_b <= '0;
    end else begin
      turn_a <= (turn_a == 2'(PORT_A_LANES - 1)) ? 2'd0 : turn_a + 2'd1;
      turn_b <= (turn_b == 2'(PORT_B_LANES - 1)) ? 2'd0 : turn_b + 2'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LATE_LANES; lane++)
      lane_turn[lane] = (lane < PORT_A_LANES) ? turn_a : turn_b;
  end

  // Register the model write
  logic write_pending;
  logic [4:0] write_ram;
  logic [2:0] write_slot;
  logic [6:0] write_pair;
  logic [8:0] write_even;
  logic [8:0] write_odd;

  logic [7:0] write_index;
  logic [5:0] index_sum;

  // Split stage - 8 into RAM and slot, using 32 = 31 + 1
  assign write_index = model_write.stage - 8'd8;
  assign index_sum = 6'(write_index[7:5]) + 6'(write_index[4:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= model_write_valid && model_write.kind == MODEL_RESPONSE_PAIR
                       && model_write.stage >= 8'(EARLY_STAGES);
    end
    write_ram <= (index_sum >= 6'(RAMS)) ? 5'(index_sum - 6'(RAMS)) : 5'(index_sum);
    write_slot <= write_index[7:5] + ((index_sum >= 6'(RAMS)) ? 3'd1 : 3'd0);
    write_pair <= model_write.pair;
    write_even <= model_write.data[8:0];
    write_odd <= model_write.data[24:16];
  end

  // Decide each lane's grant from the lanes ahead of it on its port. Whether lane
  // other is ahead of lane for each turn value is a constant, so turn only selects it.
  function automatic logic [3:0] ahead_by_turn(int lane, int other);
    int group;
    int base;
    logic [3:0] ahead;
    group = (lane < PORT_A_LANES) ? PORT_A_LANES : PORT_B_LANES;
    base = (lane < PORT_A_LANES) ? 0 : PORT_A_LANES;
    ahead = '0;
    for (int turn = 0; turn < group; turn++)
      ahead[turn] = (other - base - turn + group) % group < (lane - base - turn + group) % group;
    return ahead;
  endfunction

  logic [LATE_LANES-1:0] won;

  always_comb begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      int group;
      int base;
      logic [1:0] turn;
      group = (lane < PORT_A_LANES) ? PORT_A_LANES : PORT_B_LANES;
      base = (lane < PORT_A_LANES) ? 0 : PORT_A_LANES;
      turn = (lane < PORT_A_LANES) ? turn_a : turn_b;

      // Reads go ahead in reset, which keeps the reset off the address path. They
      // are harmless, because held_valid clears their responses.
      won[lane] = request_valid[lane] && !write_pending;
      for (int other = base; other < base + group; other++) begin
        if (other != lane && ahead_by_turn(lane, other)[turn] && request_valid[other]
            && request_ram[other] == request_ram[lane])
          won[lane] = 1'b0;
      end
    end
  end

  // Put the write on the first lane of each port, which the write cycle leaves unused
  logic [LATE_LANES-1:0] lane_active;
  logic [LATE_LANES-1:0][4:0] lane_ram;
  logic [LATE_LANES-1:0][10:0] lane_address;

  always_comb begin
    lane_active = won;
    lane_ram = request_ram;
    lane_address = request_address;
    if (write_pending) begin
      lane_active[0] = 1'b1;
      lane_active[PORT_A_LANES] = 1'b1;
      lane_ram[0] = write_ram;
      lane_ram[PORT_A_LANES] = write_ram;
      lane_address[0] = {write_slot, write_pair, 1'b0};
      lane_address[PORT_A_LANES] = {write_slot, write_pair, 1'b1};
    end
  end

  // Decode a grant for every lane and RAM, through the quarter of the RAM number
  logic [LATE_LANES-1:0][3:0] quarter;
  logic [LATE_LANES-1:0][RAMS-1:0] grant;

  always_comb begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      for (int part = 0; part < 4; part++)
        quarter[lane][part] = lane_active[lane] && lane_ram[lane][4:3] == 2'(part);
      for (int ram = 0; ram < RAMS; ram++)
        grant[lane][ram] = quarter[lane][ram / 8] && lane_ram[lane][2:0] == 3'(ram % 8);
    end
  end

  // Select each RAM port's address with a chain of 2:1 muxes on the grants.
  // Yosys maps an AND-OR of the grants to many more LUTs, because it copies
  // the grant decode into every address bit. At most one lane of a port holds
  // a RAM's grant, so the order of the chain does not matter.
  logic [RAMS-1:0] enable_a;
  logic [RAMS-1:0] enable_b;
  logic [RAMS-1:0][10:0] address_a;
  logic [RAMS-1:0][10:0] address_b;

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      address_a[ram] = lane_address[0];
      enable_a[ram] = grant[0][ram];
      for (int lane = 1; lane < PORT_A_LANES; lane++) begin
        if (grant[lane][ram]) address_a[ram] = lane_address[lane];
        enable_a[ram] = enable_a[ram] || grant[lane][ram];
      end

      address_b[ram] = lane_address[PORT_A_LANES];
      enable_b[ram] = grant[PORT_A_LANES][ram];
      for (int lane = PORT_A_LANES + 1; lane < LATE_LANES; lane++) begin
        if (grant[lane][ram]) address_b[ram] = lane_address[lane];
        enable_b[ram] = enable_b[ram] || grant[lane][ram];
      end
    end
  end

  // Table RAMs. A write cycle enables only the written RAM, so the write
  // enable can be common to all of them.
  logic [RAMS-1:0][8:0] data_a;
  logic [RAMS-1:0][8:0] data_b;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic [8:0] table_memory [2048];

    always_ff @(posedge clk) begin
      if (enable_a[ram]) begin
        if (write_pending)
          table_memory[address_a[ram]] <= write_even;
        data_a[ram] <= table_memory[address_a[ram]];
      end
    end

    always_ff @(posedge clk) begin
      if (enable_b[ram]) begin
        if (write_pending)
          table_memory[address_b[ram]] <= write_odd;
        data_b[ram] <= table_memory[address_b[ram]];
      end
    end
  end

  // Hold the grants inverted, for the active-high flip-flop reset below
  logic [LATE_LANES-1:0][RAMS-1:0] skipped;

  always_ff @(posedge clk) begin
    skipped <= ~grant;
  end

  // Register the RAM outputs once for every lane, cleared where the lane did not
  // read. The clear is the flip-flop's own reset, so the RAM output still meets a
  // register first and the lane's 31-way select becomes an OR.
  logic [LATE_LANES-1:0][RAMS-1:0][8:0] lane_data;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      for (int ram = 0; ram < RAMS; ram++) begin
        if (skipped[lane][ram])
          lane_data[lane][ram] <= '0;
        else if (lane < PORT_A_LANES)
          lane_data[lane][ram] <= data_a[ram];
        else
          lane_data[lane][ram] <= data_b[ram];
      end
    end
  end

  // Track each lane's grant for the return path
  logic [1:0][LATE_LANES-1:0] held_valid;
  logic [1:0][LATE_LANES-1:0] held_won;
  logic [LATE_LANES-1:0] held_lost;

  always_ff @(posedge clk) begin
    held_valid[0] <= request_valid & {LATE_LANES{!rst}};
    held_won[0] <= won;
    held_valid[1] <= held_valid[0] & {LATE_LANES{!rst}};
    held_won[1] <= held_won[0];
    held_lost <= ~held_won[0];
  end

  // Return each lane's response, zero after a lost read
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      logic [8:0] merged;
      merged = '0;
      for (int ram = 0; ram < RAMS; ram++)
        merged |= lane_data[lane][ram];
      response[lane] <= held_lost[lane] ? '0 : merged;
    end
    if (rst) begin
      response_valid <= '0;
      response_won <= '0;
    end else begin
      response_valid <= held_valid[1];
      response_won <= held_won[1] & held_valid[1];
    end
  end

endmodule
