// Band cache pixel reference
module kb_late_band32_reference #(
  // Band columns kept. 96 holds the whole band, 32 keeps a ring of four tile columns
  parameter int COLUMNS = 96,
  // Cycle after the feature's in which the pixels are read (0 to 3)
  parameter int READ_STEP = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  logic [3:0] write_column,
  input  logic [2:0] write_tile_row,
  input  logic [255:0] write_tile,
  input  logic [6:0] read_offset,
  input  logic [3:0] read_row,
  input  logic [4:0] read_x,
  input  logic [4:0] read_y,
  input  logic read_w2,
  input  logic read_h2,
  output logic [7:0] pattern
);

  localparam int BAND_ROWS = 32;

  logic [7:0] pixels [BAND_ROWS][COLUMNS];

  // Write the tile's 4 rows of 8 pixels
  always_ff @(posedge clk) begin
    if (write_valid) begin
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 8; column++)
          pixels[4 * int'(write_tile_row) + row][(8 * int'(write_column) + column) % COLUMNS]
            <= write_tile[8 * (8 * row + column) +: 8];
    end
  end

  typedef struct packed {
    logic [7:0] column;
    logic [5:0] row;
    logic w2;
    logic h2;
  } block_t;

  // Hold the window offsets for the feature cycle
  logic [6:0] held_offset;
  logic [3:0] held_row;

  always_ff @(posedge clk) begin
    held_offset <= read_offset;
    held_row <= read_row;
  end

  // Delay the block to the cycle of the pixel read
  block_t requested;
  block_t staged [3];
  block_t read_block;

  assign requested = '{column: 8'(held_offset) + 8'(read_x), row: 6'(held_row) + 6'(read_y),
                       w2: read_w2, h2: read_h2};

  always_ff @(posedge clk) begin
    staged[0] <= requested;
    staged[1] <= staged[0];
    staged[2] <= staged[1];
  end

  if (READ_STEP == 0) begin : read_now
    assign read_block = requested;
  end else begin : read_later
    assign read_block = staged[READ_STEP - 1];
  end

  // Sum the nine cells and compare the border with the center
  logic [10:0] sums [3][3];
  logic [7:0] computed;

  always_comb begin
    int width;
    int height;
    int bit_index;
    width = read_block.w2 ? 2 : 1;
    height = read_block.h2 ? 2 : 1;
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        sums[v][u] = '0;
        for (int r = 0; r < height; r++)
          for (int q = 0; q < width; q++)
            sums[v][u] += 11'(pixels[(int'(read_block.row) + v * height + r) % BAND_ROWS]
                                    [(int'(read_block.column) + u * width + q) % COLUMNS]);
      end
    end
    computed = '0;
    bit_index = 0;
    for (int v = 0; v < 3; v++) begin
      for (int u = 0; u < 3; u++) begin
        if (u != 1 || v != 1) begin
          computed[bit_index] = sums[v][u] > sums[1][1];
          bit_index++;
        end
      end
    end
  end

  // Delay the pattern to the third cycle after the feature
  logic [7:0] delayed [3];

  always_ff @(posedge clk) begin
    delayed[0] <= computed;
    delayed[1] <= delayed[0];
    delayed[2] <= delayed[1];
  end

  if (READ_STEP == 3) begin : direct
    assign pattern = computed;
  end else begin : pipelined
    assign pattern = delayed[2 - READ_STEP];
  end

endmodule
