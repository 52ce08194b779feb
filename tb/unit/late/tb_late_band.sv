// Band cache against its previous form
module tb_late_band;

  localparam int ROW_BANKS = 6;
  localparam int COLUMN_BANKS = 8;
  localparam int BAND_TILE_COLUMNS = 12;
  localparam int RING_COLUMNS = 4;
  localparam int TILE_ROWS = 4;
  // Cycles from the offset of a read to its pattern
  localparam int READ_LATENCY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Test settings
  int seed = 1;
  int reads = 1000000;
  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  // Shared stimulus
  logic write_valid = 1'b0;
  logic [3:0] write_column = '0;
  logic [2:0] write_tile_row = '0;
  logic [1:0] row_offset = '0;
  logic [255:0] write_tile = '0;
  logic read_valid = 1'b0;
  logic [6:0] read_offset = '0;
  logic [4:0] read_x = '0;
  logic [4:0] read_y = '0;
  logic read_w2 = 1'b0;
  logic read_h2 = 1'b0;

  // Rewritten band
  logic [7:0] pattern;

  kb_late_band band (
    .clk,
    .rst,
    .write_valid,
    .write_column,
    .write_tile_row,
    .row_offset,
    .write_tile,
    .read_offset,
    .read_x,
    .read_y,
    .read_w2,
    .read_h2,
    .pattern
  );

  // Previous band, driven by the addressing of the previous lane
  logic [ROW_BANKS-1:0] row_present;
  logic [ROW_BANKS-1:0] row_upper;
  logic [1:0] reference_write_word [ROW_BANKS];
  logic [ROW_BANKS-1:0] reference_write_enable;
  logic [7:0] reference_write_row [ROW_BANKS][COLUMN_BANKS];

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      row_present[bank] = 1'b0;
      row_upper[bank] = 1'b0;
      reference_write_word[bank] = '0;
    end
    for (int tile = 0; tile < 7; tile++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          if (write_tile_row == 3'(tile) && row_offset == 2'(offset)
              && 4 * tile + row >= offset && 4 * tile + row <= offset + 23) begin
            row_present[(4 * tile + row) % ROW_BANKS] = 1'b1;
            row_upper[(4 * tile + row) % ROW_BANKS] = row >= 2;
            reference_write_word[(4 * tile + row) % ROW_BANKS] =
              2'(((4 * tile + row) / ROW_BANKS) % 4);
          end
        end
      end
    end
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      reference_write_enable[bank] = write_valid && row_present[bank];
      for (int column = 0; column < COLUMN_BANKS; column++)
        reference_write_row[bank][column] = row_upper[bank]
          ? write_tile[8 * (8 * (bank % 2 + 2) + column) +: 8]
          : write_tile[8 * (8 * (bank % 2) + column) +: 8];
    end
  end

  logic [6:0] column_base [COLUMN_BANKS];
  logic [6:0] held_offset;

  always_ff @(posedge clk) begin
    held_offset <= read_offset;
    for (int bank = 0; bank < COLUMN_BANKS; bank++)
      column_base[bank] <= read_offset + 7'(COLUMN_BANKS - 1 - bank);
  end

  logic [2:0] column_rotation;
  logic [4:0] block_row;
  logic [2:0] block_row_bank;
  logic [3:0] column_word [COLUMN_BANKS];
  logic [1:0] row_word [ROW_BANKS];

  assign column_rotation = held_offset[2:0] + read_x[2:0];
  assign block_row = 5'(row_offset) + read_y;

  always_comb begin
    block_row_bank = '0;
    for (int bank = 0; bank < ROW_BANKS; bank++)
      row_word[bank] = '0;
    for (int row = 0; row < 32; row++) begin
      if (block_row == 5'(row)) begin
        block_row_bank = 3'(row % ROW_BANKS);
        for (int bank = 0; bank < ROW_BANKS; bank++)
          row_word[bank] = 2'(((row + (bank + ROW_BANKS - row % ROW_BANKS) % ROW_BANKS)
                               / ROW_BANKS) % 4);
      end
    end
    for (int bank = 0; bank < COLUMN_BANKS; bank++) begin
      logic [3:0] word;
      word = 4'(7'(column_base[bank] + 7'(read_x)) >> 3);
      column_word[bank] = (word > 4'(BAND_TILE_COLUMNS - 1)) ? 4'(BAND_TILE_COLUMNS - 1) : word;
    end
  end

  logic [3:0] reference_column_word [COLUMN_BANKS];
  logic [1:0] reference_row_word [ROW_BANKS];
  logic [2:0] reference_column_rotation;
  logic [2:0] reference_row_rotation;
  logic reference_w2;
  logic reference_h2;

  always_ff @(posedge clk) begin
    reference_column_word <= column_word;
    reference_row_word <= row_word;
    reference_column_rotation <= column_rotation;
    reference_row_rotation <= block_row_bank;
    reference_w2 <= read_w2;
    reference_h2 <= read_h2;
  end

  logic [7:0] reference_pattern;

  kb_late_band_reference reference (
    .clk,
    .rst,
    .write_enable(reference_write_enable),
    .write_column,
    .write_word(reference_write_word),
    .write_row(reference_write_row),
    .column_word(reference_column_word),
    .row_word(reference_row_word),
    .column_rotation(reference_column_rotation),
    .row_rotation(reference_row_rotation),
    .w2(reference_w2),
    .h2(reference_h2),
    .pattern(reference_pattern)
  );

  // Track each read to its pattern, with its rotations and cell sizes
  int wrapped = 0;
  int ring_start_count [RING_COLUMNS];
  logic read_started;
  logic [7:0] kind;
  logic [READ_LATENCY-2:0] pending;
  logic [7:0] pending_kind [READ_LATENCY-1];
  int compared = 0;
  int kind_count [256];

  assign kind = {held_offset[2:0] + read_x[2:0], 3'((32'(row_offset) + 32'(read_y)) % 6),
                 read_w2, read_h2};

  always_ff @(posedge clk) begin
    read_started <= read_valid && !rst;
    pending <= {pending[READ_LATENCY-3:0], read_started};
    pending_kind[0] <= kind;
    for (int stage = 1; stage < READ_LATENCY - 1; stage++)
      pending_kind[stage] <= pending_kind[stage - 1];
  end

  // Compare the two patterns of every read
  always_ff @(posedge clk) begin
    if (pending[READ_LATENCY-2]) begin
      compared <= compared + 1;
      kind_count[pending_kind[READ_LATENCY-2]] <= kind_count[pending_kind[READ_LATENCY-2]] + 1;
      if (pattern != reference_pattern) begin
        mismatches <= mismatches + 1;
        if (mismatches < 10)
          $display("FAIL: read %0d: pattern %02x, previous band %02x", compared, pattern,
                   reference_pattern);
      end
    end
  end

  // Load a segment's band tile by tile, reading blocks in between. A block is
  // read only from whole columns from first up, and tile column k is written
  // only below first + 4 as it was an iteration earlier, because a read takes
  // the banks two cycles after its offset. The previous band keeps every column,
  // so both must agree.
  task automatic run_segment(input int offset, input int read_share, input int write_share,
                             inout int issued);
    int tile_rows;
    int column;
    int tile_row;
    int first;
    int write_first;
    tile_rows = (offset == 0) ? 6 : 7;
    column = 0;
    tile_row = 0;
    first = 0;
    write_first = 0;
    row_offset = 2'(offset);
    while (column < BAND_TILE_COLUMNS || $urandom_range(999) != 0) begin
      logic w2;
      logic h2;
      int x;
      int width;
      int lowest;
      int highest;
      // write the next tile while the ring has room for its column
      write_valid = column < BAND_TILE_COLUMNS && column < write_first + RING_COLUMNS
                    && $urandom_range(99) < write_share;
      write_column = 4'(column);
      write_tile_row = 3'(tile_row);
      for (int word = 0; word < 8; word++)
        write_tile[32 * word +: 32] = $urandom;
      // read a block with a legal feature inside the whole columns of the ring
      w2 = 1'($urandom_range(1));
      h2 = 1'($urandom_range(1));
      width = 3 * (int'(w2) + 1);
      x = $urandom_range(24 - width);
      lowest = 8 * first - x;
      highest = 8 * column - x - width;
      if (lowest < 0)
        lowest = 0;
      if (highest > 72)
        highest = 72;
      read_valid = column > first && lowest <= highest && $urandom_range(99) < read_share;
      read_offset = 7'(read_valid ? $urandom_range(highest, lowest) : 0);
      if (read_valid) begin
        int start;
        start = int'(read_offset) + x;
        ring_start_count[(start / 8) % RING_COLUMNS]++;
        if ((start / 8) % RING_COLUMNS == RING_COLUMNS - 1 && (start + width - 1) / 8 != start / 8)
          wrapped++;
      end
      @(negedge clk);
      read_x = 5'(x);
      read_y = 5'($urandom_range(24 - 3 * (int'(h2) + 1)));
      read_w2 = w2;
      read_h2 = h2;
      if (read_valid)
        issued++;
      // let the oldest column go now and then
      write_first = first;
      if (first + 1 < column && $urandom_range(99) < 10)
        first++;
      if (write_valid) begin
        tile_row++;
        if (tile_row == tile_rows) begin
          tile_row = 0;
          column++;
        end
      end
      if (issued >= reads)
        break;
    end

    // Let the last read take the banks before the next segment writes or moves the rows
    write_valid = 1'b0;
    read_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int issued;
    int segment;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reads=%d", reads));
    void'($urandom(seed));
    $display("tb_late_band: seed %0d, %0d reads", seed, reads);

    // Hold reset, then fill every word of both bands
    repeat (3) @(negedge clk);
    rst = 1'b0;
    issued = 0;
    run_segment(3, 0, 100, issued);
    run_segment(0, 0, 100, issued);

    // Segments with reads while the band loads
    segment = 0;
    while (issued < reads) begin
      run_segment($urandom_range(3), 30 + $urandom_range(70), 20 + $urandom_range(80), issued);
      segment++;
      if (segment % 100 == 0)
        $display("tb_late_band: %0d segments, %0d reads issued, %0d mismatches", segment,
                 issued, mismatches);
    end
    read_valid = 1'b0;
    repeat (READ_LATENCY + 2) @(negedge clk);

    // Every read must match, and every rotation and cell size must occur
    if (mismatches == 0 && compared == issued)
      passed++;
    else
      failed++;
    $display("tb_late_band: %0d reads compared of %0d issued, %0d mismatches", compared, issued,
             mismatches);

    // Every ring column must start a block, and blocks must wrap from the last to the first
    for (int ring = 0; ring < RING_COLUMNS; ring++) begin
      if (ring_start_count[ring] > 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL: no block starts in ring column %0d", ring);
      end
    end
    if (wrapped > 0)
      passed++;
    else
      failed++;
    $display("tb_late_band: %0d reads wrap from ring column %0d to 0", wrapped, RING_COLUMNS - 1);
    for (int index = 0; index < 256; index++) begin
      logic [7:0] bin;
      bin = 8'(index);
      if (bin[4:2] < 3'd6) begin
        if (kind_count[index] > 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL: no read with column rotation %0d, row rotation %0d, w2 %0d, h2 %0d",
                   bin[7:5], bin[4:2], bin[1], bin[0]);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
