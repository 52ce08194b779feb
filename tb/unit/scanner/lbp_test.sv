// Cell-sum and pattern block test
module lbp_test;

  localparam int LATENCY = 3;
  localparam int BLOCKS = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [35:0][7:0] block = '0;
  logic w2 = 1'b0;
  logic h2 = 1'b0;
  logic out_valid;
  logic [7:0] code;

  kb_lbp_block dut (.*);

  always #5 clk = ~clk;

  function automatic logic [7:0] reference(logic [35:0][7:0] pixels, logic wide, logic tall);
    int cells [9];
    int width = wide ? 2 : 1;
    int height = tall ? 2 : 1;
    int border [8] = '{0, 1, 2, 3, 5, 6, 7, 8};
    logic [7:0] pattern = '0;
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        cells[3 * v + u] = 0;
        for (int r = 0; r < height; r++) begin
          for (int q = 0; q < width; q++) cells[3 * v + u] += int'(pixels[6 * (v * height + r) + u * width + q]);
        end
      end
    end
    for (int k = 0; k < 8; k++) pattern[k] = cells[border[k]] > cells[4];
    return pattern;
  endfunction

  logic [7:0] expected [$];
  int passed = 0;
  int failed = 0;
  int sent = 0;

  // check every output against the queue
  always @(posedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $display("  FAIL output without input at %0t", $time);
      end else begin
        logic [7:0] want;
        want = expected.pop_front();
        if (want == code) passed++;
        else begin
          failed++;
          if (failed < 10) $display("  FAIL code %02x, expected %02x", code, want);
        end
      end
    end
  end

  initial begin
    $display("kb_lbp_block, %0d blocks", BLOCKS);
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    while (sent < BLOCKS) begin
      @(negedge clk);
      in_valid = ($urandom % 4) != 0;
      w2 = $urandom % 2;
      h2 = $urandom % 2;
      for (int i = 0; i < 36; i++) begin
        case ($urandom % 4)
          0: block[i] = 8'd255;
          1: block[i] = 8'd0;
          default: block[i] = 8'($urandom);
        endcase
      end
      // equal cells must not set a bit
      if (sent % 7 == 0) block = {36{8'd100}};
      if (in_valid) begin
        expected.push_back(reference(block, w2, h2));
        sent++;
      end
      if (sent % 5000 == 0 && in_valid) $display("  %0d blocks sent, %0d checked", sent, passed + failed);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      failed++;
      $display("  FAIL %0d outputs missing", expected.size());
    end

    // reset in mid-stream must drop the outputs in flight
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    @(posedge clk);
    #1;
    if (out_valid) begin
      failed++;
      $display("  FAIL out_valid after reset");
    end else begin
      passed++;
    end
    rst = 1'b0;
    expected.delete();
    repeat (LATENCY + 2) @(posedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "kb_lbp_block test failed");
    $finish;
  end

endmodule
