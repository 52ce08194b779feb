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
  output logic [11:0]               record_write_address,
  output logic [7:0]                record_write_byte
);

  localparam int MAX_DETECTIONS = 256;
  localparam int PIPE_DEPTH = 5;

  // bank regions, word address within a bank
  localparam logic [1:0] REGION_GEOMETRY = 2'd0;
  localparam logic [1:0] REGION_RECORD = 2'd1;
  localparam logic [1:0] REGION_ORDER = 2'd2;
  localparam logic [1:0] REGION_GROUP = 2'd3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_ARRIVE_X,
    S_ARRIVE_Y,
    S_ARRIVE_ROUND,
    S_ARRIVE_STORE,
    S_PASS,
    S_PASS_DRAIN,
    S_PASS_END,
    S_INVERT,
    S_INVERT_FLUSH,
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
    S_RECORD_GEOMETRY,
    S_RECORD_FIELDS,
    S_RECORD_WRITE,
    S_FINISH
  } state_t;

  // geometry word: scale, full-resolution X and Y, window column
  typedef struct packed {
    scale_t scale;
    logic [10:0] full_x;
    logic [9:0] full_y;
    column_t x;
  } geometry_t;

  // group table word
  typedef struct packed {
    logic used;
    logic [7:0] best;
    logic [8:0] members;
    score_t score;
  } group_entry_t;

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

  // square area, one constant per scale
  function automatic logic [17:0] side_squared(input scale_t scale);
    case (scale)
      4'd0: side_squared = 18'd576;
      4'd1: side_squared = 18'd1156;
      4'd2: side_squared = 18'd2304;
      4'd3: side_squared = 18'd4624;
      4'd4: side_squared = 18'd9216;
      4'd5: side_squared = 18'd18496;
      4'd6: side_squared = 18'd36864;
      4'd7: side_squared = 18'd73984;
      default: side_squared = 18'd147456;
    endcase
  endfunction

  // full-resolution position from value * 92682, round(value * S_k / 65536)
  function automatic logic [10:0] full_position(input logic [27:0] product, input logic [10:0] value,
                                                input scale_t scale);
    logic [31:0] scaled;

    // S_7 is 741455, one less than 8 * 92682
    if (scale[0]) begin
      scaled = ({4'd0, product} << scale[3:1]) - (scale == 4'd7 ? {21'd0, value} : 32'd0);
      full_position = 11'((scaled + 32'd32768) >> 16);
    end else begin
      full_position = value << scale[3:1];
    end
  endfunction

  // block RAM banks, one per index parity
  logic [1:0][8:0] bank_read_address;
  logic [1:0][35:0] bank_read_data;
  logic [1:0] bank_write;
  logic [1:0][8:0] bank_write_address;
  logic [1:0][35:0] bank_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [35:0] memory [512];

    always_ff @(posedge clk) begin
      if (bank_write[bank])
        memory[bank_write_address[bank]] <= bank_write_data[bank];
      bank_read_data[bank] <= memory[bank_read_address[bank]];
    end
  end

  // labels and ranks in distributed RAM, one per index parity
  logic [1:0][6:0] small_read_address;
  logic [1:0][7:0] label_read;
  logic [1:0][7:0] rank_read;
  logic [1:0] small_write;
  logic [1:0][6:0] small_write_address;
  logic [1:0][7:0] label_write_data;
  logic [1:0][7:0] rank_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_small
    logic [7:0] labels [128];
    logic [7:0] ranks [128];

    always_ff @(posedge clk) begin
      if (small_write[bank]) begin
        labels[small_write_address[bank]] <= label_write_data[bank];
        ranks[small_write_address[bank]] <= rank_write_data[bank];
      end
    end
    assign label_read[bank] = labels[small_read_address[bank]];
    assign rank_read[bank] = ranks[small_read_address[bank]];
  end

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
  logic [27:0]  product;
  logic [10:0]  incoming_full_x;
  logic [9:0]   incoming_full_y;
  logic [7:0]   incoming_rank;
  logic [7:0]   incoming_label;
  logic         incoming_linked;

  // label merging
  logic [MAX_DETECTIONS-1:0] pending_mask;
  logic [7:0]                pending_label;
  logic [MAX_DETECTIONS-1:0] found_mask;
  logic                      rename_only;

  // pass issue
  logic [6:0]   pass_word;
  logic [6:0]   pass_last_word;
  logic [8:0]   pass_limit;
  logic [2:0]   drain_count;

  // pipeline
  logic [1:0]   valid_p1, valid_p2, valid_p3, valid_p4, valid_p5;
  logic [6:0]   word_p1, word_p2, word_p3;
  geometry_t [1:0] geometry_p2;
  logic [1:0][7:0] label_p2, label_p3, label_p4, label_p5;
  logic [1:0][7:0] rank_p2, rank_p3;
  logic [1:0][11:0] right_p3;
  logic [1:0][10:0] bottom_p3;
  logic [1:0][10:0] left_p3;
  logic [1:0][9:0] top_p3;
  logic [1:0][8:0] width_p4, height_p4;
  logic [1:0][18:0] area_sum_p3, area_sum_p4, area_sum_p5;
  logic [1:0][17:0] overlap_p5;
  logic         invert_write;
  logic [7:0]   invert_rank;
  logic [7:0]   invert_index;
  logic [11:0]  incoming_right;
  logic [10:0]  incoming_bottom;

  // finish passes
  logic [8:0]   order_index;
  logic [7:0]   member_index;
  logic [7:0]   member_label;
  score_t       member_score;
  logic [8:0]   member_count;
  geometry_t    record_geometry;
  logic [127:0] record_bytes;
  logic [3:0]   byte_index;
  logic [7:0]   record_index;
  logic [8:0]   records_written;

  group_entry_t stored_entry;
  group_entry_t merged_entry;
  logic [1:0]   lower_count;
  logic [1:0]   link_p5;
  logic [1:0]   issue_valid;
  logic [24:0]  incoming_key;

  // CRC over the record bytes
  logic         crc_load;
  kb_crc32 u_crc (
    .clk        (clk),
    .rst        (rst),
    .load       (crc_load),
    .load_value (32'hFFFFFFFF),
    .update     (record_write),
    .data       (record_write_byte),
    .state      (record_crc)
  );

  // pick one input round robin
  logic [SOURCES-1:0]         priority_mask;
  logic [SOURCES-1:0]         priority_valid;
  logic [$clog2(SOURCES)-1:0] grant;
  logic                       grant_valid;
  logic                       accept_enable;

  always_comb begin
    priority_valid = detection_valid & priority_mask;
    grant = '0;
    grant_valid = |detection_valid;
    for (int source = SOURCES - 1; source >= 0; source--)
      if (detection_valid[source])
        grant = ($clog2(SOURCES))'(source);
    for (int source = SOURCES - 1; source >= 0; source--)
      if (priority_valid[source])
        grant = ($clog2(SOURCES))'(source);
  end

  assign accept_enable = !rst && state == S_IDLE && !finish_request && !frame_start && !frame_abort;

  always_comb begin
    detection_ready = '0;
    if (accept_enable && grant_valid)
      detection_ready[grant] = 1'b1;
  end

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

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_address[bank] = {REGION_GEOMETRY, pass_word};
      bank_write[bank] = 1'b0;
      bank_write_address[bank] = '0;
      bank_write_data[bank] = '0;
      small_read_address[bank] = word_p1;
    end

    case (state)
      S_ARRIVE_X: begin
        bank_write[incoming_index[0]] = 1'b1;
        bank_write_address[incoming_index[0]] = {REGION_RECORD, incoming_index[7:1]};
        bank_write_data[incoming_index[0]] = {8'd0, incoming.y, incoming.score};
      end
      S_ARRIVE_STORE: begin
        bank_write[incoming_index[0]] = 1'b1;
        bank_write_address[incoming_index[0]] = {REGION_GEOMETRY, incoming_index[7:1]};
        bank_write_data[incoming_index[0]] = {incoming.scale, incoming_full_x, incoming_full_y, incoming.x};
      end
      S_PASS_END: begin
        if (!rename_only) begin
          bank_write[incoming_index[0]] = 1'b1;
          bank_write_address[incoming_index[0]] = {REGION_GROUP, incoming_index[7:1]};
        end
      end
      S_INVERT: begin
        small_read_address[order_index[0]] = order_index[7:1];
      end
      S_GROUP_ORDER, S_RECORD_ORDER: begin
        bank_read_address[order_index[0]] = {REGION_ORDER, order_index[7:1]};
      end
      S_GROUP_FETCH: begin
        bank_read_address[member_index[0]] = {REGION_RECORD, member_index[7:1]};
        small_read_address[member_index[0]] = member_index[7:1];
      end
      S_RECORD_FETCH: begin
        small_read_address[member_index[0]] = member_index[7:1];
      end
      S_GROUP_LABEL, S_RECORD_LABEL: begin
        bank_read_address[member_label[0]] = {REGION_GROUP, member_label[7:1]};
      end
      S_GROUP_MERGE: begin
        bank_write[member_label[0]] = 1'b1;
        bank_write_address[member_label[0]] = {REGION_GROUP, member_label[7:1]};
        bank_write_data[member_label[0]] = merged_entry;
      end
      S_RECORD_CHECK: begin
        bank_read_address[member_index[0]] = {REGION_GEOMETRY, member_index[7:1]};
      end
      S_RECORD_GEOMETRY: begin
        bank_read_address[member_index[0]] = {REGION_RECORD, member_index[7:1]};
      end
      default: ;
    endcase

    // order table write, one cycle behind its rank read
    if (invert_write) begin
      bank_write[invert_rank[0]] = 1'b1;
      bank_write_address[invert_rank[0]] = {REGION_ORDER, invert_rank[7:1]};
      bank_write_data[invert_rank[0]] = {28'd0, invert_index};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      invert_write <= 1'b0;
    else
      invert_write <= state == S_INVERT && !frame_start && !frame_abort;
    invert_rank <= rank_read[order_index[0]];
    invert_index <= order_index[7:0];
  end

  // pipeline P1 to P5, two lanes
  assign issue_valid[0] = state == S_PASS;
  assign issue_valid[1] = state == S_PASS && {1'b0, pass_word, 1'b1} < pass_limit;

  assign incoming_key = {incoming.scale, incoming_full_y, incoming_full_x};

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
    word_p1 <= pass_word;
    word_p2 <= word_p1;
    word_p3 <= word_p2;

    for (int lane = 0; lane < 2; lane++) begin
      logic [24:0] stored_key;
      logic [11:0] right_min;
      logic [10:0] bottom_min;
      logic signed [12:0] width_signed;
      logic signed [11:0] height_signed;

      // P1: register bank word, label and rank
      geometry_p2[lane] <= bank_read_data[lane];
      label_p2[lane] <= label_read[lane];
      rank_p2[lane] <= rank_read[lane];

      // P2: rename, rank and square edges
      label_p3[lane] <= pending_mask[label_p2[lane]] ? pending_label : label_p2[lane];
      stored_key = {geometry_p2[lane].scale, geometry_p2[lane].full_y, geometry_p2[lane].full_x};
      rank_p3[lane] <= (!rename_only && stored_key > incoming_key) ? rank_p2[lane] + 8'd1 : rank_p2[lane];

      right_p3[lane] <= {1'b0, geometry_p2[lane].full_x} + {3'd0, side(geometry_p2[lane].scale)};
      bottom_p3[lane] <= {1'b0, geometry_p2[lane].full_y} + {2'd0, side(geometry_p2[lane].scale)};
      left_p3[lane] <= incoming_full_x > geometry_p2[lane].full_x ? incoming_full_x : geometry_p2[lane].full_x;
      top_p3[lane] <= incoming_full_y > geometry_p2[lane].full_y ? incoming_full_y : geometry_p2[lane].full_y;
      area_sum_p3[lane] <= {1'b0, side_squared(incoming.scale)} + {1'b0, side_squared(geometry_p2[lane].scale)};

      // P3: overlap sides
      right_min = incoming_right < right_p3[lane] ? incoming_right : right_p3[lane];
      bottom_min = incoming_bottom < bottom_p3[lane] ? incoming_bottom : bottom_p3[lane];
      width_signed = $signed({1'b0, right_min}) - $signed({2'b0, left_p3[lane]});
      height_signed = $signed({1'b0, bottom_min}) - $signed({2'b0, top_p3[lane]});
      width_p4[lane] <= width_signed > 0 ? width_signed[8:0] : 9'd0;
      height_p4[lane] <= height_signed > 0 ? height_signed[8:0] : 9'd0;
      area_sum_p4[lane] <= area_sum_p3[lane];
      label_p4[lane] <= label_p3[lane];

      // P4: overlap area
      overlap_p5[lane] <= width_p4[lane] * height_p4[lane];
      area_sum_p5[lane] <= area_sum_p4[lane];
      label_p5[lane] <= label_p4[lane];
    end
  end

  // P3: write back renamed labels and ranks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      small_write[bank] = valid_p3[bank];
      small_write_address[bank] = word_p3;
      label_write_data[bank] = label_p3[bank];
      rank_write_data[bank] = rank_p3[bank];
    end
    if (state == S_PASS_END && !rename_only) begin
      small_write[incoming_index[0]] = 1'b1;
      small_write_address[incoming_index[0]] = incoming_index[7:1];
      label_write_data[incoming_index[0]] = incoming_linked ? incoming_label : incoming_index;
      rank_write_data[incoming_index[0]] = incoming_rank;
    end
  end

  // P5: link test
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      link_p5[lane] = valid_p5[lane] && !rename_only
                      && {overlap_p5[lane], 2'b00} >= {1'b0, area_sum_p5[lane]};
  end

  // fold one member into its group entry
  always_comb begin
    merged_entry = stored_entry;
    if (!stored_entry.used) begin
      merged_entry = '{used: 1'b1, best: member_index, members: 9'd1, score: member_score};
    end else begin
      merged_entry.members = stored_entry.members + 9'd1;
      if (member_score > stored_entry.score) begin
        merged_entry.best = member_index;
        merged_entry.score = member_score;
      end
    end
  end

  // record byte stream
  assign record_write = state == S_RECORD_WRITE && buffer_ready;
  assign record_write_address = {record_index, byte_index};
  assign record_write_byte = record_bytes[7:0];

  // lower keys met in this pass
  always_comb begin
    lower_count = '0;
    for (int lane = 0; lane < 2; lane++)
      if (valid_p2[lane] && !rename_only
          && !({geometry_p2[lane].scale, geometry_p2[lane].full_y, geometry_p2[lane].full_x} > incoming_key))
        lower_count = lower_count + 2'd1;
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
      incoming <= '0;
      incoming_index <= '0;
      product <= '0;
      incoming_full_x <= '0;
      incoming_full_y <= '0;
      incoming_right <= '0;
      incoming_bottom <= '0;
      incoming_rank <= '0;
      incoming_label <= '0;
      incoming_linked <= 1'b0;
      pending_mask <= '0;
      pending_label <= '0;
      found_mask <= '0;
      rename_only <= 1'b0;
      pass_word <= '0;
      pass_last_word <= '0;
      pass_limit <= '0;
      drain_count <= '0;
      order_index <= '0;
      member_index <= '0;
      member_label <= '0;
      member_score <= '0;
      member_count <= '0;
      stored_entry <= '0;
      record_bytes <= '0;
      byte_index <= '0;
      record_index <= '0;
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
            record_index <= '0;
            group_count <= '0;
            capacity_exceeded <= 1'b0;
            if (stored == 0 || limit_reached) begin
              state <= S_FINISH;
            end else begin
              rename_only <= 1'b1;
              pass_word <= '0;
              pass_limit <= stored;
              pass_last_word <= 7'((stored - 9'd1) >> 1);
              state <= S_PASS;
            end
          end else if (accept_enable && grant_valid) begin
            for (int source = 0; source < SOURCES; source++)
              priority_mask[source] <= source > int'(grant);
            if (collecting) begin
              if (raw_detections != 16'hFFFF)
                raw_detections <= raw_detections + 16'd1;
              if (stored == 9'(MAX_DETECTIONS)) begin
                limit_reached <= 1'b1;
              end else if (!limit_reached) begin
                incoming <= detection[grant];
                incoming_index <= stored[7:0];
                state <= S_ARRIVE_X;
              end
            end
          end
        end

        // store the record word and compute the full-resolution position
        S_ARRIVE_X: begin
          product <= 28'(incoming.x * 17'd92682);
          state <= S_ARRIVE_Y;
        end
        S_ARRIVE_Y: begin
          incoming_full_x <= full_position(product, incoming.x, incoming.scale);
          product <= 28'({1'b0, incoming.y} * 17'd92682);
          state <= S_ARRIVE_ROUND;
        end
        S_ARRIVE_ROUND: begin
          incoming_full_y <= full_position(product, {1'b0, incoming.y}, incoming.scale)[9:0];
          state <= S_ARRIVE_STORE;
        end
        S_ARRIVE_STORE: begin
          incoming_right <= {1'b0, incoming_full_x} + {3'd0, side(incoming.scale)};
          incoming_bottom <= {1'b0, incoming_full_y} + {2'd0, side(incoming.scale)};
          rename_only <= 1'b0;
          incoming_rank <= '0;
          incoming_linked <= 1'b0;
          found_mask <= '0;
          pass_word <= '0;
          pass_limit <= {1'b0, incoming_index};
          pass_last_word <= 7'(({1'b0, incoming_index} - 9'd1) >> 1);
          state <= incoming_index == 0 ? S_PASS_END : S_PASS;
        end

        // compare against every stored detection, two per cycle
        S_PASS: begin
          if (pass_word == pass_last_word) begin
            drain_count <= 3'(PIPE_DEPTH);
            state <= S_PASS_DRAIN;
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
        S_PASS_END: begin
          if (rename_only) begin
            pending_mask <= '0;
            order_index <= '0;
            state <= S_INVERT;
          end else begin
            pending_mask <= found_mask;
            pending_label <= incoming_linked ? incoming_label : incoming_index;
            stored <= stored + 9'd1;
            state <= S_IDLE;
          end
        end

        // write the order table, rank to index
        S_INVERT: begin
          if (order_index == stored - 9'd1) begin
            state <= S_INVERT_FLUSH;
          end else begin
            order_index <= order_index + 9'd1;
          end
        end

        S_INVERT_FLUSH: begin
          order_index <= '0;
          state <= S_GROUP_ORDER;
        end

        // add each detection to its group, in record order
        S_GROUP_ORDER: state <= S_GROUP_INDEX;
        S_GROUP_INDEX: begin
          member_index <= bank_read_data[order_index[0]][7:0];
          state <= S_GROUP_FETCH;
        end
        S_GROUP_FETCH: begin
          member_label <= label_read[member_index[0]];
          state <= S_GROUP_LABEL;
        end
        S_GROUP_LABEL: begin
          member_score <= bank_read_data[member_index[0]][17:0];
          state <= S_GROUP_ENTRY;
        end

        // Register the entry first, because the block RAM output is too slow to feed the merge.
        S_GROUP_ENTRY: begin
          stored_entry <= bank_read_data[member_label[0]];
          state <= S_GROUP_MERGE;
        end
        S_GROUP_MERGE: begin
          if (!stored_entry.used)
            group_count <= group_count + 9'd1;
          if (order_index == stored - 9'd1) begin
            order_index <= '0;
            state <= S_RECORD_ORDER;
            if (group_count + {8'd0, !stored_entry.used} > capacity) begin
              capacity_exceeded <= 1'b1;
              state <= S_FINISH;
            end
          end else begin
            order_index <= order_index + 9'd1;
            state <= S_GROUP_ORDER;
          end
        end

        // emit best members in record order
        S_RECORD_ORDER: state <= S_RECORD_INDEX;
        S_RECORD_INDEX: begin
          member_index <= bank_read_data[order_index[0]][7:0];
          state <= S_RECORD_FETCH;
        end
        S_RECORD_FETCH: begin
          member_label <= label_read[member_index[0]];
          state <= S_RECORD_LABEL;
        end
        S_RECORD_LABEL: state <= S_RECORD_ENTRY;
        S_RECORD_ENTRY: begin
          stored_entry <= bank_read_data[member_label[0]];
          state <= S_RECORD_CHECK;
        end
        S_RECORD_CHECK: begin
          member_count <= stored_entry.members;
          if (stored_entry.best == member_index) begin
            state <= S_RECORD_GEOMETRY;
          end else if (order_index == stored - 9'd1) begin
            state <= S_FINISH;
          end else begin
            order_index <= order_index + 9'd1;
            state <= S_RECORD_ORDER;
          end
        end
        S_RECORD_GEOMETRY: begin
          record_geometry <= bank_read_data[member_index[0]];
          state <= S_RECORD_FIELDS;
        end
        S_RECORD_FIELDS: begin
          record_bytes <= {{6{bank_read_data[member_index[0]][17]}}, bank_read_data[member_index[0]][17:0],
                           7'd0, member_count,
                           4'd0, record_geometry.scale,
                           6'd0, bank_read_data[member_index[0]][27:18],
                           5'd0, record_geometry.x,
                           7'd0, side(record_geometry.scale),
                           6'd0, record_geometry.full_y,
                           5'd0, record_geometry.full_x};
          byte_index <= '0;
          state <= S_RECORD_WRITE;
        end
        S_RECORD_WRITE: begin
          if (buffer_ready) begin
            record_bytes <= record_bytes >> 8;
            byte_index <= byte_index + 4'd1;
            if (byte_index == 4'd15) begin
              records_written <= records_written + 9'd1;
              record_index <= record_index + 8'd1;
              if (order_index == stored - 9'd1) begin
                state <= S_FINISH;
              end else begin
                order_index <= order_index + 9'd1;
                state <= S_RECORD_ORDER;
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

      // collect links found in the pass
      if (state == S_PASS || state == S_PASS_DRAIN) begin
        incoming_rank <= incoming_rank + {6'd0, lower_count};
        for (int lane = 0; lane < 2; lane++) begin
          if (link_p5[lane])
            found_mask[label_p5[lane]] <= 1'b1;
        end
        if (!incoming_linked) begin
          if (link_p5[0]) begin
            incoming_linked <= 1'b1;
            incoming_label <= label_p5[0];
          end else if (link_p5[1]) begin
            incoming_linked <= 1'b1;
            incoming_label <= label_p5[1];
          end
        end
      end

      // start and abort
      if (frame_start) begin
        state <= S_IDLE;
        collecting <= 1'b1;
        finish_request <= 1'b0;
        stored <= '0;
        limit_reached <= 1'b0;
        capacity_exceeded <= 1'b0;
        raw_detections <= '0;
        pending_mask <= '0;
      end else if (frame_abort) begin
        state <= S_IDLE;
        collecting <= 1'b0;
        finish_request <= 1'b0;
      end
    end
  end

endmodule
