// Strip buffer of one scale or of the small-scale group
module kb_strip_buffer
  import kb_pkg::*;
#(
  parameter int SCALE = 0,
  parameter int READERS = 2,
  localparam int GROUP = SCALE == 5 ? 4 : 1,
  localparam int PORTS = SCALE == 0 ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          frame_start,
  input  logic          frame_abort,
  // verilator lint_off UNUSEDSIGNAL
  // Only the sizes of the buffered scales are read.
  input  frame_config_t frame_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          pixel_valid [GROUP],
  input  pixel_t        pixel [GROUP],
  output row_t          rows_written [GROUP],
  input  row_t          keep_row [READERS][GROUP],
  output logic          overrun,
  output logic          frame_done,
  input  logic          request_valid [PORTS],
  output logic          request_ready [PORTS],
  input  tile_request_t request [PORTS],
  output logic          response_valid [PORTS],
  output tile_data_t    response [PORTS]
);

  // shrink a side by the square root of two
  function automatic int shrink(input int side);
    int low = 0;
    int high = side;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (2 * middle * middle <= side * side) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic int scale_tiles(input int scale);
    int side = MAX_WIDTH;
    for (int k = 0; k < scale; k++) side = shrink(side);
    return (side + TILE_COLUMNS - 1) / TILE_COLUMNS;
  endfunction

  function automatic int tile_base(input int member);
    int base = 0;
    for (int g = 0; g < member; g++) base += scale_tiles(SCALE + g);
    return base;
  endfunction

  function automatic int gcd8(input int value);
    int result = 1;
    while (result < 8 && value % (2 * result) == 0) result *= 2;
    return result;
  endfunction

  // choose the fewest banks that hold a region with at most five rotations
  function automatic int choose_banks(input int tiles, input int bands);
    for (int banks = 8; banks <= 64; banks++) begin
      int slots = (TILE_COLUMNS * tiles + banks - 1) / banks;
      if (slots * bands <= 512 && banks / gcd8(banks) <= 5) return banks;
    end
    return 0;
  endfunction

  localparam int DEPTH = STRIP_ROWS[SCALE];
  localparam int BANDS = DEPTH / TILE_ROWS;
  localparam int BAND_BITS = $clog2(BANDS);
  localparam int SLOT_BITS = 9 - BAND_BITS;
  localparam int TOTAL_TILES = tile_base(GROUP);
  localparam int REGION_TILES = TOTAL_TILES / PORTS;
  localparam int BANKS = choose_banks(REGION_TILES, BANDS);
  localparam int ROTATIONS = BANKS / gcd8(BANKS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROTATION_BITS = ROTATIONS > 1 ? $clog2(ROTATIONS) : 1;
  localparam int WORDS = TILE_ROWS * TILE_COLUMNS / 4;
  localparam int TABLE_BITS = $clog2(REGION_TILES);
  localparam int TABLE_SIZE = 1 << TABLE_BITS;
  localparam int QUEUE_DEPTH = GROUP == 1 ? 2 : 4;

  if (BANKS == 0 || (1 << BAND_BITS) != BANDS || DEPTH % TILE_ROWS != 0) begin : g_map_check
    $error("kb_strip_buffer: no bank map for scale %0d", SCALE);
  end
  for (genvar g = 1; g < GROUP; g++) begin : g_depth_check
    if (STRIP_ROWS[SCALE+g] != DEPTH) begin : g_mismatch
      $error("kb_strip_buffer: group scales need one strip depth");
    end
  end

  // tabulate the first slot, rotation and first bank of a tile column
  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [ROTATION_BITS-1:0] rotation_t;
  typedef logic [BANK_BITS-1:0] bank_t;

  typedef logic [TABLE_SIZE-1:0][SLOT_BITS-1:0] slot_table_t;
  typedef logic [TABLE_SIZE-1:0][ROTATION_BITS-1:0] rotation_table_t;
  typedef logic [TABLE_BITS-1:0] table_index_t;
  typedef logic [ROTATIONS-1:0][BANK_BITS-1:0] bank_table_t;

  function automatic slot_table_t make_slot_table();
    slot_table_t table_value;
    for (int tile = 0; tile < TABLE_SIZE; tile++) table_value[tile] = slot_t'((TILE_COLUMNS * tile) / BANKS);
    return table_value;
  endfunction

  function automatic rotation_table_t make_rotation_table();
    rotation_table_t table_value;
    for (int tile = 0; tile < TABLE_SIZE; tile++) table_value[tile] = rotation_t'(tile % ROTATIONS);
    return table_value;
  endfunction

  function automatic bank_table_t make_bank_table();
    bank_table_t table_value;
    for (int r = 0; r < ROTATIONS; r++) table_value[r] = bank_t'((TILE_COLUMNS * r) % BANKS);
    return table_value;
  endfunction

  localparam slot_table_t FIRST_SLOT = make_slot_table();
  localparam rotation_table_t TILE_ROTATION = make_rotation_table();
  localparam bank_table_t FIRST_BANK = make_bank_table();

  // track the frame
  logic active;
  logic restart;
  logic [GROUP-1:0] member_done;

  assign restart = frame_start || frame_abort;

  always_ff @(posedge clk) begin
    if (rst || frame_abort) active <= 1'b0;
    else if (frame_start) active <= 1'b1;
  end

  assign frame_done = !active || &member_done;

  // assemble words of four pixels per scale
  typedef struct packed {
    logic [1:0] member;
    logic [8:0] word;
    row_t row;
    logic [31:0] data;
    logic row_end;
    logic frame_end;
  } entry_t;

  logic [GROUP-1:0] queue_full;
  logic [GROUP-1:0] queue_empty;
  logic [GROUP-1:0] queue_pop;
  entry_t queue_head [GROUP];
  logic [GROUP-1:0] overflow;
  logic [GROUP-1:0] too_late;

  for (genvar g = 0; g < GROUP; g++) begin : g_member
    logic take;
    logic [10:0] column;
    row_t row;
    row_t row_now;
    logic [23:0] partial;
    logic push;
    entry_t incoming;
    row_t keep;
    logic [10:0] limit;

    assign take = pixel_valid[g] && active && !frame_start;
    assign row_now = pixel[g].first_column ? (pixel[g].first_row ? row_t'(0) : row + row_t'(1)) : row;

    // keep from the lowest row any reader needs
    always_comb begin
      keep = keep_row[0][g];
      for (int reader = 1; reader < READERS; reader++)
        if (keep_row[reader][g] < keep) keep = keep_row[reader][g];
      limit = {1'b0, keep} + 11'(DEPTH);
    end

    assign too_late[g] = take && pixel[g].first_column && {1'b0, row_now} >= limit;

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        column <= '0;
        row <= '0;
      end else if (take) begin
        column <= pixel[g].first_column ? 11'd1 : column + 11'd1;
        row <= row_now;
      end
      if (take) begin
        case (pixel[g].first_column ? 2'd0 : column[1:0])
          2'd0: partial[7:0] <= pixel[g].luma;
          2'd1: partial[15:8] <= pixel[g].luma;
          default: partial[23:16] <= pixel[g].luma;
        endcase
      end
    end

    always_comb begin
      logic [10:0] position;
      position = pixel[g].first_column ? 11'd0 : column;
      push = take && (position[1:0] == 2'd3 || pixel[g].last_column);
      incoming.member = 2'(g);
      incoming.word = position[10:2];
      incoming.row = row_now;
      incoming.data = {pixel[g].luma, partial};
      case (position[1:0])
        2'd0: incoming.data[7:0] = pixel[g].luma;
        2'd1: incoming.data[15:8] = pixel[g].luma;
        2'd2: incoming.data[23:16] = pixel[g].luma;
        default: ;
      endcase
      incoming.row_end = pixel[g].last_column;
      incoming.frame_end = pixel[g].last_column && pixel[g].last_row;
    end

    // queue the words towards the shared write port
    entry_t slots [QUEUE_DEPTH];
    logic [$clog2(QUEUE_DEPTH):0] count;

    assign queue_full[g] = count == QUEUE_DEPTH[$clog2(QUEUE_DEPTH):0];
    assign queue_empty[g] = count == '0;
    assign queue_head[g] = slots[0];
    assign overflow[g] = push && queue_full[g] && !queue_pop[g];

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        count <= '0;
      end else begin
        case ({push && !overflow[g], queue_pop[g]})
          2'b10: count <= count + 1'b1;
          2'b01: count <= count - 1'b1;
          default: ;
        endcase
      end
      if (queue_pop[g]) begin
        for (int s = 0; s < QUEUE_DEPTH - 1; s++) slots[s] <= slots[s+1];
      end
      if (push) begin
        for (int s = 0; s < QUEUE_DEPTH; s++)
          if (s == int'(count) - (queue_pop[g] ? 1 : 0)) slots[s] <= incoming;
      end
    end
  end

  // pick one word a cycle, round robin
  logic [1:0] turn;
  logic chosen_valid;
  logic [1:0] chosen;

  always_comb begin
    chosen_valid = 1'b0;
    chosen = turn;
    for (int step = GROUP - 1; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = turn + 2'(step);
      for (int g = 0; g < GROUP; g++) begin
        if (candidate == 2'(g) && !queue_empty[g]) begin
          chosen_valid = 1'b1;
          chosen = candidate;
        end
      end
    end
    for (int g = 0; g < GROUP; g++) queue_pop[g] = chosen_valid && chosen == 2'(g);
  end

  always_ff @(posedge clk) begin
    if (rst) turn <= '0;
    else if (chosen_valid && GROUP > 1) turn <= chosen + 2'd1;
  end

  // locate the region and tile column, then the bank and slot
  typedef logic [7:0] tile_t;
  typedef logic [GROUP-1:0][7:0] member_table_t;

  function automatic member_table_t make_member_tiles();
    member_table_t table_value;
    for (int g = 0; g < GROUP; g++) table_value[g] = tile_t'(scale_tiles(SCALE + g));
    return table_value;
  endfunction

  function automatic member_table_t make_member_bases();
    member_table_t table_value;
    for (int g = 0; g < GROUP; g++) table_value[g] = tile_t'(tile_base(g));
    return table_value;
  endfunction

  localparam member_table_t MEMBER_TILES = make_member_tiles();
  localparam member_table_t MEMBER_BASE = make_member_bases();

  logic staged_valid;
  entry_t staged;

  always_ff @(posedge clk) begin
    if (rst || restart) staged_valid <= 1'b0;
    else staged_valid <= chosen_valid;
    for (int g = 0; g < GROUP; g++) if (chosen == 2'(g)) staged <= queue_head[g];
  end

  logic located_valid;
  logic located_write;
  logic located_region;
  table_index_t located_tile;
  logic [2:0] located_offset;
  logic [BAND_BITS-1:0] located_band;
  logic [31:0] located_data;
  logic [1:0] located_member;
  logic located_row_end;
  logic located_frame_end;

  always_ff @(posedge clk) begin
    tile_t tile;
    tile_t member_tiles;
    tile_t member_base;
    logic high;
    if (rst || restart) located_valid <= 1'b0;
    else located_valid <= staged_valid;

    tile = staged.word[8:1];
    member_tiles = MEMBER_TILES[0];
    member_base = MEMBER_BASE[0];
    for (int g = 1; g < GROUP; g++) begin
      if (staged.member == 2'(g)) begin
        member_tiles = MEMBER_TILES[g];
        member_base = MEMBER_BASE[g];
      end
    end
    high = PORTS == 2 && tile >= tile_t'(REGION_TILES);

    located_write <= tile < member_tiles;
    located_region <= high;
    located_tile <= table_index_t'((high ? tile - tile_t'(REGION_TILES) : tile) + member_base);
    located_offset <= {staged.row[1:0], staged.word[0]};
    located_band <= staged.row[BAND_BITS+1:2];
    located_data <= staged.data;
    located_member <= staged.member;
    located_row_end <= staged.row_end;
    located_frame_end <= staged.frame_end;
  end

  logic place_valid;
  logic place_write;
  logic [PORTS-1:0] place_region;
  bank_t place_bank;
  logic [8:0] place_address;
  logic [31:0] place_data;
  logic [1:0] place_member;
  logic place_row_end;
  logic place_frame_end;

  always_ff @(posedge clk) begin
    logic [BANK_BITS:0] bank;
    slot_t slot;
    if (rst || restart) place_valid <= 1'b0;
    else place_valid <= located_valid;

    bank = {1'b0, FIRST_BANK[TILE_ROTATION[located_tile]]} + (BANK_BITS + 1)'(located_offset);
    slot = FIRST_SLOT[located_tile];
    if (bank >= (BANK_BITS + 1)'(BANKS)) begin
      bank -= (BANK_BITS + 1)'(BANKS);
      slot += slot_t'(1);
    end
    place_write <= located_write;
    place_region <= PORTS'(located_region ? 2 : 1);
    place_bank <= bank_t'(bank);
    place_address <= {located_band, slot};
    place_data <= located_data;
    place_member <= located_member;
    place_row_end <= located_row_end;
    place_frame_end <= located_frame_end;
  end

  // count complete rows as their last word is written
  for (genvar g = 0; g < GROUP; g++) begin : g_rows
    logic zero_size;
    logic last_written;

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        rows_written[g] <= '0;
        last_written <= 1'b0;
      end else if (place_valid && int'(place_member) == g) begin
        if (place_row_end) rows_written[g] <= rows_written[g] + row_t'(1);
        if (place_frame_end) last_written <= 1'b1;
      end
      if (frame_start) zero_size <= frame_config.width[SCALE+g] == '0 || frame_config.height[SCALE+g] == '0;
    end

    assign member_done[g] = last_written || zero_size;
  end

  // report a late row or a queue overflow until the next frame
  logic overflow_seen;

  always_ff @(posedge clk) begin
    if (rst || restart) overflow_seen <= 1'b0;
    else overflow_seen <= |overflow;
    if (rst || frame_start) overrun <= 1'b0;
    else if (|too_late || overflow_seen) overrun <= 1'b1;
  end

  // build one region of banks per read port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [31:0] bank_data [BANKS];
    logic [8:0] read_address [BANKS];
    logic accepted;
    logic [1:0] delivered;
    rotation_t rotation;
    slot_t slot;
    logic [BAND_BITS-1:0] band;

    assign request_ready[p] = !rst;
    assign accepted = request_valid[p] && request_ready[p];

    // decode the tile column
    always_comb begin
      int tile;
      tile = int'(request[p].tile_column) - p * REGION_TILES;
      for (int g = 0; g < GROUP; g++) if (int'(request[p].scale) - SCALE == g) tile += tile_base(g);
      rotation = TILE_ROTATION[table_index_t'(tile)];
      slot = FIRST_SLOT[table_index_t'(tile)];
      band = request[p].tile_row[BAND_BITS-1:0];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [31:0] memory [512];
      logic [31:0] read_data;
      logic write_enable;

      // a bank before the tile's first bank holds its word in the next slot
      always_comb begin
        logic wrapped;
        wrapped = b < int'(FIRST_BANK[rotation]);
        read_address[b] = {band, wrapped ? slot + slot_t'(1) : slot};
      end

      assign write_enable = place_valid && place_write && place_region[p] && int'(place_bank) == b;

      always_ff @(posedge clk) begin
        if (write_enable) memory[place_address] <= place_data;
        read_data <= memory[read_address[b]];
      end

      assign bank_data[b] = read_data;
    end

    always_ff @(posedge clk) begin
      if (rst) delivered <= '0;
      else delivered <= {delivered[0], accepted};
    end

    // rotate the banks into tile order
    if (ROTATIONS <= 4) begin : g_binary
      rotation_t held;

      always_ff @(posedge clk) held <= rotation;

      always_ff @(posedge clk) begin
        for (int q = 0; q < WORDS; q++) begin
          logic [31:0] word;
          word = bank_data[(int'(FIRST_BANK[0]) + q) % BANKS];
          for (int r = 1; r < ROTATIONS; r++)
            if (int'(held) == r) word = bank_data[(int'(FIRST_BANK[r]) + q) % BANKS];
          response[p][32*q +: 32] <= word;
        end
      end
    end else begin : g_one_hot
      logic [ROTATIONS-1:0] select;

      always_ff @(posedge clk) begin
        for (int r = 0; r < ROTATIONS; r++) select[r] <= rotation == rotation_t'(r);
      end

      for (genvar q = 0; q < WORDS; q++) begin : g_word
        // Keep the one-hot terms in pairs, so that each bit takes three LUT4s
        // in two levels after the EBR output, the slowest path of the strip.
        (* keep *) logic [31:0] pair [(ROTATIONS + 1) / 2];
        logic [31:0] word;

        for (genvar k = 0; k < (ROTATIONS + 1) / 2; k++) begin : g_pair
          localparam int FIRST = 2 * k;
          localparam int SECOND = 2 * k + 1 < ROTATIONS ? 2 * k + 1 : 2 * k;
          assign pair[k] = (bank_data[(int'(FIRST_BANK[FIRST]) + q) % BANKS] & {32{select[FIRST]}})
                           | (bank_data[(int'(FIRST_BANK[SECOND]) + q) % BANKS] & {32{select[SECOND]}});
        end

        always_comb begin
          word = '0;
          for (int k = 0; k < (ROTATIONS + 1) / 2; k++) word |= pair[k];
        end

        always_ff @(posedge clk) response[p][32*q +: 32] <= word;
      end
    end

    assign response_valid[p] = delivered[1];
  end

endmodule
