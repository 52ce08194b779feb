// Late tables unit testbench
module tb_late_tables;
  import kb_pkg::*;

  localparam int PORT_A_LANES = LATE_PORT_A_LANES;
  localparam int PORT_B_LANES = LATE_LANES - PORT_A_LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [LATE_LANES-1:0] request_valid;
  logic [LATE_LANES-1:0][4:0] request_ram;
  logic [LATE_LANES-1:0][10:0] request_address;
  logic [LATE_LANES-1:0] response_valid;
  logic [LATE_LANES-1:0] response_won;
  logic [LATE_LANES-1:0][8:0] response;
  logic [LATE_LANES-1:0][1:0] lane_turn;
  logic model_write_valid;
  model_write_t model_write;

  kb_late_tables dut (.*);

  int seed = 1;
  int cycles = 20000;
  int passed = 0;
  int failed = 0;
  int fail_prints = 0;

  // Reference tables by stage and pattern
  int table_data [256][256];

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (fail_prints < 20)
        $display("FAIL: %s", message);
      fail_prints++;
    end
  endtask

  // Reference turn counters
  int turn_a = 0;
  int turn_b = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_a <= 0;
      turn_b <= 0;
    end else begin
      turn_a <= (turn_a + 1) % PORT_A_LANES;
      turn_b <= (turn_b + 1) % PORT_B_LANES;
    end
  end

  // Expected outcome of this cycle's requests, checked LATE_TABLE_LATENCY cycles later
  typedef struct {
    bit valid;
    bit won;
    int data;
  } expect_t;

  expect_t expect_pipe [LATE_TABLE_LATENCY][LATE_LANES];
  bit checking = 0;
  int wins = 0;
  int losses = 0;
  int turn_requests = 0;
  int longest_loss_run = 0;
  int loss_run [LATE_LANES];

  always_ff @(posedge clk) begin
    expect_t now [LATE_LANES];
    for (int lane = 0; lane < LATE_LANES; lane++) begin
      int base;
      int group;
      int turn;
      int stage;
      base = (lane < PORT_A_LANES) ? 0 : PORT_A_LANES;
      group = (lane < PORT_A_LANES) ? PORT_A_LANES : PORT_B_LANES;
      turn = (lane < PORT_A_LANES) ? turn_a : turn_b;
      now[lane].valid = request_valid[lane] && !rst;
      // walk the port's lanes from the one holding the turn
      now[lane].won = 1'b0;
      for (int step = 0; step < group; step++) begin
        int other;
        other = base + (turn + step) % group;
        if (request_valid[other] && request_ram[other] == request_ram[lane]) begin
          now[lane].won = (other == lane);
          break;
        end
      end
      now[lane].won = now[lane].won && now[lane].valid;
      stage = int'(request_address[lane][10:8]) * LATE_TABLE_RAMS + int'(request_ram[lane]) + 8;
      now[lane].data = table_data[stage][request_address[lane][7:0]];
    end
    expect_pipe[0] <= now;
    for (int stage = 1; stage < LATE_TABLE_LATENCY; stage++)
      expect_pipe[stage] <= expect_pipe[stage - 1];

    if (checking) begin
      for (int lane = 0; lane < LATE_LANES; lane++) begin
        expect_t want;
        want = expect_pipe[LATE_TABLE_LATENCY - 1][lane];
        check(response_valid[lane] == want.valid,
              $sformatf("lane %0d response_valid %0b, expected %0b", lane, response_valid[lane], want.valid));
        check(response_won[lane] == want.won,
              $sformatf("lane %0d won %0b, expected %0b", lane, response_won[lane], want.won));
        if (want.won) begin
          check($signed(response[lane]) == want.data,
                $sformatf("lane %0d data %0d, expected %0d", lane, $signed(response[lane]), want.data));
          wins++;
          loss_run[lane] = 0;
        end else if (want.valid) begin
          losses++;
          loss_run[lane]++;
          if (loss_run[lane] > longest_loss_run)
            longest_loss_run = loss_run[lane];
        end
      end
    end
  end

  // A lane on its turn never loses
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < LATE_LANES; lane++) begin
        int turn;
        turn = (lane < PORT_A_LANES) ? turn_a : PORT_A_LANES + turn_b;
        check(int'(lane_turn[lane]) == ((lane < PORT_A_LANES) ? turn_a : turn_b),
              $sformatf("lane %0d turn %0d", lane, lane_turn[lane]));
        if (request_valid[lane] && turn == lane)
          turn_requests++;
      end
    end
  end

  task automatic write_pair(int stage, int pair, int even, int odd);
    model_write_valid = 1'b1;
    model_write.kind = MODEL_RESPONSE_PAIR;
    model_write.stage = 8'(stage);
    model_write.pair = 7'(pair);
    model_write.data = {7'd0, 9'(odd), 7'd0, 9'(even)};
    table_data[stage][2 * pair] = even;
    table_data[stage][2 * pair + 1] = odd;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("tb_late_tables: seed %0d, %0d request cycles", seed, cycles);

    request_valid = '0;
    request_ram = '0;
    request_address = '0;
    model_write_valid = 1'b0;
    model_write = '0;

    // Requests in reset are not served
    repeat (4) begin
      @(negedge clk);
      request_valid = '1;
      check(response_valid == '0 && response_won == '0, "no response in reset");
    end
    request_valid = '0;
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Load every table, alternating back-to-back and spaced writes
    $display("tb_late_tables: loading stages 8 to 255");
    for (int stage = EARLY_STAGES; stage < 256; stage++) begin
      for (int pair = 0; pair < 128; pair++) begin
        @(negedge clk);
        write_pair(stage, pair, $urandom_range(511) - 256, $urandom_range(511) - 256);
        if (stage % 2 == 1) begin
          @(negedge clk);
          model_write_valid = 1'b0;
        end
      end
      if (stage % 64 == 63)
        $display("tb_late_tables: stage %0d loaded", stage);
    end
    @(negedge clk);
    model_write_valid = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1;

    // Random traffic, with heavy collisions on a few RAMs in the second half
    $display("tb_late_tables: random requests");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int lane = 0; lane < LATE_LANES; lane++) begin
        int stage;
        stage = EARLY_STAGES + $urandom_range(247);
        if (cycle >= cycles / 2)
          stage = EARLY_STAGES + 31 * $urandom_range(7) + $urandom_range(2);
        request_valid[lane] = $urandom_range(99) < 70;
        request_ram[lane] = 5'((stage - EARLY_STAGES) % LATE_TABLE_RAMS);
        request_address[lane] = {3'((stage - EARLY_STAGES) / LATE_TABLE_RAMS), 8'($urandom_range(255))};
      end
      if (cycle % 5000 == 4999)
        $display("tb_late_tables: %0d cycles, %0d wins, %0d losses", cycle + 1, wins, losses);
    end
    @(negedge clk);
    request_valid = '0;
    repeat (3) @(negedge clk);

    check(turn_requests > 0, "requests made on the turn");
    $display("tb_late_tables: longest run of losses by one lane %0d", longest_loss_run);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
