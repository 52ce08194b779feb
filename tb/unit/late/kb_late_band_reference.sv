// Previous late lane band cache, kept as the reference for the rewritten band
module kb_late_band_reference (
  input  logic clk,
  input  logic rst,

  // tile write
  input  logic [5:0] write_enable,
  input  logic [3:0] write_column,
  input  logic [1:0] write_word [6],
  input  logic [7:0] write_row [6][8],

  // block read
  input  logic [3:0] column_word [8],
  input  logic [1:0] row_word [6],
  input  logic [2:0] column_rotation,
  input  logic [2:0] row_rotation,
  input  logic w2,
  input  logic h2,

  // local binary pattern, two cycles after the read, not registered
  output logic [7:0] pattern
);

  localparam int ROW_BANKS = 6;
  localparam int COLUMN_BANKS = 8;
  localparam int BANK_WORDS = 48;

  // Banks
  logic [7:0] bank_pixels [ROW_BANKS][COLUMN_BANKS];

  for (genvar row_bank = 0; row_bank < ROW_BANKS; row_bank++) begin : g_row_bank
    for (genvar column_bank = 0; column_bank < COLUMN_BANKS; column_bank++) begin : g_column_bank
      logic [7:0] bank_memory [BANK_WORDS];

      always_ff @(posedge clk) begin
        if (write_enable[row_bank] && !rst)
          bank_memory[{write_column, write_word[row_bank]}] <= write_row[row_bank][column_bank];
      end

      assign bank_pixels[row_bank][column_bank] =
        bank_memory[{column_word[column_bank], row_word[row_bank]}];
    end
  end

  // Hold the block
  logic [7:0] pixels [ROW_BANKS][COLUMN_BANKS];
  logic [2:0] held_column_rotation;
  logic [2:0] held_row_rotation [2];
  logic held_w2;
  logic [1:0] held_h2;

  always_ff @(posedge clk) begin
    pixels <= bank_pixels;
    held_column_rotation <= column_rotation;
    held_row_rotation[0] <= row_rotation;
    held_row_rotation[1] <= held_row_rotation[0];
    held_w2 <= w2;
    held_h2 <= {held_h2[0], h2};
  end

  // Rotate columns and sum across each cell
  logic [8:0] row_cells [ROW_BANKS][3];
  logic [8:0] held_row_cells [ROW_BANKS][3];

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      logic [7:0] pixel [6];
      logic [7:0] half [8];
      // Rotate by four, then by zero to three, which maps to fewer LUTs than one 8:1 select
      for (int column = 0; column < 8; column++)
        half[column] = held_column_rotation[2] ? pixels[bank][(column + 4) % 8] : pixels[bank][column];
      for (int column = 0; column < 6; column++)
        pixel[column] = half[(int'(held_column_rotation[1:0]) + column) % 8];
      for (int part = 0; part < 3; part++)
        row_cells[bank][part] = held_w2 ? 9'(pixel[2 * part]) + 9'(pixel[2 * part + 1])
                                        : 9'(pixel[part]);
    end
  end

  always_ff @(posedge clk) begin
    held_row_cells <= row_cells;
  end

  // Rotate rows and sum down each cell
  logic [9:0] cell_sums [3][3];

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      logic [8:0] row_sum [6];
      logic [8:0] by_three [6];
      logic [1:0] step;
      logic three;
      // Rotate by three, then by zero to two
      three = held_row_rotation[1] >= 3'd3;
      step = 2'(three ? held_row_rotation[1] - 3'd3 : held_row_rotation[1]);
      for (int row = 0; row < 6; row++)
        by_three[row] = three ? held_row_cells[(row + 3) % ROW_BANKS][part]
                              : held_row_cells[row][part];
      for (int row = 0; row < 6; row++) begin
        row_sum[row] = by_three[row];
        if (step == 2'd1)
          row_sum[row] = by_three[(row + 1) % ROW_BANKS];
        else if (step == 2'd2)
          row_sum[row] = by_three[(row + 2) % ROW_BANKS];
      end
      for (int level = 0; level < 3; level++)
        cell_sums[part][level] = held_h2[1] ? 10'(row_sum[2 * level]) + 10'(row_sum[2 * level + 1])
                                            : 10'(row_sum[level]);
    end
  end

  // Compare the border cells with the center
  always_comb begin
    logic [9:0] center;
    center = cell_sums[1][1];
    pattern[0] = cell_sums[0][0] > center;
    pattern[1] = cell_sums[1][0] > center;
    pattern[2] = cell_sums[2][0] > center;
    pattern[3] = cell_sums[0][1] > center;
    pattern[4] = cell_sums[2][1] > center;
    pattern[5] = cell_sums[0][2] > center;
    pattern[6] = cell_sums[1][2] > center;
    pattern[7] = cell_sums[2][2] > center;
  end

endmodule
