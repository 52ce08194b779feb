// Dual-clock FIFO testbench
`timescale 1ps / 1ps

module fifo_tb;

  localparam int WIDTH = 18;
  localparam int ADDRESS_BITS = 4;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  int write_period = 13468;
  int read_period = 13333;
  int words = 20000;
  int resets = 6;
  int seed = 1;

  logic clk_write = 0;
  logic clk_read = 0;
  logic rst_write = 1;
  logic rst_read = 1;
  logic write_valid = 0;
  logic write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic read_valid;
  logic read_ready = 0;
  logic [WIDTH-1:0] read_data;
  logic [ADDRESS_BITS+1:0] read_level;

  kb_video_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) dut (.*);

  always #(write_period / 2) clk_write = !clk_write;
  always #(read_period / 2) clk_read = !clk_read;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Writes carry an epoch so reads after a reset can be told from stale words
  logic [WIDTH-1:0] expected [$];
  int epoch = 0;
  int written = 0;
  int read_count = 0;
  bit in_reset = 1;
  int write_chance = 90;
  int read_chance = 90;

  always @(posedge clk_write) begin
    if (write_valid && write_ready && !rst_write) begin
      expected.push_back(write_data);
      written++;
    end
    #1;
    write_valid <= !in_reset && ($urandom_range(99) < write_chance) && written < words;
    write_data <= WIDTH'({epoch[3:0], 14'($urandom)});
  end

  always @(posedge clk_read) begin
    if (read_valid && read_ready && !rst_read) begin
      if (expected.size() == 0) begin
        check(0, $sformatf("read %05x with nothing written", read_data));
      end else begin
        automatic logic [WIDTH-1:0] want = expected.pop_front();
        check(read_data == want, $sformatf("read %05x, expected %05x", read_data, want));
      end
      check(read_data[WIDTH-1:WIDTH-4] == 4'(epoch), "stale word from before the reset");
      read_count++;
    end
    if (!rst_read)
      check(read_level <= (ADDRESS_BITS + 2)'(DEPTH + 2), "level above depth");
    #1;
    read_ready <= $urandom_range(99) < read_chance;
  end

  // Assert both ends together and release the reading side first
  task automatic reset_both(int hold);
    in_reset = 1;
    #($urandom_range(write_period));
    rst_write = 1;
    rst_read = 1;
    expected.delete();
    epoch++;
    repeat (hold) @(posedge clk_read);
    @(posedge clk_read);
    #1 rst_read = 0;
    repeat ($urandom_range(3)) @(posedge clk_write);
    @(posedge clk_write);
    #1 rst_write = 0;
    in_reset = 0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($urandom(seed));
    $display("fifo_tb: seed %0d, %0d words, write period %0d ps, read period %0d ps",
             seed, words, write_period, read_period);
    reset_both(4);

    for (int phase = 0; phase < resets; phase++) begin
      write_chance = (phase % 3 == 0) ? 100 : 40 + 10 * phase;
      read_chance = (phase % 3 == 1) ? 100 : 30 + 10 * phase;
      $display("fifo_tb: phase %0d, write %0d%%, read %0d%%", phase, write_chance, read_chance);
      repeat (words / resets) @(posedge clk_write);
      reset_both(2 + phase);
    end

    // Drain with reads always on
    write_chance = 100;
    read_chance = 100;
    repeat (2000) @(posedge clk_write);
    in_reset = 1;
    repeat (200) @(posedge clk_read);
    check(expected.size() == 0, $sformatf("%0d words never read", expected.size()));
    check(read_count > words / 4, $sformatf("only %0d words read", read_count));
    $display("fifo_tb: %0d words read", read_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
