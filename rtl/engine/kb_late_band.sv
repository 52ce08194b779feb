// Late lane band cache
module kb_late_band (
  input  logic clk,
  input  logic rst,

  // tile write
  input  logic write_valid,
  input  logic [3:0] write_column,
  input  logic [2:0] write_tile_row,
  input  logic [255:0] write_tile,

  // block read, the window offsets one cycle ahead of the feature
  input  logic [6:0] read_offset,
  input  logic [3:0] read_row,
  input  logic [4:0] read_x,
  input  logic [4:0] read_y,
  input  logic read_w2,
  input  logic read_h2,

  // local binary pattern, three cycles after the feature, not registered
  output logic [7:0] pattern
);

  localparam int ROW_BANKS = 8;
  localparam int COLUMN_BANKS = 8;

  // Hold the window offsets. The ring has four words of columns and the band
  // four words of rows, so five bits of each are enough.
  logic [4:0] offset;
  logic [4:0] row;

  always_ff @(posedge clk) begin
    offset <= read_offset[4:0];
    row <= 5'(read_row);
  end

  // Set the ring steps and operand enables of one direction. Even and odd banks
  // form two rings of four, and cell place k adds place k of both rings. A cell
  // two wide pairs the rings from the block's start. Single cells enable one
  // ring in each place, which puts the middle cell in place 2 and the last in
  // place 1.
  typedef struct packed {
    logic [1:0] even_step;
    logic [1:0] odd_step;
    logic [2:0] even_enable;
    logic [2:0] odd_enable;
  } turn_t;

  function automatic turn_t ring_turn(logic [2:0] start, logic wide);
    turn_t turn;
    if (wide) begin
      turn.even_step = start[2:1] + 2'(start[0]);
      turn.odd_step = start[2:1];
      turn.even_enable = 3'b111;
      turn.odd_enable = 3'b111;
    end else if (start[0]) begin
      turn.even_step = start[2:1] + 2'd3;
      turn.odd_step = start[2:1];
      turn.even_enable = 3'b100;
      turn.odd_enable = 3'b011;
    end else begin
      turn.even_step = start[2:1];
      turn.odd_step = start[2:1] + 2'd2;
      turn.even_enable = 3'b011;
      turn.odd_enable = 3'b100;
    end
    return turn;
  endfunction

  // Add the feature position and set the turns
  logic [4:0] column_start;
  logic [4:0] row_start;

  assign column_start = offset + read_x;
  assign row_start = row + read_y;

  logic [4:0] read_column_start;
  logic [4:0] read_row_start;
  turn_t column_turn;
  turn_t held_row_turn;
  turn_t row_turn;
  logic [2:0] held_w2;
  logic [2:0] held_h2;

  always_ff @(posedge clk) begin
    read_column_start <= column_start;
    read_row_start <= row_start;
    column_turn <= ring_turn(column_start[2:0], read_w2);
    held_row_turn <= ring_turn(row_start[2:0], read_h2);
    row_turn <= held_row_turn;
    held_w2 <= {held_w2[1:0], read_w2};
    held_h2 <= {held_h2[1:0], read_h2};
  end

  // Address each bank. A bank below the start's bank reads the next word.
  logic [1:0] column_word [COLUMN_BANKS];
  logic [1:0] row_word [ROW_BANKS];

  always_comb begin
    for (int bank = 0; bank < COLUMN_BANKS; bank++)
      column_word[bank] = read_column_start[4:3] + 2'(3'(bank) < read_column_start[2:0]);
    for (int bank = 0; bank < ROW_BANKS; bank++)
      row_word[bank] = read_row_start[4:3] + 2'(3'(bank) < read_row_start[2:0]);
  end

  // Store the band in banks of sixteen words, a ring of four tile columns by
  // four words of rows. A tile fills half the row banks with fixed wiring.
  // Columns and rows past the block are read but never used.
  logic [7:0] bank_pixels [ROW_BANKS][COLUMN_BANKS];

  for (genvar row_bank = 0; row_bank < ROW_BANKS; row_bank++) begin : g_row_bank
    for (genvar column_bank = 0; column_bank < COLUMN_BANKS; column_bank++) begin : g_column_bank
      logic [7:0] memory [16];

      always_ff @(posedge clk) begin
        if (write_valid && write_tile_row[0] == 1'(row_bank / 4) && !rst)
          memory[{write_column[1:0], write_tile_row[2:1]}] <=
            write_tile[8 * (8 * (row_bank % 4) + column_bank) +: 8];
      end

      assign bank_pixels[row_bank][column_bank] =
        memory[{column_word[column_bank], row_word[row_bank]}];
    end
  end

  // Turn the column rings and hold each place's operands
  logic [7:0] even_columns [ROW_BANKS][3];
  logic [7:0] odd_columns [ROW_BANKS][3];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      for (int part = 0; part < 3; part++) begin
        even_columns[bank][part] <= column_turn.even_enable[part]
                                    ? bank_pixels[bank][{column_turn.even_step + 2'(part), 1'b0}] : '0;
        odd_columns[bank][part] <= column_turn.odd_enable[part]
                                   ? bank_pixels[bank][{column_turn.odd_step + 2'(part), 1'b1}] : '0;
      end
    end
  end

  // Sum across each cell
  logic [8:0] row_cells [ROW_BANKS][3];

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++)
      for (int part = 0; part < 3; part++)
        row_cells[bank][part] = 9'(even_columns[bank][part]) + 9'(odd_columns[bank][part]);
  end

  // Turn the row rings the same way
  logic [8:0] even_levels [3][3];
  logic [8:0] odd_levels [3][3];

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      for (int part = 0; part < 3; part++) begin
        even_levels[level][part] = row_turn.even_enable[level]
                                   ? row_cells[{row_turn.even_step + 2'(level), 1'b0}][part] : '0;
        odd_levels[level][part] = row_turn.odd_enable[level]
                                  ? row_cells[{row_turn.odd_step + 2'(level), 1'b1}][part] : '0;
      end
    end
  end

  // Hold the levels
  logic [8:0] even_rows [3][3];
  logic [8:0] odd_rows [3][3];

  always_ff @(posedge clk) begin
    even_rows <= even_levels;
    odd_rows <= odd_levels;
  end

  // Sum down each cell and pick the center, which is in place 1 of double cells
  // and in place 2 of single ones
  logic [9:0] cell_sums [3][3];
  logic [9:0] center;
  logic greater [3][3];

  always_comb begin
    for (int level = 0; level < 3; level++)
      for (int part = 0; part < 3; part++)
        cell_sums[level][part] = 10'(even_rows[level][part]) + 10'(odd_rows[level][part]);
  end

  assign center = cell_sums[held_h2[2] ? 1 : 2][held_w2[2] ? 1 : 2];

  // Write each comparison as the center below the cell, because the mapper
  // then inverts the center once instead of every cell sum
  always_comb begin
    for (int level = 0; level < 3; level++)
      for (int part = 0; part < 3; part++)
        greater[level][part] = center < cell_sums[level][part];
  end

  // Put the bits in raster order, undoing the places of single cells
  function automatic logic [1:0] place(int index, logic wide);
    return (wide || index == 0) ? 2'(index) : 2'(3 - index);
  endfunction

  always_comb begin
    int bit_index;
    bit_index = 0;
    pattern = '0;
    for (int row_cell = 0; row_cell < 3; row_cell++) begin
      for (int column_cell = 0; column_cell < 3; column_cell++) begin
        if (row_cell != 1 || column_cell != 1) begin
          pattern[bit_index] = greater[place(row_cell, held_h2[2])][place(column_cell, held_w2[2])];
          bit_index++;
        end
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_bits;
  assign unused_bits = {write_column[3:2], read_offset[6:5]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
