// Band cache of 32 rows against its pixels
module tb_late_band32;

  localparam int BAND_ROWS = 32;
  localparam int TILE_COLUMNS = 12;
  localparam int TILE_ROWS = 8;
  localparam int RING_COLUMNS = 4;
  localparam int WINDOW = 24;
  localparam int OFFSET_LIMIT = 72;
  localparam int ROW_LIMIT = 8;
  localparam int POSITIONS = 22;
  localparam int READ_LATENCY = 4;
  localparam int SHOWN_MISMATCHES = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Test settings
  int seed = 1;
  int reads = 1000000;
  int passed = 0;
  int failed = 0;

  // Band ports
  logic write_valid = 1'b0;
  logic [3:0] write_column = '0;
  logic [2:0] write_tile_row = '0;
  logic [255:0] write_tile = '0;
  logic [6:0] read_offset = '0;
  logic [3:0] read_row = '0;
  logic [4:0] read_x = '0;
  logic [4:0] read_y = '0;
  logic read_w2 = 1'b0;
  logic read_h2 = 1'b0;
  logic [7:0] pattern;
  logic [7:0] expected;

`ifdef BAND_SELF_CHECK
`ifndef BAND_SELF_COLUMNS
`define BAND_SELF_COLUMNS 32
`endif
  // Stand in for the band with the reference, keeping a ring of its columns
  kb_late_band32_reference #(.COLUMNS(`BAND_SELF_COLUMNS), .READ_STEP(`BAND_SELF_CHECK)) band (
