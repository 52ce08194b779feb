// Detection grouping
module kb_grouping
  import kb_pkg::*;
#(
  parameter int SOURCES = 9
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      frame_start,
  input  logic                      frame_abort,
  input  logic [10:0]               frame_width,

  input  logic [SOURCES-1:0]        detection_valid,
  input  window_t [SOURCES-1:0]     detection,
  output logic [SOURCES-1:0]        detection_ready,

  input  logic                      group_finish,
  output logic                      group_idle,
  output logic                      group_done,
  output logic                      group_limit,
  output logic                      detection_limit,
  output logic [15:0]               record_count,
  output logic [31:0]               record_crc,
  output logic [15:0]               raw_detections,

  input  logic                      buffer_ready,
  output logic                      record_write,
  output logic [9:0]                record_write_address,
  output logic [31:0]               record_write_word
);

  localparam int MAX_DETECTIONS = 256;
  localparam int PIPE_DEPTH = 5;
  localparam int SWEEP_DEPTH = 3;
  localparam int FOUND_LABELS = 4;

  // bank regions, word address within a bank
  localparam logic [1:0] REGION_KEY = 2'd0;
  localparam logic [1:0] REGION_WINDOW = 2'd1;
  localparam logic [1:0] REGION_ORDER = 2'd2;
  localparam logic [1:0] REGION_GROUP = 2'd3;

  // byte lanes of a bank word
  localparam logic [3:0] LANES_ALL = 4'b1111;
  localparam logic [3:0] LANES_INDEX = 4'b0001;
  localparam logic [3:0] LANES_SCORE = 4'b0110;
  localparam logic [3:0] LANES_RANK = 4'b1000;

  typedef enum logic [4:0] {
    S_IDLE,
    S_ARRIVE_X,
    S_ARRIVE_Y,
    S_ARRIVE_ROUND,
    S_ARRIVE_STORE,
    S_PASS,
    S_PASS_DRAIN,
    S_PASS_END,
    S_SWEEP,
    S_SWEEP_DRAIN,
    S_GROUP_ORDER,
    S_GROUP_INDEX,
    S_GROUP_FETCH,
    S_GROUP_LABEL,
    S_GROUP_ENTRY,
    S_GROUP_MERGE,
    S_RECORD_ORDER,
    S_RECORD_INDEX,
    S_RECORD_FETCH,
    S_RECORD_LABEL,
    S_RECORD_ENTRY,
    S_RECORD_CHECK,
    S_RECORD_WRITE,
    S_FINISH
  } state_t;

  // sort key: scale, full-resolution Y and X
  typedef struct packed {
    scale_t scale;
    logic [9:0] full_y;
    logic [10:0] full_x;
  } key_t;

  // key word, rank alone in the top byte lane
  typedef struct packed {
    logic spare_high;
    logic [7:0] rank;
    logic [1:0] spare;
    key_t key;
  } key_word_t;

  // window word
  typedef struct packed {
    logic [14:0] spare;
    row_t y;
    column_t x;
  } window_word_t;

  // order word: index by rank, score by index
  typedef struct packed {
    logic [8:0] spare_high;
    score_t score;
    logic spare;
    logic [7:0] index;
  } order_word_t;

  // group table word
  typedef struct packed {
    logic [8:0] members;
    score_t score;
    logic used;
    logic [7:0] best;
  } group_entry_t;

  // block of 16 indices: range of (scale, Y) and rank offset
  typedef struct packed {
    logic [13:0] low;
    logic [13:0] high;
    logic [7:0]  offset;
  } block_t;

  state_t state;

  // square side at full resolution
  function automatic logic [8:0] side(input scale_t scale);
    case (scale)
      4'd0: side = 9'd24;
      4'd1: side = 9'd34;
      4'd2: side = 9'd48;
      4'd3: side = 9'd68;
      4'd4: side = 9'd96;
      4'd5: side = 9'd136;
      4'd6: side = 9'd192;
      4'd7: side = 9'd272;
      default: side = 9'd384;
    endcase
  endfunction

  // a quarter of the square area; every side is even
  function automatic logic [15:0] quarter_area(input scale_t scale);
    case (scale)
      4'd0: quarter_area = 16'd144;
      4'd1: quarter_area = 16'd289;
      4'd2: quarter_area = 16'd576;
      4'd3: quarter_area = 16'd1156;
      4'd4: quarter_area = 16'd2304;
      4'd5: quarter_area = 16'd4624;
      4'd6: quarter_area = 16'd9216;
      4'd7: quarter_area = 16'd18496;
      default: quarter_area = 16'd36864;
    endcase
  endfunction

  // round(value * S_k / 65536) from value * 92682 << k / 2, or value << k / 2 for even k
  function automatic logic [10:0] full_position(input logic [26:0] product, input logic [10:0] value,
                                                input scale_t scale);
    // S_7 is 741455, one less than 8 * 92682
    full_position = 11'((product + 27'd32768 - (scale == 4'd7 ? {16'd0, value} : 27'd0)) >> 16);
  endfunction

  // block RAM banks, one per index parity
  logic [8:0]       read_address;
  logic [1:0][35:0] bank_read_data;
  logic [1:0]       bank_write;
  logic [8:0]       write_address;
  logic [3:0]       write_lanes;
  logic [35:0]      write_data;
  logic [1:0][8:0]  rank_lane_data;
  logic [1:0][35:0] bank_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // Leave out the read-during-write bypass, because no read that meets a write at its address is used.
    (* no_rw_check *) logic [35:0] memory [512];

    assign bank_write_data[bank] = {rank_lane_data[bank], write_data[26:0]};

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++)
        if (bank_write[bank] && write_lanes[lane])
          memory[write_address][9 * lane +: 9] <= bank_write_data[bank][9 * lane +: 9];
      bank_read_data[bank] <= memory[read_address];
    end
  end

  // labels in distributed RAM, one per index parity
  logic [6:0]      label_read_address;
  logic [1:0][7:0] label_read;
  logic [1:0]      label_write;
  logic [6:0]      label_write_address;
  logic [1:0][7:0] label_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_label
    logic [7:0] labels [128];

    always_ff @(posedge clk)
      if (label_write[bank])
        labels[label_write_address] <= label_write_data[bank];
    assign label_read[bank] = labels[label_read_address];
  end

  // block summaries in distributed RAM
  logic [3:0] block_read_address;
  logic [3:0] block_write_address;
  logic       block_write;
  block_t     block_read;
  block_t     block_write_data;
  block_t     blocks [16];

  always_ff @(posedge clk)
    if (block_write)
      blocks[block_write_address] <= block_write_data;
  assign block_read = blocks[block_read_address];

  // frame state
  logic         collecting;
  logic         finish_request;
  logic [8:0]   stored;
  logic         limit_reached;
  logic         capacity_exceeded;
  logic [8:0]   group_count;
  logic [8:0]   capacity;

  // new detection
  window_t      incoming;
  logic [7:0]   incoming_index;
  logic [26:0]  product;
  logic [10:0]  product_value;
  logic [10:0]  operand_value;
  logic [10:0]  arrival_value;
  logic [16:0]  arrival_operand;
  logic [17:0]  arrival_factor;
  logic [10:0]  incoming_full_x;
  logic [9:0]   incoming_full_y;
  logic [11:0]  incoming_right;
  logic [10:0]  incoming_bottom;
  key_t         incoming_key;
  logic [7:0]   incoming_rank;
  logic [7:0]   incoming_label;
  logic         incoming_linked;
  logic [8:0]   arrival_count;

  // label merging: labels linked in this pass, and those to rename in the next
  logic [FOUND_LABELS-1:0][7:0] found_label;
  logic [2:0]                   found_count;
  logic                         found_overflow;
  logic [FOUND_LABELS-1:0][7:0] pending_label;
  logic [2:0]                   pending_count;
  logic [1:0]                   found_hit;
  logic [1:0]                   found_add;
  logic [2:0]                   found_slot;
  logic                         relinking;
  logic                         sweeping;

  // block skipping
  logic         skip_enable;
  logic         block_start;
  logic         block_below;
  logic         block_above;
  logic         block_skip;
  logic         block_own;
  logic [4:0]   block_size;
  logic [4:0]   skipped_below;
  logic [3:0]   scale_low;
  logic [3:0]   scale_high;
  logic [10:0]  y_low;
  logic [14:0]  link_low;
  logic [14:0]  link_high;
  logic [8:0]   incoming_side;
  logic [7:0]   stored_rank;
  logic         block_first;

  // pass issue
  logic [6:0]   pass_word;
  logic [6:0]   pass_last_word;
  logic [2:0]   drain_count;
  logic [1:0]   issue_valid;
  logic [6:0]   issue_word;
  logic         passing;

  // pipeline
  logic [1:0]       valid_p1, valid_p2, valid_p3, valid_p4, valid_p5;
  logic [6:0]       word_p1, word_p2, word_p3;
  key_t [1:0]       key_p2;
  logic [1:0][7:0]  label_p2, label_p3, label_p4, label_p5;
  logic [1:0][7:0]  rank_p2, rank_p3;
  logic [1:0]       greater_p2;
  logic [1:0]       x_greater, y_greater, key_greater;
  logic [1:0][11:0] right_p3;
  logic [1:0][10:0] bottom_p3;
  logic [1:0][10:0] left_p3;
  logic [1:0][9:0]  top_p3;
  logic [1:0][16:0] area_p3, area_p4, area_p5;
  logic [1:0][8:0]  width_p4, height_p4;
  logic [1:0]       overlap_p4, overlap_p5;
  logic [1:0][17:0] product_p5;
  logic [1:0]       link_p5;
  logic [1:0]       lower_count;
  logic             sweep_lane;
  logic [7:0]       sweep_rank;

  // finish passes
  logic [8:0]   order_index;
  logic [8:0]   order_next;
  logic         order_last;
  logic [7:0]   member_index;
  logic [7:0]   member_label;
  score_t       member_score;
  logic         read_bank;
  logic         read_bank_next;
  logic [35:0]  read_word;
  key_t         record_key;
  logic [20:0]  record_window;
  logic [8:0]   record_side;
  logic [1:0]   word_index;
  logic [8:0]   records_written;

  group_entry_t stored_entry;
  group_entry_t merged_entry;
  logic         group_write;
  logic [7:0]   group_label;
  group_entry_t group_entry;

  // CRC over the record bytes, four a cycle
  logic         crc_load;
  kb_crc32 #(.BYTES(4)) u_crc (
    .clk        (clk),
    .rst        (rst),
    .load       (crc_load),
    .load_value (32'hFFFFFFFF),
    .update     (record_write),
    .data       (record_write_word),
    .state      (record_crc)
  );

  // Offer ready to one input at a time, chosen round robin from registered
  // valids, so that no input's valid reaches a ready or the control in the
  // same cycle. A detection is taken when it is offered, because an input
  // keeps its valid until the transfer. Only reset, frame_start and
  // frame_abort can withdraw a valid, so no offer follows them for two cycles,
  // and an input is not offered again for two cycles after its own offer.
  logic [SOURCES-1:0]         valid_seen;
  logic [SOURCES-1:0]         candidates;
  logic [SOURCES-1:0]         offer;
  logic                       offer_any;
  logic [SOURCES-1:0]         priority_mask;
  logic [SOURCES-1:0]         priority_valid;
  logic [SOURCES-1:0]         choice;
  window_t                    offered;
  logic                       blocked;
  logic                       take;
  logic                       storing;
  logic                       overflow_set;
  logic                       idle_next;
  logic                       pass_end_next;
  logic                       finish_next;
  logic                       state_accepts;
  logic                       accept_next;

  // choose the first valid input above the last one offered, else the first
  always_comb begin
    logic [SOURCES-1:0] below;
    candidates = valid_seen & ~offer;
    priority_valid = candidates & priority_mask;
    for (int source = 0; source < SOURCES; source++) begin
      below = (SOURCES)'((1 << source) - 1);
      if (priority_valid != '0)
        choice[source] = priority_valid[source] && (priority_valid & below) == '0;
      else
        choice[source] = candidates[source] && (candidates & below) == '0;
    end
  end

  // detection of the input offered
  always_comb begin
    offered = '0;
    for (int source = 0; source < SOURCES; source++)
      if (offer[source])
        offered = offered | detection[source];
  end

  // Work out whether the next cycle can take a detection, from the transitions
  // of the control block below. Take the next detection in the last cycle of a
  // pass as well, unless the pass must run again.
  assign blocked = rst || frame_start || frame_abort;
  assign take = !blocked && offer_any;
  assign arrival_count = state == S_PASS_END ? stored + 9'd1 : stored;
  assign storing = collecting && !limit_reached && arrival_count != 9'(MAX_DETECTIONS);
  assign overflow_set = (found_add[0] && found_count == 3'(FOUND_LABELS))
                        || (found_add[1] && found_slot == 3'(FOUND_LABELS));

  always_comb begin
    case (state)
      S_IDLE: idle_next = !finish_request;
      S_PASS_END: idle_next = !found_overflow;
      S_ARRIVE_X, S_ARRIVE_Y, S_ARRIVE_ROUND, S_ARRIVE_STORE, S_PASS, S_PASS_DRAIN, S_SWEEP, S_SWEEP_DRAIN,
      S_GROUP_ORDER, S_GROUP_INDEX, S_GROUP_FETCH, S_GROUP_LABEL, S_GROUP_ENTRY, S_GROUP_MERGE,
      S_RECORD_ORDER, S_RECORD_INDEX, S_RECORD_FETCH, S_RECORD_LABEL, S_RECORD_ENTRY, S_RECORD_CHECK,
      S_RECORD_WRITE: idle_next = 1'b0;
      default: idle_next = 1'b1;
    endcase
  end

  assign pass_end_next = (state == S_ARRIVE_STORE && incoming_index == 0)
                         || (state == S_PASS_DRAIN && drain_count == 0 && !found_overflow && !overflow_set);
  assign finish_next = state != S_FINISH && (finish_request || group_finish);
  assign state_accepts = frame_start || frame_abort
                         || ((idle_next || pass_end_next) && !finish_next && !(take && storing));
  assign accept_next = !blocked && state_accepts;

`ifdef SYNTHESIS
  // Build each ready from one LUT on the offer and the three blocking inputs,
  // because the mapper otherwise chains them off this unit's critical path.
  for (genvar source = 0; source < SOURCES; source++) begin : g_ready
    LUT4 #(.INIT(16'h0002)) ready_lut (
      .A(offer[source]), .B(rst), .C(frame_start), .D(frame_abort), .Z(detection_ready[source])
    );
  end
`else
  assign detection_ready = blocked ? '0 : offer;
`endif

  assign group_idle = state == S_IDLE && !finish_request;
  assign group_limit = limit_reached || capacity_exceeded;
  assign detection_limit = limit_reached;
  assign record_count = capacity_exceeded ? 16'd0 : {7'd0, records_written};

  // records the embedded lines can carry
  always_comb begin
    logic [10:0] quarter;
    quarter = (frame_width - 11'd4) >> 2;
    capacity = quarter > 11'd256 ? 9'd256 : quarter[8:0];
  end

  // Compute Y before X in the one multiplier, so that the skip bounds below
  // are registered by the first cycle of the pass.
  assign arrival_value = state == S_ARRIVE_X ? {1'b0, incoming.y} : incoming.x;
  assign incoming_key = {incoming.scale, incoming_full_y, incoming_full_x};

  always_ff @(posedge clk) begin
    arrival_operand <= 17'({6'd0, arrival_value} << {incoming.scale[3:2], 1'b0});
    arrival_factor <= 18'({1'b0, incoming.scale[0] ? 17'd92682 : 17'd65536} << incoming.scale[1]);
    operand_value <= arrival_value;
    product <= 27'(arrival_operand * arrival_factor);
    product_value <= operand_value;
    incoming_right <= {1'b0, incoming_full_x} + {3'd0, side(incoming.scale)};
    incoming_bottom <= {1'b0, incoming_full_y} + {2'd0, side(incoming.scale)};
    link_low <= {scale_low, y_low};
    link_high <= {scale_high, {1'b0, incoming_full_y} + {2'd0, incoming_side}};
  end

  // pass issue, two stored detections a cycle, or one in the sweep
  assign passing = state == S_PASS || state == S_PASS_DRAIN;
  assign issue_word = state == S_SWEEP ? order_index[7:1] : pass_word;
  assign order_next = order_index + 9'd1;
  assign order_last = order_next == stored;

  always_comb begin
    issue_valid = '0;
    if (state == S_PASS && !block_skip)
      issue_valid = {!(pass_word == pass_last_word && incoming_index[0]), 1'b1};
    else if (state == S_SWEEP)
      issue_valid = {order_index[0], !order_index[0]};
  end

  // bank reads, same word in both banks
  always_comb begin
    read_address = {REGION_KEY, issue_word};
    read_bank_next = 1'b0;
    case (state)
      S_GROUP_ORDER, S_RECORD_ORDER: read_address = {REGION_ORDER, 7'd0};
      S_GROUP_FETCH: begin
        read_address = {REGION_ORDER, member_index[7:1]};
        read_bank_next = member_index[0];
      end
      S_GROUP_LABEL, S_RECORD_LABEL: begin
        read_address = {REGION_GROUP, member_label[7:1]};
        read_bank_next = member_label[0];
      end
      S_RECORD_ENTRY: begin
        read_address = {REGION_KEY, member_index[7:1]};
        read_bank_next = member_index[0];
      end
      S_GROUP_MERGE, S_RECORD_CHECK, S_RECORD_WRITE: begin
        read_address = {REGION_ORDER, order_next[7:1]};
        read_bank_next = order_next[0];
        if ((state == S_RECORD_CHECK && stored_entry.best == member_index)
            || (state == S_RECORD_WRITE && word_index != 2'd3)) begin
          read_address = {REGION_WINDOW, member_index[7:1]};
          read_bank_next = member_index[0];
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    read_bank <= read_bank_next;
  assign read_word = bank_read_data[read_bank];

  // Skip a block of 16 stored detections whose (scale, Y) range lies wholly
  // below or above every key that could link with the new one. Only scales
  // next to each other can link, and 8 to 15 share one side. A skip is taken
  // only when the last pass renamed no label, because a skipped block keeps
  // its labels as they are.
  assign incoming_side = side(incoming.scale);
  assign scale_low = incoming.scale == 4'd0 ? 4'd0 : incoming.scale >= 4'd8 ? 4'd7 : incoming.scale - 4'd1;
  assign scale_high = incoming.scale >= 4'd7 ? 4'd15 : incoming.scale + 4'd1;
  assign y_low = {1'b0, incoming_full_y} < {2'd0, incoming_side} ? 11'd0
                 : {1'b0, incoming_full_y} - {2'd0, incoming_side};
  assign skip_enable = !relinking && pending_count < 3'd2;
  assign block_start = pass_word[2:0] == 3'd0;
  assign block_below = {block_read.high[13:10], 1'b0, block_read.high[9:0]} < link_low;
  assign block_above = {block_read.low[13:10], 1'b0, block_read.low[9:0]} > link_high;
  assign block_skip = state == S_PASS && skip_enable && block_start && (block_below || block_above);
  assign block_own = pass_word[6:3] == incoming_index[7:4];
  assign block_size = block_own ? {1'b0, incoming_index[3:0]} : 5'd16;

  // block reads and writes
  assign block_first = incoming_index[3:0] == 4'd0;
  assign stored_rank = incoming_rank - (block_first ? 8'd0 : block_read.offset);

  always_comb begin
    block_read_address = pass_word[6:3];
    if (state == S_PASS_END)
      block_read_address = incoming_index[7:4];
    else if (state == S_SWEEP || state == S_SWEEP_DRAIN)
      block_read_address = word_p2[6:3];

    block_write = 1'b0;
    block_write_address = block_read_address;
    block_write_data = block_read;
    if (block_skip && block_above) begin
      block_write = 1'b1;
      block_write_data.offset = block_read.offset + 8'd1;
    end
    if (state == S_PASS_END && !found_overflow) begin
      block_write = 1'b1;
      if (block_first) begin
        block_write_data = {{incoming.scale, incoming_full_y}, {incoming.scale, incoming_full_y}, 8'd0};
      end else begin
        if ({incoming.scale, incoming_full_y} < block_read.low)
          block_write_data.low = {incoming.scale, incoming_full_y};
        if ({incoming.scale, incoming_full_y} > block_read.high)
          block_write_data.high = {incoming.scale, incoming_full_y};
      end
    end
  end

  // sweep lane and its rank
  assign sweep_lane = valid_p3[1];
  assign sweep_rank = rank_p3[sweep_lane];

  // bank writes, one word a cycle except for the ranks of a pass
  always_comb begin
    bank_write = '0;
    write_address = {REGION_KEY, word_p3};
    write_lanes = LANES_ALL;
    write_data = '0;
    for (int bank = 0; bank < 2; bank++)
      rank_lane_data[bank] = 9'(rank_p3[bank]);

    case (state)
      S_ARRIVE_X: begin
        bank_write[incoming_index[0]] = 1'b1;
        write_address = {REGION_WINDOW, incoming_index[7:1]};
        write_data = window_word_t'({15'd0, incoming.y, incoming.x});
      end
      S_ARRIVE_Y: begin
        bank_write[incoming_index[0]] = 1'b1;
        write_address = {REGION_ORDER, incoming_index[7:1]};
        write_lanes = LANES_SCORE;
        write_data = order_word_t'({9'd0, incoming.score, 1'b0, 8'd0});
      end
      S_ARRIVE_ROUND: begin
        bank_write[incoming_index[0]] = 1'b1;
        write_address = {REGION_GROUP, incoming_index[7:1]};
        write_lanes = LANES_INDEX;
      end
      S_PASS_END: begin
        bank_write[incoming_index[0]] = !found_overflow;
        write_address = {REGION_KEY, incoming_index[7:1]};
        write_data = key_word_t'({1'b0, stored_rank, 2'd0, incoming_key});
        for (int bank = 0; bank < 2; bank++)
          rank_lane_data[bank] = write_data[35:27];
      end
      default: ;
    endcase

    // group entry, a cycle after its merge
    if (group_write) begin
      bank_write[group_label[0]] = 1'b1;
      write_address = {REGION_GROUP, group_label[7:1]};
      write_data = group_entry;
      for (int bank = 0; bank < 2; bank++)
        rank_lane_data[bank] = write_data[35:27];
    end

    // P3: write back ranks of a pass, or the order table in the sweep
    if (passing && !sweeping && !relinking) begin
      bank_write = valid_p3;
      write_lanes = LANES_RANK;
    end
    if ((state == S_SWEEP || state == S_SWEEP_DRAIN) && |valid_p3) begin
      bank_write[sweep_rank[0]] = 1'b1;
      write_address = {REGION_ORDER, sweep_rank[7:1]};
      write_lanes = LANES_INDEX;
      write_data = 36'({word_p3, sweep_lane});
    end
  end

  // pipeline P1 to P5, two lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p1 <= '0;
      valid_p2 <= '0;
      valid_p3 <= '0;
      valid_p4 <= '0;
      valid_p5 <= '0;
    end else begin
      valid_p1 <= issue_valid;
      valid_p2 <= valid_p1;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      valid_p5 <= valid_p4;
    end
  end

  always_ff @(posedge clk) begin
    word_p1 <= issue_word;
    word_p2 <= word_p1;
    word_p3 <= word_p2;

    // P1: register both ranks, outside the lane loop for Icarus
    rank_p2 <= {bank_read_data[1][34:27], bank_read_data[0][34:27]};

    for (int lane = 0; lane < 2; lane++) begin
      logic [11:0] right_min;
      logic [10:0] bottom_min;
      logic [12:0] width;
      logic [11:0] height;

      // P1: register key and label
      key_p2[lane] <= 25'(bank_read_data[lane]);
      label_p2[lane] <= label_read[lane];

      // P2: rename, rank and square edges
      label_p3[lane] <= label_p2[lane];
      for (int slot = 1; slot < FOUND_LABELS; slot++)
        if (3'(slot) < pending_count && pending_label[slot] == label_p2[lane])
          label_p3[lane] <= pending_label[0];
      rank_p3[lane] <= rank_p2[lane] + (sweeping ? block_read.offset : {7'd0, greater_p2[lane]});
      right_p3[lane] <= {1'b0, key_p2[lane].full_x} + {3'd0, side(key_p2[lane].scale)};
      bottom_p3[lane] <= {1'b0, key_p2[lane].full_y} + {2'd0, side(key_p2[lane].scale)};
      left_p3[lane] <= x_greater[lane] ? key_p2[lane].full_x : incoming_full_x;
      top_p3[lane] <= y_greater[lane] ? key_p2[lane].full_y : incoming_full_y;
      area_p3[lane] <= {1'b0, quarter_area(incoming.scale)} + {1'b0, quarter_area(key_p2[lane].scale)};

      // P3: overlap sides, kept only when neither is negative
      right_min = incoming_right < right_p3[lane] ? incoming_right : right_p3[lane];
      bottom_min = incoming_bottom < bottom_p3[lane] ? incoming_bottom : bottom_p3[lane];
      width = {1'b0, right_min} - {2'b0, left_p3[lane]};
      height = {1'b0, bottom_min} - {2'b0, top_p3[lane]};
      width_p4[lane] <= width[8:0];
      height_p4[lane] <= height[8:0];
      overlap_p4[lane] <= width[12:9] == 0 && height[11:9] == 0;
      area_p4[lane] <= area_p3[lane];
      label_p4[lane] <= label_p3[lane];

      // P4: overlap area
      product_p5[lane] <= width_p4[lane] * height_p4[lane];
      overlap_p5[lane] <= overlap_p4[lane];
      area_p5[lane] <= area_p4[lane];
      label_p5[lane] <= label_p4[lane];
    end
  end

  // P2: keys above the new one move down a rank, the others move it down
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      x_greater[lane] = key_p2[lane].full_x > incoming_full_x;
      y_greater[lane] = key_p2[lane].full_y > incoming_full_y;
      key_greater[lane] = key_p2[lane].scale > incoming.scale
                          || (key_p2[lane].scale == incoming.scale
                              && (y_greater[lane] || (key_p2[lane].full_y == incoming_full_y && x_greater[lane])));
      greater_p2[lane] = !sweeping && !relinking && key_greater[lane];
      lower_count[lane] = valid_p2[lane] && !sweeping && !relinking && !key_greater[lane];
    end
  end

  // P3: write back renamed labels, or the new label after its pass
  always_comb begin
    label_write = valid_p3;
    label_write_address = word_p3;
    label_write_data = label_p3;
    if (state == S_PASS_END) begin
      label_write[incoming_index[0]] = 1'b1;
      label_write_address = incoming_index[7:1];
      label_write_data[incoming_index[0]] = incoming_linked ? incoming_label : incoming_index;
    end
  end

  always_comb begin
    label_read_address = word_p1;
    case (state)
      S_GROUP_FETCH, S_RECORD_FETCH: label_read_address = member_index[7:1];
      default: ;
    endcase
  end

  // P5: link test, overlap against a quarter of both areas
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      link_p5[lane] = valid_p5[lane] && !sweeping && overlap_p5[lane] && product_p5[lane] >= {1'b0, area_p5[lane]};
  end

  // P5: list the distinct linked labels, the first one being the new label
  always_comb begin
    found_hit = '0;
    for (int slot = 0; slot < FOUND_LABELS; slot++)
      for (int lane = 0; lane < 2; lane++)
        if (3'(slot) < found_count && found_label[slot] == label_p5[lane])
          found_hit[lane] = 1'b1;
    found_add[0] = passing && link_p5[0] && !found_hit[0];
    found_add[1] = passing && link_p5[1] && !found_hit[1] && !(found_add[0] && label_p5[1] == label_p5[0]);
    found_slot = found_count + {2'd0, found_add[0]};
  end

  assign incoming_linked = found_count != 0;
  assign incoming_label = found_label[0];

  // fold one member into its group entry
  always_comb begin
    merged_entry = stored_entry;
    if (!stored_entry.used) begin
      merged_entry = {9'd1, member_score, 1'b1, member_index};
    end else begin
      merged_entry.members = stored_entry.members + 9'd1;
      if (member_score > stored_entry.score) begin
        merged_entry.best = member_index;
        merged_entry.score = member_score;
      end
    end
  end

  // Register the merged entry before writing it, because the merge is too slow to feed the block RAM directly.
  always_ff @(posedge clk) begin
    if (rst)
      group_write <= 1'b0;
    else
      group_write <= state == S_GROUP_MERGE && !frame_start && !frame_abort;
    group_label <= member_label;
    group_entry <= merged_entry;
  end

  // record words, bytes in address order from the low end
  assign record_write = state == S_RECORD_WRITE && buffer_ready;
  assign record_write_address = {records_written[7:0], word_index};
  assign record_side = side(record_key.scale);

  always_comb begin
    case (word_index)
      2'd0: record_write_word = {6'd0, record_key.full_y, 5'd0, record_key.full_x};
      2'd1: record_write_word = {5'd0, record_window[10:0], 7'd0, record_side};
      2'd2: record_write_word = {stored_entry.members[7:0], 4'd0, record_key.scale, 6'd0, record_window[20:11]};
      default: record_write_word = {{6{stored_entry.score[17]}}, stored_entry.score, 7'd0, stored_entry.members[8]};
    endcase
  end

  // finish data, registered from the bank read a cycle earlier
  always_ff @(posedge clk) begin
    case (state)
      S_GROUP_INDEX, S_RECORD_INDEX: member_index <= read_word[7:0];
      S_GROUP_FETCH, S_RECORD_FETCH: member_label <= label_read[member_index[0]];
      S_GROUP_LABEL: member_score <= read_word[26:9];
      S_GROUP_ENTRY, S_RECORD_ENTRY: stored_entry <= read_word;
      S_RECORD_CHECK: record_key <= read_word[24:0];
      S_RECORD_WRITE: record_window <= read_word[20:0];
      default: ;
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      collecting <= 1'b0;
      finish_request <= 1'b0;
      stored <= '0;
      limit_reached <= 1'b0;
      capacity_exceeded <= 1'b0;
      group_count <= '0;
      group_done <= 1'b0;
      raw_detections <= '0;
      priority_mask <= '1;
      valid_seen <= '0;
      offer <= '0;
      offer_any <= 1'b0;
      incoming <= '0;
      incoming_index <= '0;
      incoming_full_x <= '0;
      incoming_full_y <= '0;
      incoming_rank <= '0;
      skipped_below <= '0;
      found_label <= '0;
      found_count <= '0;
      found_overflow <= 1'b0;
      pending_label <= '0;
      pending_count <= '0;
      relinking <= 1'b0;
      sweeping <= 1'b0;
      pass_word <= '0;
      pass_last_word <= '0;
      drain_count <= '0;
      order_index <= '0;
      word_index <= '0;
      records_written <= '0;
      crc_load <= 1'b0;
    end else begin
      group_done <= 1'b0;
      crc_load <= 1'b0;

      if (group_finish)
        finish_request <= 1'b1;

      case (state)
        S_IDLE: begin
          if (finish_request) begin
            collecting <= 1'b0;
            crc_load <= 1'b1;
            records_written <= '0;
            group_count <= '0;
            capacity_exceeded <= 1'b0;
            if (stored == 0 || limit_reached) begin
              state <= S_FINISH;
            end else begin
              sweeping <= 1'b1;
              order_index <= '0;
              state <= S_SWEEP;
            end
          end
        end

        // store the window and score, and compute the full-resolution position
        S_ARRIVE_X: state <= S_ARRIVE_Y;
        S_ARRIVE_Y: state <= S_ARRIVE_ROUND;
        S_ARRIVE_ROUND: begin
          incoming_full_y <= 10'(full_position(product, product_value, incoming.scale));
          state <= S_ARRIVE_STORE;
        end
        S_ARRIVE_STORE: begin
          incoming_full_x <= full_position(product, product_value, incoming.scale);
          sweeping <= 1'b0;
          incoming_rank <= '0;
          found_count <= '0;
          found_overflow <= 1'b0;
          relinking <= 1'b0;
          pass_word <= '0;
          pass_last_word <= 7'(({1'b0, incoming_index} - 9'd1) >> 1);
          state <= state_t'(incoming_index == 0 ? S_PASS_END : S_PASS);
        end

        // compare against every stored detection, two per cycle
        S_PASS: begin
          if (block_skip ? pass_word[6:3] == pass_last_word[6:3] : pass_word == pass_last_word) begin
            drain_count <= 3'(PIPE_DEPTH - 1);
            state <= S_PASS_DRAIN;
          end else if (block_skip) begin
            pass_word <= {pass_word[6:3] + 4'd1, 3'd0};
          end else begin
            pass_word <= pass_word + 7'd1;
          end
        end
        S_PASS_DRAIN: begin
          if (drain_count == 0)
            state <= S_PASS_END;
          else
            drain_count <= drain_count - 3'd1;
        end
        // Run the pass again when it found more labels than the list holds. The
        // rerun renames the listed ones to the first and counts no ranks.
        S_PASS_END: begin
          pending_label <= found_label;
          pending_count <= found_count;
          if (found_overflow) begin
            found_count <= 3'd1;
            found_overflow <= 1'b0;
            relinking <= 1'b1;
            pass_word <= '0;
            state <= S_PASS;
          end else begin
            stored <= stored + 9'd1;
            state <= S_IDLE;
          end
        end

        // rename every label and write the order table, rank to index
        S_SWEEP: begin
          if (order_last) begin
            drain_count <= 3'(SWEEP_DEPTH - 1);
            state <= S_SWEEP_DRAIN;
          end else begin
            order_index <= order_next;
          end
        end
        S_SWEEP_DRAIN: begin
          order_index <= '0;
          if (drain_count == 0)
            state <= S_GROUP_ORDER;
          else
            drain_count <= drain_count - 3'd1;
        end

        // add each detection to its group, in record order
        S_GROUP_ORDER: state <= S_GROUP_INDEX;
        S_GROUP_INDEX: state <= S_GROUP_FETCH;
        S_GROUP_FETCH: state <= S_GROUP_LABEL;
        S_GROUP_LABEL: state <= S_GROUP_ENTRY;
        S_GROUP_ENTRY: state <= S_GROUP_MERGE;
        S_GROUP_MERGE: begin
          if (!stored_entry.used)
            group_count <= group_count + 9'd1;
          if (order_last) begin
            order_index <= '0;
            state <= S_RECORD_ORDER;
            if (group_count + {8'd0, !stored_entry.used} > capacity) begin
              capacity_exceeded <= 1'b1;
              state <= S_FINISH;
            end
          end else begin
            order_index <= order_next;
            state <= S_GROUP_INDEX;
          end
        end

        // emit best members in record order
        S_RECORD_ORDER: state <= S_RECORD_INDEX;
        S_RECORD_INDEX: state <= S_RECORD_FETCH;
        S_RECORD_FETCH: state <= S_RECORD_LABEL;
        S_RECORD_LABEL: state <= S_RECORD_ENTRY;
        S_RECORD_ENTRY: state <= S_RECORD_CHECK;
        S_RECORD_CHECK: begin
          word_index <= '0;
          if (stored_entry.best == member_index) begin
            state <= S_RECORD_WRITE;
          end else if (order_last) begin
            state <= S_FINISH;
          end else begin
            order_index <= order_next;
            state <= S_RECORD_INDEX;
          end
        end
        S_RECORD_WRITE: begin
          if (buffer_ready) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              records_written <= records_written + 9'd1;
              if (order_last) begin
                state <= S_FINISH;
              end else begin
                order_index <= order_next;
                state <= S_RECORD_INDEX;
              end
            end
          end
        end

        S_FINISH: begin
          finish_request <= 1'b0;
          group_done <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // Add a skipped block's count to the rank a cycle later, to keep the block compare off the adder.
      skipped_below <= block_skip && block_below ? block_size : 5'd0;

      // offer the next detection, and move the round robin past the input offered
      valid_seen <= blocked ? '0 : detection_valid & ~offer;
      offer <= accept_next ? choice : '0;
      offer_any <= accept_next && choice != '0;
      if (offer_any)
        for (int source = 0; source < SOURCES; source++)
          priority_mask[source] <= (offer >> source) == '0;

      // take a detection, in the last cycle of a pass too
      if (take) begin
        if (collecting) begin
          if (raw_detections != 16'hFFFF)
            raw_detections <= raw_detections + 16'd1;
          if (arrival_count == 9'(MAX_DETECTIONS)) begin
            limit_reached <= 1'b1;
          end else if (!limit_reached) begin
            incoming <= offered;
            incoming_index <= arrival_count[7:0];
            state <= S_ARRIVE_X;
          end
        end
      end

      // count ranks and collect links found in the pass
      if (passing) begin
        incoming_rank <= incoming_rank + {6'd0, {1'b0, lower_count[0]} + {1'b0, lower_count[1]}}
                         + {3'd0, skipped_below};
        for (int slot = 0; slot < FOUND_LABELS; slot++) begin
          if (found_add[0] && found_count == 3'(slot))
            found_label[slot] <= label_p5[0];
          if (found_add[1] && found_slot == 3'(slot))
            found_label[slot] <= label_p5[1];
        end
        if ((found_add[0] && found_count == 3'(FOUND_LABELS)) || (found_add[1] && found_slot == 3'(FOUND_LABELS)))
          found_overflow <= 1'b1;
        found_count <= found_slot + {2'd0, found_add[1]} > 3'(FOUND_LABELS) ? 3'(FOUND_LABELS)
                       : found_slot + {2'd0, found_add[1]};
      end

      // start and abort
      if (frame_start) begin
        state <= S_IDLE;
        collecting <= 1'b1;
        finish_request <= 1'b0;
        stored <= '0;
        pending_count <= '0;
        limit_reached <= 1'b0;
        capacity_exceeded <= 1'b0;
        raw_detections <= '0;
      end else if (frame_abort) begin
        state <= S_IDLE;
        collecting <= 1'b0;
        finish_request <= 1'b0;
      end
    end
  end

  // pragma translate_off
  // Check every take against the offered input's valid, and the predicted
  // acceptance against the state it predicts
  logic accept_predicted;

  always_ff @(posedge clk) begin
    if (take && (offer & detection_valid) == '0)
      $error("grouping: input %b offered and taken without a detection", offer);
    if (offer_any != (offer != '0))
      $error("grouping: offer flag %0d for offer %b", offer_any, offer);
    accept_predicted <= rst || state_accepts;
    if (!rst && accept_predicted != ((state == S_IDLE || (state == S_PASS_END && !found_overflow)) && !finish_request))
      $error("grouping: predicted acceptance %0d in state %0d", accept_predicted, state);
  end
  // pragma translate_on

endmodule
