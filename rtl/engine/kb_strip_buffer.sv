// Strip buffer of one scale, a pair of scales or the small-scale group
module kb_strip_buffer
  import kb_pkg::*;
#(
  parameter int SCALE = 0,
  parameter int MEMBERS = SCALE == 5 ? 4 : SCALE == 1 || SCALE == 3 ? 2 : 1,
  parameter int READERS = 2,
  localparam int GROUP = MEMBERS,
  localparam int PORTS = SCALE + MEMBERS <= 5 ? 2 : 1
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

  localparam int DEPTH = strip_rows(SCALE);
  localparam int DEPTH_BITS = $clog2(DEPTH);
  localparam int BANDS = DEPTH / TILE_ROWS;
  localparam int BAND_BITS = $clog2(BANDS);

  // A member of half the strip depth puts two region columns in one slot.
  function automatic int member_fold(input int member);
    return DEPTH / strip_rows(SCALE + member);
  endfunction

  // count the slots of a member in the larger region
  function automatic int member_slots(input int member);
    int columns = (scale_tiles(SCALE + member) + PORTS - 1) / PORTS;
    return (columns + member_fold(member) - 1) / member_fold(member);
  endfunction

  function automatic int slot_base(input int member);
    int base = 0;
    for (int g = 0; g < member; g++) base += member_slots(g);
    return base;
  endfunction

  localparam int REGION_TILES = slot_base(GROUP);
  localparam int TILE_INDEX_BITS = $clog2(REGION_TILES);
  localparam int WORDS = TILE_ROWS * TILE_COLUMNS / 4;
  localparam int EBR_BITS = 16384;
  localparam int QUEUE_DEPTH = GROUP == 1 ? 1 : 4;
  localparam int QUEUE_BITS = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;

  // count the banks of a region for a lane width and a sharing
  function automatic int layout_banks(input int lane_bits, input int sharing);
    int lanes = TILE_BITS / lane_bits;
    int bank_depth = EBR_BITS / lane_bits;
    int span_tiles = bank_depth / (sharing > 0 ? sharing * BANDS : BANDS);
    if (sharing == 0) return (1 << TILE_INDEX_BITS) <= span_tiles ? lanes : 0;
    if (lanes % sharing != 0 || span_tiles == 0 || REGION_TILES > (sharing + 1) * span_tiles) return 0;
    return lanes + lanes / sharing;
  endfunction

  // choose the fewest banks, without shared banks on a tie
  typedef struct packed {
    int lane_bits;
    int sharing;
    int banks;
  } layout_t;

  function automatic layout_t choose_layout();
    layout_t best = '{0, 0, 0};
    int fewest = 0;
    for (int sharing = 0; sharing <= WORDS; sharing = sharing == 0 ? 2 : 2 * sharing) begin
      for (int lane_bits = 32; lane_bits >= 8; lane_bits /= 2) begin
        int banks = layout_banks(lane_bits, sharing);
        if (banks > 0 && (fewest == 0 || banks < fewest)) begin
          best = '{lane_bits, sharing, banks};
          fewest = banks;
        end
      end
    end
    return best;
  endfunction

  // Read the layout by its bits, because Icarus takes no member of a struct parameter.
  localparam layout_t LAYOUT = choose_layout();
  localparam int LANE_BITS = LAYOUT[64 +: 32];
  localparam int SHARING = LAYOUT[32 +: 32];
  localparam int LANES = TILE_BITS / LANE_BITS;
  localparam int WORD_LANES = 32 / LANE_BITS;
  localparam int SHARED_BANKS = SHARING > 0 ? LANES / SHARING : 0;
  localparam int BANK_DEPTH = EBR_BITS / LANE_BITS;
  localparam int ADDRESS_BITS = $clog2(BANK_DEPTH);
  localparam int OFFSET_BITS = SHARING > 0 ? $clog2(BANK_DEPTH / (SHARING * BANDS)) : TILE_INDEX_BITS;
  localparam int SPAN_BITS = SHARING > 0 ? TILE_INDEX_BITS - OFFSET_BITS : 1;
  localparam int BLOCK_BITS = SHARING > 1 ? $clog2(SHARING) : 1;

  if (LAYOUT[0 +: 32] == 0 || (1 << DEPTH_BITS) != DEPTH || DEPTH < TILE_ROWS) begin : g_map_check
    $error("kb_strip_buffer: no bank map for scale %0d", SCALE);
  end
  for (genvar g = 0; g < GROUP; g++) begin : g_depth_check
    if (member_fold(g) * strip_rows(SCALE + g) != DEPTH || member_fold(g) > 2
        || (member_fold(g) == 2 && PORTS != 2)) begin : g_mismatch
      $error("kb_strip_buffer: a member needs the strip depth or half of it, on two ports");
    end
  end
  if (SCALE + GROUP > SCALES) begin : g_scale_check
    $error("kb_strip_buffer: scales %0d to %0d cannot share a strip", SCALE, SCALE + GROUP - 1);
  end

  typedef logic [ADDRESS_BITS-1:0] address_t;
  typedef logic [SPAN_BITS-1:0] span_t;
  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [BAND_BITS-1:0] band_t;
  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [TILE_INDEX_BITS-1:0] tile_index_t;

  // address a tile in a lane's own bank, the last span in the block of the lane's shared span
  function automatic address_t lane_address(input span_t span, input offset_t offset, input band_t band,
                                            input block_t own_span);
    logic wrapped;
    if (SHARING == 0) return address_t'({band, offset});
    wrapped = int'(span) == SHARING;
    return address_t'({wrapped ? own_span : block_t'(span), band, offset});
  endfunction

  // find the shared bank and shared span of a lane
  function automatic int shared_bank(input int lane);
    return (lane % WORD_LANES) * (WORDS / SHARING) + lane / WORD_LANES / SHARING;
  endfunction

  function automatic int shared_span(input int lane);
    return SHARING > 0 ? lane / WORD_LANES % SHARING : 0;
  endfunction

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
    logic [8:0] word;
    logic [1:0] line;
    band_t band;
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

  // Each pixel is read by its bits (luma 11:4, first_column 3, last_column 2,
  // first_row 1, last_row 0), because Icarus fails on a member of an element
  // of an unpacked struct array.
  for (genvar g = 0; g < GROUP; g++) begin : g_member
    localparam int MEMBER_DEPTH_BITS = $clog2(strip_rows(SCALE + g));
    localparam int MEMBER_BAND_BITS = MEMBER_DEPTH_BITS - 2;
    logic take;
    logic [10:0] column;
    logic [10:0] position;
    row_t row;
    row_t row_now;
    logic push;
    entry_t incoming;

    assign take = pixel_valid[g] && active && !frame_start;
    assign position = pixel[g][3] ? 11'd0 : column;
    assign row_now = pixel[g][3] ? (pixel[g][1] ? row_t'(0) : row + row_t'(1)) : row;

    // Find a row start a full strip ahead of the lowest keep row. The row is
    // compared before its increment to keep the carry chains short, and a first
    // row is never late.
    always_comb begin
      logic ahead;
      ahead = 1'b0;
      for (int reader = 0; reader < READERS; reader++) begin
        logic [10:0] distance;
        distance = {1'b0, row} - {1'b0, keep_row[reader][g]};
        ahead |= !distance[10] && (|distance[9:MEMBER_DEPTH_BITS] || &distance[MEMBER_DEPTH_BITS-1:0]);
      end
      too_late[g] = take && pixel[g][3] && !pixel[g][1] && ahead;
    end

    // Push a word in the cycle after its last pixel. Each pixel then goes
    // straight into its byte of the word register, with no select. Bytes past
    // the row end keep the previous word's pixels.
    always_ff @(posedge clk) begin
      if (rst || restart) begin
        column <= '0;
        row <= '0;
        push <= 1'b0;
      end else begin
        if (take) begin
          column <= pixel[g][3] ? 11'd1 : column + 11'd1;
          row <= row_now;
        end
        push <= take && (position[1:0] == 2'd3 || pixel[g][2]);
      end
      if (take) begin
        case (position[1:0])
          2'd0: incoming.data[7:0] <= pixel[g][11:4];
          2'd1: incoming.data[15:8] <= pixel[g][11:4];
          2'd2: incoming.data[23:16] <= pixel[g][11:4];
          default: incoming.data[31:24] <= pixel[g][11:4];
        endcase
        incoming.word <= position[10:2];
        incoming.line <= row_now[1:0];
        incoming.band <= band_t'(row_now[MEMBER_BAND_BITS+1:2]);
        incoming.row_end <= pixel[g][2];
        incoming.frame_end <= pixel[g][2] && pixel[g][0];
      end
    end

    // queue the words towards the shared write port
    entry_t slots [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [QUEUE_BITS:0] count;

    assign queue_full[g] = int'(count) == QUEUE_DEPTH;
    assign queue_empty[g] = count == '0;
    assign queue_head[g] = slots[int'(read_pointer) % QUEUE_DEPTH];
    assign overflow[g] = push && queue_full[g] && !queue_pop[g];

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        case ({push && !overflow[g], queue_pop[g]})
          2'b10: count <= count + 1'b1;
          2'b01: count <= count - 1'b1;
          default: ;
        endcase
        if (push && !overflow[g]) write_pointer <= write_pointer + 1'b1;
        if (queue_pop[g]) read_pointer <= read_pointer + 1'b1;
      end
      if (push && !overflow[g]) slots[int'(write_pointer) % QUEUE_DEPTH] <= incoming;
    end
  end

  // pick one word a cycle, round robin from the member after the last one chosen
  logic [1:0] turn;
  logic chosen_valid;
  logic [1:0] chosen;

  always_comb begin
    logic [GROUP-1:0] ready;
    logic [GROUP-1:0] later;
    logic [GROUP-1:0] candidates;
    logic seen;
    for (int g = 0; g < GROUP; g++) begin
      ready[g] = !queue_empty[g];
      later[g] = ready[g] && 2'(g) >= turn;
    end
    candidates = later != '0 ? later : ready;
    seen = 1'b0;
    chosen = '0;
    for (int g = 0; g < GROUP; g++) begin
      queue_pop[g] = candidates[g] && !seen;
      if (queue_pop[g]) chosen = 2'(g);
      seen |= candidates[g];
    end
    chosen_valid = ready != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) turn <= '0;
    else if (chosen_valid && GROUP > 1) turn <= chosen + 2'd1;
  end

  // Locate the region, span and offset of a word. The member tables are flat
  // vectors, one byte a member, because Icarus has no packed array parameters.
  typedef logic [7:0] tile_t;
  typedef logic [8*GROUP-1:0] member_table_t;

  function automatic member_table_t make_member_tiles();
    member_table_t table_value;
    for (int g = 0; g < GROUP; g++) table_value[8 * g +: 8] = tile_t'(scale_tiles(SCALE + g));
    return table_value;
  endfunction

  function automatic member_table_t make_member_bases();
    member_table_t table_value;
    for (int g = 0; g < GROUP; g++) table_value[8 * g +: 8] = tile_t'(slot_base(g));
    return table_value;
  endfunction

  function automatic logic [GROUP-1:0] make_member_folds();
    logic [GROUP-1:0] folds;
    for (int g = 0; g < GROUP; g++) folds[g] = member_fold(g) == 2;
    return folds;
  endfunction

  localparam member_table_t MEMBER_TILES = make_member_tiles();
  localparam member_table_t MEMBER_BASE = make_member_bases();
  localparam logic [GROUP-1:0] MEMBER_FOLD = make_member_folds();

  // find the slot of a tile column in its region
  function automatic tile_index_t slot_of(input tile_t tile_column, input tile_t base, input logic fold);
    tile_t column;
    column = PORTS == 2 ? tile_column >> 1 : tile_column;
    return tile_index_t'((fold ? column >> 1 : column) + base);
  endfunction

  // take the upper bands of a folded slot for odd region columns
  function automatic band_t band_of(input logic odd_column, input band_t band, input logic fold);
    if (!fold) return band;
    return {odd_column, band[BAND_BITS-2:0]};
  endfunction

  // Clear the offer of every member not chosen. The chosen word is then the
  // OR of the offers, which is cheaper than a select of the queue heads.
  logic staged_valid;
  logic [1:0] staged_member;
  entry_t offer [GROUP];
  entry_t staged;

  always_ff @(posedge clk) begin
    if (rst || restart) staged_valid <= 1'b0;
    else staged_valid <= chosen_valid;
    staged_member <= chosen;
    for (int g = 0; g < GROUP; g++) offer[g] <= queue_pop[g] ? queue_head[g] : '0;
  end

  always_comb begin
    staged = '0;
    for (int g = 0; g < GROUP; g++) staged |= offer[g];
  end

  logic place_valid;
  logic place_write;
  logic [PORTS-1:0] place_region;
  span_t place_span;
  offset_t place_offset;
  logic [2:0] place_word;
  band_t place_band;
  logic [31:0] place_data;
  logic [1:0] place_member;
  logic place_row_end;
  logic place_frame_end;

  always_ff @(posedge clk) begin
    tile_t tile;
    tile_t member_tiles;
    tile_t member_base;
    logic fold;
    tile_index_t index;
    if (rst || restart) place_valid <= 1'b0;
    else place_valid <= staged_valid;

    tile = staged.word[8:1];
    member_tiles = MEMBER_TILES[7:0];
    member_base = MEMBER_BASE[7:0];
    fold = MEMBER_FOLD[0];
    for (int g = 1; g < GROUP; g++) begin
      if (staged_member == 2'(g)) begin
        member_tiles = MEMBER_TILES[8 * g +: 8];
        member_base = MEMBER_BASE[8 * g +: 8];
        fold = MEMBER_FOLD[g];
      end
    end
    index = slot_of(tile, member_base, fold);

    place_write <= tile < member_tiles;
    for (int p = 0; p < PORTS; p++) place_region[p] <= PORTS == 1 || tile[0] == 1'(p);
    place_span <= span_t'(index >> OFFSET_BITS);
    place_offset <= offset_t'(index);
    place_word <= {staged.line, staged.word[0]};
    place_band <= band_of(tile[1], staged.band, fold);
    place_data <= staged.data;
    place_member <= staged_member;
    place_row_end <= staged.row_end;
    place_frame_end <= staged.frame_end;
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
    logic [LANE_BITS-1:0] lane_data [LANES];
    logic accepted;
    logic [1:0] delivered;
    span_t span;
    offset_t offset;
    band_t band;
    logic region_write;

    assign request_ready[p] = !rst;
    assign accepted = request_valid[p] && request_ready[p];
    assign region_write = place_valid && place_write && place_region[p];

    // Decode the tile column. The request is read by its bits (scale 19:16,
    // tile_row 15:8, tile_column 7:0).
    always_comb begin
      tile_t base;
      logic fold;
      tile_index_t tile;
      base = MEMBER_BASE[7:0];
      fold = MEMBER_FOLD[0];
      for (int g = 1; g < GROUP; g++) begin
        if (request[p][19:16] == scale_t'(SCALE + g)) begin
          base = MEMBER_BASE[8 * g +: 8];
          fold = MEMBER_FOLD[g];
        end
      end
      tile = slot_of(request[p][7:0], base, fold);
      span = span_t'(tile >> OFFSET_BITS);
      offset = offset_t'(tile);
      band = band_of(request[p][1], request[p][8 +: BAND_BITS], fold);
    end

    // one bank per lane
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int WORD = l / WORD_LANES;
      localparam int PART = l % WORD_LANES;
      localparam int OWN_SPAN = shared_span(l);

      // Leave out the logic that gives old data on a read of an address in the
      // cycle of its write. Such a read can only be of a row that is not yet
      // complete or no longer kept, whose bytes are undefined.
      (* no_rw_check *) logic [LANE_BITS-1:0] memory [BANK_DEPTH];
      logic [LANE_BITS-1:0] read_data;
      logic write_enable;
      address_t write_address;
      address_t read_address;

      assign write_enable = region_write && int'(place_word) == WORD
                            && (SHARING == 0 || int'(place_span) != OWN_SPAN);
      assign write_address = lane_address(place_span, place_offset, place_band, block_t'(OWN_SPAN));
      assign read_address = lane_address(span, offset, band, block_t'(OWN_SPAN));

      always_ff @(posedge clk) begin
        if (write_enable) memory[write_address] <= place_data[LANE_BITS*PART +: LANE_BITS];
        read_data <= memory[read_address];
      end

      assign lane_data[l] = read_data;
    end

    always_ff @(posedge clk) begin
      if (rst) delivered <= '0;
      else delivered <= {delivered[0], accepted};
    end

    // take each lane from its own bank, or from its shared bank in its shared span
    if (SHARING == 0) begin : g_direct
      always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) response[p][LANE_BITS*l +: LANE_BITS] <= lane_data[l];
      end
    end else begin : g_shared
      localparam int WORD_GROUPS = WORDS / SHARING;
      logic [LANE_BITS-1:0] shared_data [SHARED_BANKS];
      logic [SHARING-1:0] pick;

      // hold one span of each lane of a word part and word group
      for (genvar b = 0; b < SHARED_BANKS; b++) begin : g_bank
        localparam int PART = b / WORD_GROUPS;
        localparam int WORD_GROUP = b % WORD_GROUPS;
        (* no_rw_check *) logic [LANE_BITS-1:0] memory [BANK_DEPTH];
        logic [LANE_BITS-1:0] read_data;
        logic write_enable;
        address_t write_address;
        address_t read_address;

        assign write_enable = region_write && int'(place_word) / SHARING == WORD_GROUP
                              && int'(place_word) % SHARING == int'(place_span);
        assign write_address = {block_t'(place_span), place_band, place_offset};
        assign read_address = {block_t'(span), band, offset};

        always_ff @(posedge clk) begin
          if (write_enable) memory[write_address] <= place_data[LANE_BITS*PART +: LANE_BITS];
          read_data <= memory[read_address];
        end

        assign shared_data[b] = read_data;
      end

      always_ff @(posedge clk) begin
        for (int c = 0; c < SHARING; c++) pick[c] <= int'(span) == c;
      end

      always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
          if (pick[shared_span(l)]) response[p][LANE_BITS*l +: LANE_BITS] <= shared_data[shared_bank(l)];
          else response[p][LANE_BITS*l +: LANE_BITS] <= lane_data[l];
        end
      end
    end

    assign response_valid[p] = delivered[1];
  end

endmodule