`else
  kb_late_band band (
`endif
    .clk,
    .rst,
    .write_valid,
    .write_column,
    .write_tile_row,
    .write_tile,
    .read_offset,
    .read_row,
    .read_x,
    .read_y,
    .read_w2,
    .read_h2,
    .pattern
  );

  kb_late_band32_reference reference (
    .clk,
    .rst,
    .write_valid,
    .write_column,
    .write_tile_row,
    .write_tile,
    .read_offset,
    .read_row,
    .read_x,
    .read_y,
    .read_w2,
    .read_h2,
    .pattern(expected)
  );

  typedef struct packed {
    logic valid;
    logic [31:0] index;
    logic [31:0] cycle;
    logic [6:0] x;
    logic [3:0] o;
    logic [4:0] fx;
    logic [4:0] fy;
    logic w2;
    logic h2;
  } read_t;

  // Carry each read from its offset cycle to its pattern
  read_t issue = '0;
  read_t in_flight [READ_LATENCY];

  always_ff @(posedge clk) begin
    in_flight[0] <= issue;
    for (int step = 1; step < READ_LATENCY; step++)
      in_flight[step] <= in_flight[step - 1];
  end

  // Compare the pattern of every read
  read_t done;
  int compared = 0;
  int mismatches = 0;
  int size_mismatches [4];
  int wrap_mismatches = 0;

  assign done = in_flight[READ_LATENCY - 1];

  always_ff @(posedge clk) begin
    if (done.valid) begin
      compared <= compared + 1;
      if (pattern !== expected) begin
        int width;
        int height;
        int column;
        int row;
        width = done.w2 ? 6 : 3;
        height = done.h2 ? 6 : 3;
        column = int'(done.x) + int'(done.fx);
        row = int'(done.o) + int'(done.fy);
        mismatches <= mismatches + 1;
        size_mismatches[{done.w2, done.h2}] <= size_mismatches[{done.w2, done.h2}] + 1;
        if ((column / 8) % RING_COLUMNS == RING_COLUMNS - 1 && (column + width - 1) / 8 != column / 8)
          wrap_mismatches <= wrap_mismatches + 1;
        if (mismatches < SHOWN_MISMATCHES) begin
          $display("FAIL: read %0d (offset in cycle %0d): x %0d, o %0d, fx %0d, fy %0d, w %0d, h %0d, block at band row %0d, column %0d: pattern %02x, expected %02x",
                   done.index, done.cycle, done.x, done.o, done.fx, done.fy, width / 3, height / 3,
                   row, column, pattern, expected);
          for (int line = 0; line < height; line++) begin
            string text;
            text = "";
            for (int pixel = 0; pixel < width; pixel++)
              text = {text, $sformatf(" %02x", reference.pixels[row + line][column + pixel])};
            $display("  band row %2d:%s", row + line, text);
          end
        end
      end
    end
  end

  // Ring state: the tile column held in each ring column and tile row, and the
  // first cycle in which a new write may replace it
  int owner [RING_COLUMNS][TILE_ROWS];
  int written_cycle [RING_COLUMNS][TILE_ROWS];
  int free_cycle [RING_COLUMNS][TILE_ROWS];

  // Coverage
  int write_count [RING_COLUMNS][TILE_ROWS];
  int offset_count [OFFSET_LIMIT + 1];
  int row_count [ROW_LIMIT + 1];
  int x_count [POSITIONS];
  int y_count [POSITIONS];
  int size_count [4];
  int start_ring_count [RING_COLUMNS];
  int tile_row_count [TILE_ROWS];
  int alignment_count [8][8][4];
  int wrapped = 0;
  int overwrites = 0;
  int prompt_overwrites = 0;
  int fresh_reads = 0;
  int back_to_back = 0;
  int shared_cycles = 0;

  int cycle = 0;
  int issued = 0;

  // Write a random tile, mostly near the front of the ring, never over a tile
  // that a read in flight still needs
  task automatic write_tile_at(input int base, input int share, output int slot_ring,
                               output int slot_row);
    slot_ring = -1;
    slot_row = -1;
    write_valid = 1'b0;
    if ($urandom_range(99) >= share)
      return;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int column;
      int tile_row;
      column = ($urandom_range(9) == 0) ? $urandom_range(TILE_COLUMNS - 1) : base + $urandom_range(3);
      tile_row = $urandom_range(TILE_ROWS - 1);
      if (cycle >= free_cycle[column % RING_COLUMNS][tile_row]) begin
        write_valid = 1'b1;
        write_column = 4'(column);
        write_tile_row = 3'(tile_row);
        for (int word = 0; word < 8; word++)
          write_tile[32 * word +: 32] = $urandom;
        slot_ring = column % RING_COLUMNS;
        slot_row = tile_row;
        write_count[slot_ring][slot_row]++;
        if (owner[slot_ring][slot_row] >= 0 && owner[slot_ring][slot_row] != column) begin
          overwrites++;
          if (cycle == free_cycle[slot_ring][slot_row])
            prompt_overwrites++;
        end
        owner[slot_ring][slot_row] = column;
        written_cycle[slot_ring][slot_row] = cycle;
        return;
      end
    end
  endtask

  // Choose a block that overlaps a held tile and whose tiles are all held
  task automatic choose_read(input int slot_ring, input int slot_row, output logic found,
                             output read_t chosen);
    found = 1'b0;
    chosen = '0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      logic w2;
      logic h2;
      int width;
      int height;
      int ring;
      int tile_row;
      int tile_column;
      int column;
      int row;
      int fx;
      int fy;
      logic held;
      w2 = 1'($urandom_range(1));
      h2 = 1'($urandom_range(1));
      width = w2 ? 6 : 3;
      height = h2 ? 6 : 3;

      // aim at the tile just written now and then
      if (slot_ring >= 0 && $urandom_range(3) == 0) begin
        ring = slot_ring;
        tile_row = slot_row;
      end else begin
        ring = $urandom_range(RING_COLUMNS - 1);
        tile_row = $urandom_range(TILE_ROWS - 1);
      end
      tile_column = owner[ring][tile_row];
      if (tile_column < 0)
        continue;

      // place the block over that tile, then split it into window and feature
      column = $urandom_range(8 * tile_column + 7 < 96 - width ? 8 * tile_column + 7 : 96 - width,
                              8 * tile_column - width + 1 > 0 ? 8 * tile_column - width + 1 : 0);
      row = $urandom_range(4 * tile_row + 3 < BAND_ROWS - height ? 4 * tile_row + 3 : BAND_ROWS - height,
                           4 * tile_row - height + 1 > 0 ? 4 * tile_row - height + 1 : 0);
      fx = $urandom_range(column < WINDOW - width ? column : WINDOW - width,
                          column - OFFSET_LIMIT > 0 ? column - OFFSET_LIMIT : 0);
      fy = $urandom_range(row < WINDOW - height ? row : WINDOW - height,
                          row - ROW_LIMIT > 0 ? row - ROW_LIMIT : 0);

      // every tile of the block must be the one the ring holds
      held = 1'b1;
      for (int k = column / 8; k <= (column + width - 1) / 8; k++)
        for (int t = row / 4; t <= (row + height - 1) / 4; t++)
          if (owner[k % RING_COLUMNS][t] != k)
            held = 1'b0;
      if (!held)
        continue;

      found = 1'b1;
      chosen.valid = 1'b1;
      chosen.x = 7'(column - fx);
      chosen.o = 4'(row - fy);
      chosen.fx = 5'(fx);
      chosen.fy = 5'(fy);
      chosen.w2 = w2;
      chosen.h2 = h2;
    end
  endtask

  // Keep the block's tiles until its pattern has been taken, and count it
  task automatic take_read(input read_t chosen);
    int width;
    int height;
    int column;
    int row;
    logic fresh;
    width = chosen.w2 ? 6 : 3;
    height = chosen.h2 ? 6 : 3;
    column = int'(chosen.x) + int'(chosen.fx);
    row = int'(chosen.o) + int'(chosen.fy);
    fresh = 1'b0;
    for (int k = column / 8; k <= (column + width - 1) / 8; k++) begin
      for (int t = row / 4; t <= (row + height - 1) / 4; t++) begin
        if (free_cycle[k % RING_COLUMNS][t] < cycle + READ_LATENCY + 1)
          free_cycle[k % RING_COLUMNS][t] = cycle + READ_LATENCY + 1;
        if (written_cycle[k % RING_COLUMNS][t] == cycle)
          fresh = 1'b1;
        tile_row_count[t]++;
      end
    end
    if (fresh)
      fresh_reads++;
    offset_count[chosen.x]++;
    row_count[chosen.o]++;
    x_count[chosen.fx]++;
    y_count[chosen.fy]++;
    size_count[{chosen.w2, chosen.h2}]++;
    start_ring_count[(column / 8) % RING_COLUMNS]++;
    alignment_count[row % 8][column % 8][{chosen.w2, chosen.h2}]++;
    if ((column / 8) % RING_COLUMNS == RING_COLUMNS - 1 && (column + width - 1) / 8 != column / 8)
      wrapped++;
  endtask

  task automatic check(input logic condition, input string failure);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", failure);
    end
  endtask

  initial begin
    int base;
    int phase_left;
    int read_share;
    int write_share;
    int slot_ring;
    int slot_row;
    int cycle_limit;
    int report_step;
    logic read_before;
    read_t next_feature;
    read_t chosen;
    logic found;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reads=%d", reads));
    void'($urandom(seed));
    $display("tb_late_band32: seed %0d, %0d reads", seed, reads);
    for (int ring = 0; ring < RING_COLUMNS; ring++) begin
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++) begin
        owner[ring][tile_row] = -1;
        written_cycle[ring][tile_row] = -1;
        free_cycle[ring][tile_row] = 0;
      end
    end

    // Hold reset
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Run phases of random read and write rates, one read or write decision a cycle
    base = 0;
    phase_left = 0;
    read_share = 0;
    write_share = 0;
    read_before = 1'b0;
    next_feature = '0;
    cycle_limit = 40 * reads + 10000;
    report_step = reads / 10 > 0 ? reads / 10 : 1;
    while (issued < reads && cycle < cycle_limit) begin
      @(negedge clk);
      cycle++;

      // start a new phase
      if (phase_left == 0) begin
        phase_left = 20 + $urandom_range(1000);
        read_share = ($urandom_range(2) == 0) ? 100 : 10 + $urandom_range(90);
        write_share = ($urandom_range(3) == 0) ? 100 : $urandom_range(100);
      end
      phase_left--;

      // move the front of the ring now and then
      if ($urandom_range(63) == 0) begin
        if ($urandom_range(1) == 0 && base > 0)
          base--;
        else if (base < TILE_COLUMNS - RING_COLUMNS)
          base++;
      end

      // drive the feature of the previous cycle's read, or a random one
      if (!next_feature.valid) begin
        next_feature.w2 = 1'($urandom_range(1));
        next_feature.h2 = 1'($urandom_range(1));
        next_feature.fx = 5'($urandom_range(next_feature.w2 ? 18 : 21));
        next_feature.fy = 5'($urandom_range(next_feature.h2 ? 18 : 21));
      end
      read_x = next_feature.fx;
      read_y = next_feature.fy;
      read_w2 = next_feature.w2;
      read_h2 = next_feature.h2;

      write_tile_at(base, write_share, slot_ring, slot_row);

      // offer this cycle's read
      found = 1'b0;
      chosen = '0;
      if ($urandom_range(99) < read_share)
        choose_read(slot_ring, slot_row, found, chosen);
      if (found) begin
        chosen.index = 32'(issued);
        chosen.cycle = 32'(cycle);
        take_read(chosen);
        issued++;
        if (read_before)
          back_to_back++;
        if (write_valid)
          shared_cycles++;
        issue = chosen;
        read_offset = chosen.x;
        read_row = chosen.o;
        next_feature = chosen;
        if (issued % report_step == 0)
          $display("tb_late_band32: %0d reads issued in %0d cycles, %0d compared, %0d mismatches",
                   issued, cycle, compared, mismatches);
      end else begin
        issue = '0;
        read_offset = 7'($urandom_range(OFFSET_LIMIT));
        read_row = 4'($urandom_range(ROW_LIMIT));
        next_feature = '0;
      end
      read_before = found;
    end

    // Give the last read its feature, then let the reads reach their patterns
    @(negedge clk);
    issue = '0;
    write_valid = 1'b0;
    read_x = next_feature.fx;
    read_y = next_feature.fy;
    read_w2 = next_feature.w2;
    read_h2 = next_feature.h2;
    repeat (READ_LATENCY + 2) @(negedge clk);

    // Patterns
    $display("tb_late_band32: %0d reads compared of %0d issued in %0d cycles, %0d mismatches",
             compared, issued, cycle, mismatches);
    check(issued == reads, "reads not issued within the cycle limit");
    check(compared == issued && mismatches == 0, "patterns differ from the reference");
    if (mismatches > 0)
      $display("tb_late_band32: mismatches by cell size (w1 h1, w1 h2, w2 h1, w2 h2): %0d %0d %0d %0d, %0d wrapping from ring column %0d to 0",
               size_mismatches[0], size_mismatches[1], size_mismatches[2], size_mismatches[3],
               wrap_mismatches, RING_COLUMNS - 1);

    // Window offsets
    for (int x = 0; x <= OFFSET_LIMIT; x++)
      check(offset_count[x] > 0, $sformatf("no read at window column offset %0d", x));
    for (int o = 0; o <= ROW_LIMIT; o++)
      check(row_count[o] > 0, $sformatf("no read at window row offset %0d", o));
    $display("tb_late_band32: reads at row offsets 0 to %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             ROW_LIMIT, row_count[0], row_count[1], row_count[2], row_count[3], row_count[4],
             row_count[5], row_count[6], row_count[7], row_count[8]);

    // Feature positions and cell sizes
    for (int position = 0; position < POSITIONS; position++) begin
      check(x_count[position] > 0, $sformatf("no read with feature column %0d", position));
      check(y_count[position] > 0, $sformatf("no read with feature row %0d", position));
    end
    for (int size = 0; size < 4; size++)
      check(size_count[size] > 0, $sformatf("no read with cell width %0d and height %0d",
                                            size / 2 + 1, size % 2 + 1));
    $display("tb_late_band32: reads by cell size (w1 h1, w1 h2, w2 h1, w2 h2): %0d %0d %0d %0d",
             size_count[0], size_count[1], size_count[2], size_count[3]);

    // Block alignments to the banks
    begin
      int alignments;
      alignments = 0;
      for (int row_bank = 0; row_bank < 8; row_bank++)
        for (int column_bank = 0; column_bank < 8; column_bank++)
          for (int size = 0; size < 4; size++)
            if (alignment_count[row_bank][column_bank][size] > 0)
              alignments++;
      check(alignments == 256, "a block alignment to the banks was not read");
      $display("tb_late_band32: %0d of 256 block alignments (first row bank, first column bank, cell size) read",
               alignments);
    end

    // Ring columns and tile rows
    for (int ring = 0; ring < RING_COLUMNS; ring++) begin
      check(start_ring_count[ring] > 0, $sformatf("no block starts in ring column %0d", ring));
      for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++)
        check(write_count[ring][tile_row] > 0,
              $sformatf("no write to ring column %0d, tile row %0d", ring, tile_row));
    end
    for (int tile_row = 0; tile_row < TILE_ROWS; tile_row++)
      check(tile_row_count[tile_row] > 0, $sformatf("no read of tile row %0d", tile_row));
    check(wrapped > 0, "no block wraps from the last ring column to the first");
    $display("tb_late_band32: blocks starting in ring columns 0 to 3: %0d %0d %0d %0d, %0d wrapping",
             start_ring_count[0], start_ring_count[1], start_ring_count[2], start_ring_count[3],
             wrapped);

    // Timing of reads and writes
    check(back_to_back > 0, "no reads in consecutive cycles");
    check(shared_cycles > 0, "no read in the cycle of a write");
    check(fresh_reads > 0, "no read of a tile written in its offset cycle");
    check(overwrites > 0, "no tile replaced by the ring");
    check(prompt_overwrites > 0, "no tile replaced right after its last read");
    $display("tb_late_band32: %0d reads right after a read, %0d with a write, %0d of a tile written in the offset cycle",
             back_to_back, shared_cycles, fresh_reads);
    $display("tb_late_band32: %0d tiles replaced by the ring, %0d in the cycle after a read's pattern",
             overwrites, prompt_overwrites);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("tb_late_band32: PASS");
    end else begin
      $display("tb_late_band32: FAIL");
      $fatal(1, "tb_late_band32: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
