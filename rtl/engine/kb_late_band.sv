// Late lane band cache
module kb_late_band (
  input  logic clk,
  input  logic rst,

  // tile write
  input  logic write_valid,
  input  logic [3:0] write_column,
  input  logic [2:0] write_tile_row,
  input  logic [1:0] row_offset,
  input  logic [255:0] write_tile,

  // block read, the window offset one cycle ahead of the feature
  input  logic [6:0] read_offset,
  input  logic [4:0] read_x,
  input  logic [4:0] read_y,
  input  logic read_w2,
  input  logic read_h2,

  // local binary pattern, three cycles after the feature, not registered
  output logic [7:0] pattern
);

  localparam int ROW_BANKS = 6;
  localparam int COLUMN_BANKS = 8;
  localparam int TILE_ROWS = 4;

  // Tables are constants indexed directly, because loops of compares mapped to
  // chains three times the size
  typedef struct packed {
    logic [ROW_BANKS-1:0] present;
    logic [ROW_BANKS-1:0] upper;
    logic [ROW_BANKS-1:0][1:0] word;
  } tile_place_t;

  typedef struct packed {
    logic [2:0] start;
    logic [ROW_BANKS-1:0][1:0] word;
  } block_rows_t;

  typedef struct packed {
    logic [2:0] far_bank;
    logic [1:0] turn;
    logic [1:0] center_even;
    logic [1:0] center_odd;
    logic [2:0] center_single;
  } row_groups_t;

  typedef tile_place_t [31:0] tile_table_t;
  typedef block_rows_t [31:0] row_table_t;
  typedef row_groups_t [15:0] group_table_t;

  // Rows of a tile, by tile row and row offset: the banks it writes, the word in
  // each, and whether the bank takes the upper of the two tile rows of its parity
  function automatic tile_table_t tile_table();
    tile_table_t entries;
    for (int index = 0; index < 32; index++) begin
      int tile;
      int offset;
      tile = index / 4;
      offset = index % 4;
      entries[index] = '0;
      for (int row = 0; row < TILE_ROWS; row++) begin
        int band_row;
        band_row = 4 * tile + row;
        if (tile < 7 && band_row >= offset && band_row <= offset + 23) begin
          entries[index].present[band_row % ROW_BANKS] = 1'b1;
          entries[index].upper[band_row % ROW_BANKS] = row >= 2;
          entries[index].word[band_row % ROW_BANKS] = 2'((band_row / ROW_BANKS) % 4);
        end
      end
    end
    return entries;
  endfunction

  // Rows of a block, by its first band row: that row's bank and each bank's word
  function automatic row_table_t row_table();
    row_table_t entries;
    for (int row = 0; row < 32; row++) begin
      entries[row].start = 3'(row % ROW_BANKS);
      for (int bank = 0; bank < ROW_BANKS; bank++)
        entries[row].word[bank] = 2'(((row + (bank + ROW_BANKS - row % ROW_BANKS) % ROW_BANKS)
                                      / ROW_BANKS) % 4);
    end
    return entries;
  endfunction

  // Row groups, by cell height and first bank. Banks three apart form a group,
  // and the block's levels lie in the groups turned by the first bank. Single
  // rows take the group's bank inside the block. The center's rows are the even
  // and odd bank of its double rows and the bank of its single row.
  function automatic group_table_t group_table();
    group_table_t entries;
    for (int index = 0; index < 16; index++) begin
      int start;
      start = index % 8;
      entries[index] = '0;
      if (start < ROW_BANKS) begin
        for (int group = 0; group < 3; group++)
          entries[index].far_bank[group] = (group - start + ROW_BANKS) % ROW_BANKS >= 3;
        entries[index].turn = (index >= 8) ? 2'(start / 2) : 2'(start % 3);
        entries[index].center_even = 2'(((start + 2 + start % 2) % ROW_BANKS) / 2);
        entries[index].center_odd = 2'(((start + 3 - start % 2) % ROW_BANKS) / 2);
        entries[index].center_single = 3'((start + 1) % ROW_BANKS);
      end
    end
    return entries;
  endfunction

  localparam tile_table_t TILE_TABLE = tile_table();
  localparam row_table_t ROW_TABLE = row_table();
  localparam group_table_t GROUP_TABLE = group_table();

  // Place the tile's rows. A bank takes tile rows of its own parity only, so one
  // bit picks the row.
  tile_place_t place;

  assign place = TILE_TABLE[{write_tile_row, row_offset}];

  // Hold the offset, and the offset one word on, for the column words. The ring
  // has four words of columns, so five bits of the offset are enough.
  logic [4:0] offset;
  logic [4:0] offset_next;

  always_ff @(posedge clk) begin
    offset <= read_offset[4:0];
    offset_next <= read_offset[4:0] + 5'd8;
  end

  // Register the feature's column sums and look up the column and row words in
  // the bank read cycle, which has time to spare. Keep the row add in that cycle
  // too, because synthesis merges a register at the row table's address into the
  // table and puts it back at the output, on the path from the parameter RAM.
  logic [4:0] column_start;

  assign column_start = offset + read_x;

  // Even and odd column banks form two rings of four, each turned to the first
  // column of its parity
  logic [1:0] even_step;
  logic [1:0] odd_step;

  assign odd_step = column_start[2:1];
  assign even_step = column_start[2:1] + 2'(column_start[0]);

  logic [4:0] read_column_start;
  logic [4:0] read_column_next;
  logic [4:0] held_y;
  logic [1:0] held_even_step;
  logic [1:0] held_odd_step;
  logic [1:0] held_swap;
  logic [1:0] held_w2;
  logic [2:0] held_h2;

  always_ff @(posedge clk) begin
    read_column_start <= column_start;
    read_column_next <= offset_next + read_x;
    held_y <= read_y;
    held_even_step <= even_step;
    held_odd_step <= odd_step;
    held_swap <= {held_swap[0], column_start[0]};
    held_w2 <= {held_w2[0], read_w2};
    held_h2 <= {held_h2[1:0], read_h2};
  end

  // Column words and row words. A column bank below the start's bank reads the
  // next word, so two sums replace an add for each bank.
  logic [1:0] column_word [COLUMN_BANKS];
  block_rows_t block_rows;

  assign block_rows = ROW_TABLE[5'(row_offset) + held_y];

  always_comb begin
    for (int bank = 0; bank < COLUMN_BANKS; bank++)
      column_word[bank] = (3'(bank) < read_column_start[2:0]) ? read_column_next[4:3]
                                                               : read_column_start[4:3];
  end

  // Look up the row groups
  row_groups_t groups;
  logic held_parity;
  logic [1:0] held_turn;

  always_ff @(posedge clk) begin
    groups <= GROUP_TABLE[{held_h2[0], block_rows.start}];
    held_parity <= block_rows.start[0];
    held_turn <= groups.turn;
  end

  // Banks of sixteen words, a ring of four tile columns. Tile column k goes to
  // ring column k mod 4. Columns past the block are read by narrow cells but
  // never used.
  logic [7:0] bank_pixels [ROW_BANKS][COLUMN_BANKS];

  for (genvar row_bank = 0; row_bank < ROW_BANKS; row_bank++) begin : g_row_bank
    for (genvar column_bank = 0; column_bank < COLUMN_BANKS; column_bank++) begin : g_column_bank
      logic [7:0] memory [16];
      logic [7:0] write_data;

      assign write_data = place.upper[row_bank]
                          ? write_tile[8 * (8 * (row_bank % 2 + 2) + column_bank) +: 8]
                          : write_tile[8 * (8 * (row_bank % 2) + column_bank) +: 8];

      always_ff @(posedge clk) begin
        if (write_valid && place.present[row_bank] && !rst)
          memory[{write_column[1:0], place.word[row_bank]}] <= write_data;
      end

      assign bank_pixels[row_bank][column_bank] =
        memory[{column_word[column_bank], block_rows.word[row_bank]}];
    end
  end

  // Turn the rings and hold the block's three even and three odd columns
  logic [7:0] even_pixels [ROW_BANKS][3];
  logic [7:0] odd_pixels [ROW_BANKS][3];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      for (int part = 0; part < 3; part++) begin
        even_pixels[bank][part] <= bank_pixels[bank][{held_even_step + 2'(part), 1'b0}];
        odd_pixels[bank][part] <= bank_pixels[bank][{held_odd_step + 2'(part), 1'b1}];
      end
    end
  end

  // Sum across each cell. A pair always holds one even and one odd column, and
  // single cells alternate from the parity of the start.
  logic [8:0] row_cells [ROW_BANKS][3];

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      logic [7:0] even [3];
      logic [7:0] odd [3];
      even = even_pixels[bank];
      odd = odd_pixels[bank];
      if (held_w2[1]) begin
        for (int part = 0; part < 3; part++)
          row_cells[bank][part] = 9'(even[part]) + 9'(odd[part]);
      end else if (held_swap[1]) begin
        row_cells[bank][0] = 9'(odd[0]);
        row_cells[bank][1] = 9'(even[0]);
        row_cells[bank][2] = 9'(odd[1]);
      end else begin
        row_cells[bank][0] = 9'(even[0]);
        row_cells[bank][1] = 9'(odd[0]);
        row_cells[bank][2] = 9'(even[1]);
      end
    end
  end

  // Take each row group's rows. Double rows pair each odd bank with the even bank
  // above it, or below it when the block starts on an odd bank. The center's rows
  // are taken apart, so that its sum is ready with the others.
  logic [8:0] even_rows [3][3];
  logic [8:0] odd_rows [3][3];
  logic [8:0] single_rows [3][3];
  logic [8:0] center_rows [3];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      for (int part = 0; part < 3; part++) begin
        even_rows[group][part] <= held_parity ? row_cells[(2 * group + 2) % ROW_BANKS][part]
                                              : row_cells[2 * group][part];
        odd_rows[group][part] <= row_cells[2 * group + 1][part];
        single_rows[group][part] <= groups.far_bank[group] ? row_cells[group + 3][part]
                                                      : row_cells[group][part];
      end
    end
    center_rows[0] <= row_cells[2 * groups.center_even][1];
    center_rows[1] <= row_cells[2 * groups.center_odd + 1][1];
    center_rows[2] <= row_cells[groups.center_single][1];
  end

  // Sum down each cell, one level in each row group
  logic [9:0] cell_sums [3][3];
  logic [9:0] center;

  always_comb begin
    for (int group = 0; group < 3; group++)
      for (int part = 0; part < 3; part++)
        cell_sums[part][group] = held_h2[2]
                                 ? 10'(even_rows[group][part]) + 10'(odd_rows[group][part])
                                 : 10'(single_rows[group][part]);
    center = held_h2[2] ? 10'(center_rows[0]) + 10'(center_rows[1]) : 10'(center_rows[2]);
  end

  // Compare every cell with the center, in group order
  logic [1:0] level_group [3];
  logic [8:0] group_pattern;

  always_comb begin
    level_group[0] = held_turn;
    level_group[1] = (held_turn == 2'd2) ? 2'd0 : held_turn + 2'd1;
    level_group[2] = (held_turn == 2'd0) ? 2'd2 : held_turn - 2'd1;
  end

  always_comb begin
    group_pattern[0] = cell_sums[0][0] > center;
    group_pattern[1] = cell_sums[1][0] > center;
    group_pattern[2] = cell_sums[2][0] > center;
    group_pattern[3] = cell_sums[0][1] > center;
    group_pattern[4] = cell_sums[1][1] > center;
    group_pattern[5] = cell_sums[2][1] > center;
    group_pattern[6] = cell_sums[0][2] > center;
    group_pattern[7] = cell_sums[1][2] > center;
    group_pattern[8] = cell_sums[2][2] > center;
  end

  // Put the bits in cell order. The center's comparison with itself is dropped.
  logic [2:0] level_bits [3];

  always_comb begin
    for (int level = 0; level < 3; level++)
      level_bits[level] = group_pattern[3 * level_group[level] +: 3];
    pattern = {level_bits[2], level_bits[1][2], level_bits[1][0], level_bits[0]};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_bits;
  assign unused_bits = {write_column[3:2], read_offset[6:5], read_column_next[2:0],
                        level_bits[1][1]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
