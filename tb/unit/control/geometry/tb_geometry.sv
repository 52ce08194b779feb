// Scale size testbench
module tb_geometry;
  import kb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [10:0] width;
  logic [9:0] height;
  logic busy;
  logic [SCALES-1:0][10:0] widths;
  logic [SCALES-1:0][9:0] heights;

  int passed = 0;
  int failed = 0;

  kb_geometry dut (.*);

  always #10 clk = !clk;

  // largest n with 2 n^2 <= side^2
  function automatic int shrink(input int side);
    int n = 0;
    while (2 * (n + 1) * (n + 1) <= side * side) n++;
    return n;
  endfunction

  task automatic check(input int w, input int h);
    int expected_width = w;
    int expected_height = h;
    bit ok = 1'b1;

    @(negedge clk);
    width = 11'(w);
    height = 10'(h);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (busy) @(negedge clk);

    for (int k = 0; k < SCALES; k++) begin
      if (k > 0) begin
        expected_width = shrink(expected_width);
        expected_height = shrink(expected_height);
      end
      if (int'(widths[k]) != expected_width || int'(heights[k]) != expected_height) begin
        if (failed < 10)
          $display("FAIL %0dx%0d scale %0d: got %0dx%0d, expected %0dx%0d", w, h, k,
                   widths[k], heights[k], expected_width, expected_height);
        ok = 1'b0;
      end
    end
    if (ok) passed++;
    else failed++;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("geometry: default 1280x720");
    check(1280, 720);
    for (int k = 0; k < SCALES; k++) $display("geometry:   scale %0d %0d x %0d", k, widths[k], heights[k]);

    $display("geometry: every width 48 to 1280 with heights 48 to 720");
    for (int w = 48; w <= 1280; w++) begin
      check(w, 48 + (w * 7) % 673);
      if (w % 256 == 0) $display("geometry:   width %0d, %0d passed, %0d failed", w, passed, failed);
    end

    $display("geometry: every height 48 to 720");
    for (int h = 48; h <= 720; h++) check(1280 - h, h);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
