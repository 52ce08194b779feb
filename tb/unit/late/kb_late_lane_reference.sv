// Previous late lane, kept as the reference for the rewritten lane
module kb_late_lane_reference
  import kb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,

  // frame control
  input  logic frame_start,
  input  logic frame_abort,
  // The lane takes only the stage count from the frame configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic idle,
  output logic band_loaded,

  // segment windows from the scheduler
  input  logic entry_valid,
  output logic entry_ready,
  input  window_t entry_window,
  input  logic entry_last,

  // crossbar reader port
  output logic tile_request_valid,
  input  logic tile_request_ready,
  output tile_request_t tile_request,
  input  logic tile_response_valid,
  input  tile_data_t tile_response,

  // shared tables
  output logic table_request_valid,
  output logic [4:0] table_request_ram,
  output logic [10:0] table_request_address,
  input  logic table_response_won,
  input  logic [8:0] table_response,
  input  logic [1:0] table_turn,

  // model writes
  input  logic model_write_valid,
  // Parameter writes carry no pair index
  /* verilator lint_off UNUSEDSIGNAL */
  input  model_write_t model_write,
  /* verilator lint_on UNUSEDSIGNAL */

  // accepted windows
  output logic detection_valid,
  input  logic detection_ready,
  output window_t detection,

  output logic evaluation_committed
);

  localparam int SLOTS = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int OUTPUT_DEPTH = 32;
  localparam int BAND_TILE_COLUMNS = 12;
  localparam int ROW_BANKS = 6;
  localparam int COLUMN_BANKS = 8;
  // Cycles from choosing a slot to its commit, and to its table request
  localparam int PIPELINE = 6 + LATE_TABLE_LATENCY;
  localparam int REQUEST_DELAY = 6;
  localparam int GROUP = (LANE < LATE_PORT_A_LANES) ? LATE_PORT_A_LANES : LATE_LANES - LATE_PORT_A_LANES;
  localparam int POSITION = (LANE < LATE_PORT_A_LANES) ? LANE : LANE - LATE_PORT_A_LANES;
  localparam int DRAIN_CYCLES = PIPELINE + TILE_LATENCY + 4;

  typedef struct packed {
    logic valid;
    logic [3:0] slot;
    logic epoch;
    logic [6:0] offset;
    logic [7:0] stage;
    score_t threshold;
  } evaluation_t;

  typedef struct packed {
    logic [6:0] offset;
    logic [3:0] last_column;
    score_t score;
  } queued_window_t;

  // Frame settings
  logic [8:0] stage_count;
  logic early_only;

  always_ff @(posedge clk) begin
    if (rst)
      stage_count <= 9'd0;
    else if (frame_start)
      stage_count <= frame_config.stage_count;
  end

  assign early_only = stage_count <= 9'(EARLY_STAGES);

  // Drain after an abort
  logic [4:0] drain_count;
  logic [2:0] outstanding;
  logic draining;

  // Segment state
  logic active;
  logic receiving;
  scale_t segment_scale;
  row_t segment_y;
  logic [7:0] segment_band;
  logic [2:0] tile_rows;
  logic [3:0] needed_columns;
  logic [3:0] request_column;
  logic [2:0] request_row;
  logic [3:0] loaded_columns;
  logic [2:0] response_row;

  // Tiles still in flight after an abort must land before a new segment starts
  assign draining = drain_count != 0 || (!active && outstanding != 0);

  logic [1:0] row_offset;
  assign row_offset = segment_y[1:0];

  // Window queue
  queued_window_t queue_memory [QUEUE_DEPTH];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  queued_window_t queue_front;

  assign queue_front = queue_memory[queue_head];

  // Slots
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_epoch;
  logic [SLOTS-1:0] slot_replay;
  logic [SLOTS-1:0] slot_more;
  logic [SLOTS-1:0] slot_at_last;
  logic [6:0] slot_offset [SLOTS];
  logic [8:0] slot_next [SLOTS];
  score_t slot_score [SLOTS];

  // Results. The threshold of the committing evaluation is used a cycle
  // earlier, through the margin.
  /* verilator lint_off UNUSEDSIGNAL */
  evaluation_t committing;
  /* verilator lint_on UNUSEDSIGNAL */
  logic current;
  logic lost;
  logic committed;
  logic rejected;
  logic accepted;
  score_t new_score;

  // Accepted-window queue
  window_t output_memory [OUTPUT_DEPTH];
  logic [4:0] output_head;
  logic [4:0] output_tail;
  logic [5:0] output_count;

  // Accept segment windows. A window of a frame with T of 8 or less is dropped
  // as it is taken and starts no segment.
  logic entry_fire;
  logic entry_take;
  logic [7:0] entry_band;
  logic [10:0] entry_offset;
  logic [3:0] entry_columns;

  assign entry_ready = !rst && !draining && (active ? receiving : 1'b1)
                       && queue_count < 6'(QUEUE_DEPTH);
  assign entry_fire = entry_valid && entry_ready;
  assign entry_take = entry_fire && !early_only;
  assign entry_band = active ? segment_band : entry_window.x[10:3];
  assign entry_offset = entry_window.x - {entry_band, 3'b000};
  assign entry_columns = 4'((entry_offset + 11'd23) >> 3) + 4'd1;

  // Request band tiles
  logic tile_fire;

  assign tile_request_valid = active && !draining && request_column < needed_columns;
  assign tile_request.scale = segment_scale;
  assign tile_request.tile_row = segment_y[9:2] + 8'(request_row);
  assign tile_request.tile_column = segment_band + 8'(request_column);
  assign tile_fire = tile_request_valid && tile_request_ready;

  // Fill a free slot
  logic front_loaded;
  logic any_free;
  logic [3:0] free_slot;
  logic fill;

  assign front_loaded = queue_count != 0 && queue_front.last_column < loaded_columns;

  always_comb begin
    any_free = 1'b0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        any_free = 1'b1;
        free_slot = 4'(slot);
      end
    end
  end

  assign fill = active && front_loaded && any_free;

  // Choose the next slot to issue, one cycle ahead of the issue
  logic turn_ok;
  logic issue_enable;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] selected_mask;
  logic choose;
  logic choose_replay;
  logic [3:0] chosen_slot;
  logic selected;
  logic [3:0] selected_slot;
  logic changed;
  logic [3:0] changed_slot;
  logic issue;
  logic [3:0] issue_slot;
  logic [3:0] last_issued;

  // Issue a replay only when its request will reach the tables on this lane's turn
  localparam logic [1:0] REPLAY_TURN = 2'((POSITION + GROUP * REQUEST_DELAY - REQUEST_DELAY) % GROUP);
  localparam logic [1:0] REPLAY_TURN_BEFORE = 2'((int'(REPLAY_TURN) + GROUP - 1) % GROUP);

  always_ff @(posedge clk) begin
    turn_ok <= !rst && table_turn == REPLAY_TURN_BEFORE;
  end
  assign issue_enable = !draining && output_count < 6'(OUTPUT_DEPTH - PIPELINE - 1);

  // Keep lost slots in the order of their losses. A slot enters once, because it
  // has nothing current in flight until its replay issues.
  logic [3:0] replay_order [SLOTS];
  logic [4:0] replay_head;
  logic [4:0] replay_tail;
  logic replay_waiting;
  logic [3:0] replay_next;

  assign replay_waiting = replay_head != replay_tail;
  assign replay_next = replay_order[replay_head[3:0]];

  always_ff @(posedge clk) begin
    if (lost)
      replay_order[replay_tail[3:0]] <= committing.slot;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      replay_head <= '0;
      replay_tail <= '0;
    end else begin
      if (lost)
        replay_tail <= replay_tail + 5'd1;
      if (choose && choose_replay)
        replay_head <= replay_head + 5'd1;
    end
  end

  // The slot chosen last cycle issues now, so it can go again only if it has stages left
  // after this one and no replay pending
  always_comb begin
    selected_mask = '0;
    selected_mask[selected_slot] = selected;
    for (int slot = 0; slot < SLOTS; slot++)
      eligible[slot] = slot_valid[slot] && slot_more[slot] && !slot_replay[slot]
                       && !(selected_mask[slot] && slot_at_last[slot]);
  end

  // Take the oldest replay on the lane's turn first, otherwise round robin from the last slot
  always_comb begin
    logic [SLOTS-1:0] above;
    logic [SLOTS-1:0] candidates;
    for (int slot = 0; slot < SLOTS; slot++)
      above[slot] = eligible[slot] && 4'(slot) > last_issued;
    candidates = (above != '0) ? above : eligible;
    choose_replay = replay_waiting && turn_ok;
    choose = 1'b0;
    chosen_slot = '0;
    if (choose_replay) begin
      choose = issue_enable;
      chosen_slot = replay_next;
    end else begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (candidates[slot]) begin
          choose = issue_enable;
          chosen_slot = 4'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      selected <= 1'b0;
      last_issued <= '0;
    end else begin
      selected <= choose;
      selected_slot <= chosen_slot;
      if (choose && !choose_replay)
        last_issued <= chosen_slot;
    end
  end

  // Skip the issue when the slot finished, was refilled or started a replay last cycle
  assign issue = selected && !(changed && changed_slot == selected_slot);
  assign issue_slot = selected_slot;

  // P1: issued evaluation
  evaluation_t p1;

  always_ff @(posedge clk) begin
    p1.valid <= issue && !rst;
    p1.slot <= issue_slot;
    p1.epoch <= slot_epoch[issue_slot];
    p1.offset <= slot_offset[issue_slot];
    p1.stage <= slot_next[issue_slot][7:0];
    p1.threshold <= '0;
  end

  // Add each column bank's rounding term to the offset now, so that only one add
  // follows the parameter RAM output in the next cycle
  logic [6:0] p1_column_base [COLUMN_BANKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < COLUMN_BANKS; bank++)
      p1_column_base[bank] <= slot_offset[issue_slot] + 7'(COLUMN_BANKS - 1 - bank);
  end

  // Stage parameters, read in the issue cycle
  logic [29:0] parameter_memory [256];
  stage_param_t parameter_word;

  always_ff @(posedge clk) begin
    if (model_write_valid && model_write.kind == MODEL_PARAM
        && model_write.stage >= 8'(EARLY_STAGES))
      parameter_memory[model_write.stage] <= model_write.data[29:0];
    parameter_word <= parameter_memory[slot_next[issue_slot][7:0]];
  end

  // P1: split stage - 8 into table RAM and slot, using 32 = 31 + 1
  logic [7:0] stage_index;
  logic [5:0] index_sum;
  logic [4:0] p1_ram;
  logic [2:0] p1_table_slot;

  assign stage_index = p1.stage - 8'd8;
  assign index_sum = 6'(stage_index[7:5]) + 6'(stage_index[4:0]);
  assign p1_ram = (index_sum >= 6'd31) ? 5'(index_sum - 6'd31) : 5'(index_sum);
  assign p1_table_slot = stage_index[7:5] + ((index_sum >= 6'd31) ? 3'd1 : 3'd0);

  // P1: block position and bank addresses
  logic [2:0] column_rotation;
  logic [4:0] block_row;
  logic [2:0] block_row_bank;
  logic [3:0] column_word [COLUMN_BANKS];
  logic [1:0] row_word [ROW_BANKS];

  assign column_rotation = p1.offset[2:0] + parameter_word.x[2:0];
  assign block_row = 5'(row_offset) + parameter_word.y;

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
      word = 4'(7'(p1_column_base[bank] + 7'(parameter_word.x)) >> 3);
      // Columns past the band are read by narrow cells but never used
      column_word[bank] = (word > 4'(BAND_TILE_COLUMNS - 1)) ? 4'(BAND_TILE_COLUMNS - 1) : word;
    end
  end

  evaluation_t p2;
  logic p2_w2;
  logic p2_h2;
  logic [2:0] p2_column_rotation;
  logic [2:0] p2_row_rotation;
  logic [4:0] p2_ram;
  logic [2:0] p2_table_slot;
  logic [3:0] p2_column_word [COLUMN_BANKS];
  logic [1:0] p2_row_word [ROW_BANKS];

  always_ff @(posedge clk) begin
    p2 <= p1;
    p2.valid <= p1.valid && !rst;
    p2.threshold <= parameter_word.threshold;
    p2_w2 <= parameter_word.w2;
    p2_h2 <= parameter_word.h2;
    p2_column_rotation <= column_rotation;
    p2_row_rotation <= block_row_bank;
    p2_ram <= p1_ram;
    p2_table_slot <= p1_table_slot;
    p2_column_word <= column_word;
    p2_row_word <= row_word;
  end

  // Band cache
  logic [ROW_BANKS-1:0] write_enable;
  logic [1:0] write_word [ROW_BANKS];
  logic [7:0] write_row [ROW_BANKS][COLUMN_BANKS];

  // Place the tile's rows from a table over tile row and row offset, which keeps the
  // mod-6 arithmetic off the write-enable path. A bank takes tile rows of its own
  // parity only, so one bit picks the row.
  logic [ROW_BANKS-1:0] row_present;
  logic [ROW_BANKS-1:0] row_upper;

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      row_present[bank] = 1'b0;
      row_upper[bank] = 1'b0;
      write_word[bank] = '0;
    end
    for (int tile = 0; tile < 7; tile++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          if (response_row == 3'(tile) && row_offset == 2'(offset)
              && 4 * tile + row >= offset && 4 * tile + row <= offset + 23) begin
            row_present[(4 * tile + row) % ROW_BANKS] = 1'b1;
            row_upper[(4 * tile + row) % ROW_BANKS] = row >= 2;
            write_word[(4 * tile + row) % ROW_BANKS] = 2'(((4 * tile + row) / ROW_BANKS) % 4);
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      write_enable[bank] = tile_response_valid && active && row_present[bank];
      for (int column = 0; column < COLUMN_BANKS; column++)
        write_row[bank][column] = row_upper[bank]
                                  ? tile_response[8 * (8 * (bank % 2 + 2) + column) +: 8]
                                  : tile_response[8 * (8 * (bank % 2) + column) +: 8];
    end
  end

  logic [7:0] pattern;

  kb_late_band_reference band (
    .clk,
    .rst,
    .write_enable,
    .write_column(loaded_columns),
    .write_word,
    .write_row,
    .column_word(p2_column_word),
    .row_word(p2_row_word),
    .column_rotation(p2_column_rotation),
    .row_rotation(p2_row_rotation),
    .w2(p2_w2),
    .h2(p2_h2),
    .pattern
  );

  // P3 and P4: block read, cell sums and pattern in the band
  evaluation_t p3;
  evaluation_t p4;
  logic [4:0] p3_ram;
  logic [4:0] p4_ram;
  logic [2:0] p3_table_slot;
  logic [2:0] p4_table_slot;

  always_ff @(posedge clk) begin
    p3 <= p2;
    p3.valid <= p2.valid && !rst;
    p4 <= p3;
    p4.valid <= p3.valid && !rst;
    p3_ram <= p2_ram;
    p4_ram <= p3_ram;
    p3_table_slot <= p2_table_slot;
    p4_table_slot <= p3_table_slot;
  end

  // Drop evaluations of a window that was already rejected or is replaying
  logic p4_alive;

  assign p4_alive = p4.valid && slot_valid[p4.slot] && slot_epoch[p4.slot] == p4.epoch;

  // P5: request at the tables, then wait for the response
  evaluation_t p5;
  evaluation_t waiting [LATE_TABLE_LATENCY];

  always_ff @(posedge clk) begin
    p5 <= p4;
    p5.valid <= p4_alive && !rst;
    waiting[0] <= p5;
    waiting[0].valid <= p5.valid && !rst;
    for (int stage = 1; stage < LATE_TABLE_LATENCY; stage++) begin
      waiting[stage] <= waiting[stage - 1];
      waiting[stage].valid <= waiting[stage - 1].valid && !rst;
    end
  end

  assign table_request_valid = p5.valid;

  always_ff @(posedge clk) begin
    table_request_ram <= p4_ram;
    table_request_address <= {p4_table_slot, pattern};
  end

  // Read the slot's score and the threshold margin a cycle before the response,
  // taking the score of a commit of the same slot in that cycle
  logic [3:0] arriving_slot;
  score_t arriving_threshold;
  score_t base_score;
  logic signed [18:0] margin;

  assign committing = waiting[LATE_TABLE_LATENCY - 1];
  assign arriving_slot = waiting[LATE_TABLE_LATENCY - 2].slot;
  assign arriving_threshold = waiting[LATE_TABLE_LATENCY - 2].threshold;

  always_ff @(posedge clk) begin
    score_t base;
    base = (committed && committing.slot == arriving_slot) ? new_score : slot_score[arriving_slot];
    base_score <= base;
    margin <= 19'(arriving_threshold) - 19'(base);
  end

  // Commit in stage order. A score never leaves 18 bits (256 responses of 9 bits),
  // so comparing the response with the margin is exact.
  assign current = committing.valid && slot_valid[committing.slot]
                   && slot_epoch[committing.slot] == committing.epoch;
  assign lost = current && !table_response_won;
  assign committed = current && table_response_won;
  assign new_score = base_score + score_t'(signed'(table_response));
  assign rejected = committed && 19'(signed'(table_response)) < margin;
  assign accepted = committed && !rejected && 9'(committing.stage) == stage_count - 9'd1;

  always_ff @(posedge clk) begin
    changed <= (lost || rejected || accepted) && !rst;
    changed_slot <= committing.slot;
  end

  // Update segment, queue and slots
  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      active <= 1'b0;
      receiving <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      slot_valid <= '0;
      slot_epoch <= '0;
      slot_replay <= '0;
      drain_count <= rst ? 5'd0 : 5'(DRAIN_CYCLES);
    end else begin
      if (drain_count != 0)
        drain_count <= drain_count - 5'd1;

      // start or extend the segment
      if (entry_take) begin
        if (!active) begin
          active <= 1'b1;
          segment_scale <= entry_window.scale;
          segment_y <= entry_window.y;
          segment_band <= entry_window.x[10:3];
          tile_rows <= (entry_window.y[1:0] == 2'd0) ? 3'd6 : 3'd7;
          needed_columns <= entry_columns;
          request_column <= '0;
          request_row <= '0;
          loaded_columns <= '0;
          response_row <= '0;
        end else if (entry_columns > needed_columns) begin
          needed_columns <= entry_columns;
        end
        receiving <= !entry_last;
        queue_tail <= queue_tail + 5'd1;
      end

      // tile requests and responses
      if (tile_fire) begin
        if (request_row == tile_rows - 3'd1) begin
          request_row <= '0;
          request_column <= request_column + 4'd1;
        end else begin
          request_row <= request_row + 3'd1;
        end
      end
      if (tile_response_valid && active) begin
        if (response_row == tile_rows - 3'd1) begin
          response_row <= '0;
          loaded_columns <= loaded_columns + 4'd1;
        end else begin
          response_row <= response_row + 3'd1;
        end
      end

      // queue to slots
      if (fill)
        queue_head <= queue_head + 5'd1;
      queue_count <= queue_count + 6'(entry_take) - 6'(fill);
      if (fill) begin
        slot_valid[free_slot] <= 1'b1;
        slot_replay[free_slot] <= 1'b0;
        slot_next[free_slot] <= 9'(EARLY_STAGES);
        slot_more[free_slot] <= 1'b1;
        slot_at_last[free_slot] <= stage_count == 9'(EARLY_STAGES + 1);
      end

      // issue
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue && issue_slot == 4'(slot)) begin
          slot_next[slot] <= slot_next[slot] + 9'd1;
          slot_more[slot] <= !slot_at_last[slot];
          slot_at_last[slot] <= slot_next[slot] + 9'd2 == stage_count;
          slot_replay[slot] <= 1'b0;
        end
      end

      // results
      if (lost) begin
        slot_next[committing.slot] <= 9'(committing.stage);
        slot_more[committing.slot] <= 1'b1;
        slot_at_last[committing.slot] <= 9'(committing.stage) + 9'd1 == stage_count;
        slot_epoch[committing.slot] <= !slot_epoch[committing.slot];
        slot_replay[committing.slot] <= 1'b1;
      end
      if (committed) begin
        if (rejected || accepted) begin
          slot_valid[committing.slot] <= 1'b0;
          slot_epoch[committing.slot] <= !slot_epoch[committing.slot];
        end
      end

      // segment done
      if (active && !receiving && !entry_take && queue_count == 0
          && slot_valid == '0 && !fill)
        active <= 1'b0;
    end
  end

  // Keep scores in registers, because a fill and a commit write different slots in the
  // same cycle, and a fill that waited for a free RAM write port starved while commits ran
  always_ff @(posedge clk) begin
    if (fill)
      slot_offset[free_slot] <= queue_front.offset;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill && free_slot == 4'(slot))
        slot_score[slot] <= queue_front.score;
      else if (committed && committing.slot == 4'(slot))
        slot_score[slot] <= new_score;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take)
      queue_memory[queue_tail] <= '{offset: entry_offset[6:0],
                                    last_column: entry_columns - 4'd1,
                                    score: entry_window.score};
  end

  // Count outstanding tile requests
  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + 3'(tile_fire) - 3'(tile_response_valid);
  end

  // Accepted windows out
  assign detection_valid = output_count != 0;
  assign detection = output_memory[output_head];

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      output_head <= '0;
      output_tail <= '0;
      output_count <= '0;
    end else begin
      if (accepted)
        output_tail <= output_tail + 5'd1;
      if (detection_valid && detection_ready)
        output_head <= output_head + 5'd1;
      output_count <= output_count + 6'(accepted) - 6'(detection_valid && detection_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted)
      output_memory[output_tail] <= '{scale: segment_scale,
                                      x: {segment_band, 3'b000} + 11'(committing.offset),
                                      y: segment_y,
                                      score: new_score};
  end

  always_ff @(posedge clk) begin
    evaluation_committed <= committed && !rst && !frame_abort;
  end

  assign idle = !active && !draining && output_count == 0;
  assign band_loaded = !active || (!receiving && loaded_columns >= needed_columns);

endmodule
