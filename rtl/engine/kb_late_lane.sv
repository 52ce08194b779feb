// Late-stage evaluation lane
module kb_late_lane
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
  input  row_t entry_band_top,
  input  logic [3:0] entry_band_rows,
  output logic entry_error,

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
  localparam int QUEUE_DEPTH = LATE_SEGMENT_WINDOWS;
  localparam int OUTPUT_DEPTH = 32;
  // Cycles from choosing a slot to its commit, and to its table request
  localparam int PIPELINE = 6 + LATE_TABLE_LATENCY;
  localparam int REQUEST_DELAY = 6;
  localparam int GROUP = (LANE < 4) ? 4 : LATE_LANES - 4;
  localparam int POSITION = (LANE < 4) ? LANE : LANE - 4;
  localparam int DRAIN_CYCLES = PIPELINE + TILE_LATENCY + 4;

  typedef struct packed {
    logic valid;
    logic [3:0] slot;
    logic epoch;
    logic [6:0] offset;
    logic [3:0] row;
    logic [7:0] stage;
    score_t threshold;
  } evaluation_t;

  typedef struct packed {
    logic [3:0] last_column;
    logic [2:0] column;
    logic [3:0] row;
    score_t score;
  } queued_window_t;

  // Frame settings, with the stage numbers that the slot flags compare against
  logic [8:0] stage_count;
  logic [8:0] last_stage;
  logic [8:0] second_last_stage;
  logic single_stage;
  logic early_only;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_only <= 1'b1;
      stage_count <= 9'd0;
      last_stage <= 9'h1ff;
      second_last_stage <= 9'h1fe;
      single_stage <= 1'b0;
    end else if (frame_start) begin
      early_only <= frame_config.stage_count <= 9'(EARLY_STAGES);
      stage_count <= frame_config.stage_count;
      last_stage <= frame_config.stage_count - 9'd1;
      second_last_stage <= frame_config.stage_count - 9'd2;
      single_stage <= frame_config.stage_count == 9'(EARLY_STAGES + 1);
    end
  end

  // Drain after an abort
  logic [4:0] drain_count;
  logic [2:0] outstanding;
  logic draining;

  // Segment state
  logic active;
  logic receiving;
  scale_t segment_scale;
  row_t segment_top;
  logic [10:0] segment_bottom;
  logic segment_rows_valid;
  logic [7:0] segment_band;
  logic [8:0] segment_reach;
  logic [2:0] last_tile_row;
  logic [3:0] needed_columns;
  logic [3:0] request_column;
  logic [2:0] request_row;
  logic [3:0] loaded_columns;
  logic [2:0] response_row;

  // Tiles still in flight after an abort must land before a new segment starts
  assign draining = drain_count != 0 || (!active && outstanding != 0);

  // Window queue. The block RAM is read a cycle ahead into a front and a next
  // register, so the fill decides on a register and not on the RAM output.
  (* no_rw_check *) queued_window_t queue_memory [QUEUE_DEPTH];
  logic [6:0] queue_tail;
  logic [6:0] queue_read;
  logic [7:0] queue_count;
  logic fetch;
  logic fetched;
  queued_window_t fetched_window;
  queued_window_t queue_front;
  queued_window_t queue_next;
  logic front_valid;
  logic next_valid;
  logic [6:0] front_offset;

  // A window's offset follows from its last tile column and its column in the tile,
  // which leaves the offset's word out of the queue and its add out of the fill test
  assign front_offset = {queue_front.last_column - 4'd2 - 4'(queue_front.column != 3'd0),
                         queue_front.column};

  // Slots
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_epoch;
  logic [SLOTS-1:0] slot_replay;
  logic [SLOTS-1:0] slot_more;
  logic [SLOTS-1:0] slot_at_last;
  logic [6:0] slot_offset [SLOTS];
  logic [3:0] slot_row [SLOTS];
  logic [3:0] slot_first [SLOTS];
  logic [7:0] slot_next [SLOTS];
  logic [SLOTS-1:0] slot_fresh;
  score_t slot_start [SLOTS];
  score_t slot_score [SLOTS];
  logic [SLOTS-1:0] slot_scored;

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

  // Accept segment windows. The first window sets the band start, top and rows,
  // and the later ones are checked against them.
  logic entry_fire;
  logic entry_take;
  logic [3:0] entry_word;
  logic [3:0] entry_columns;
  logic [1:0] top_word;
  logic [3:0] entry_row;
  column_t last_x;
  logic [3:0] last_first;

  assign entry_ready = !rst && !draining && (active ? receiving : 1'b1)
                       && !queue_count[7];
  assign entry_fire = entry_valid && entry_ready;
  assign entry_take = entry_fire && !early_only;
  assign entry_word = active ? entry_window.x[6:3] - segment_band[3:0] : 4'd0;
  assign entry_columns = entry_word + 4'd3 + 4'(entry_window.x[2:0] != 3'd0);
  assign top_word = active ? segment_top[3:2] : entry_band_top[3:2];
  assign entry_row = {entry_window.y[3:2] - top_word, entry_window.y[1:0]};

  // Check the first window's row against its own band. Bands of 6 to 8 tile rows
  // allow row offsets up to 4 (R - 6).
  logic first_rows_valid;
  logic [3:0] first_row_limit;
  logic [7:0] first_tile_rows;
  logic first_fits;

  assign first_rows_valid = entry_band_top[1:0] == 2'd0
                            && entry_band_rows >= 4'(WINDOW / TILE_ROWS)
                            && entry_band_rows <= 4'(LATE_BAND_TILE_ROWS);
  assign first_row_limit = {entry_band_rows[1:0] - 2'd2, 2'b00};
  assign first_tile_rows = entry_window.y[9:2] - entry_band_top[9:2];
  assign first_fits = first_rows_valid && first_tile_rows[7:2] == '0
                      && {first_tile_rows[1:0], entry_window.y[1:0]} <= first_row_limit;

  // Check a later window against registers only, to keep the subtracts off the
  // accept path. last_x starts at the band start, so one compare also keeps the
  // columns in ascending order. The bottom row and the reach are one bit wider
  // than a row and a column, so that they never wrap.
  logic later_fits;
  logic entry_fits;
  logic accept;

  assign later_fits = segment_rows_valid
                      && entry_window.y >= segment_top && 11'(entry_window.y) <= segment_bottom
                      && entry_window.x >= last_x && 12'(entry_window.x) <= {segment_reach, 3'd0};
  assign entry_fits = active ? later_fits : first_fits;
  // Windows of a frame that the scanners finish themselves are taken and
  // dropped at once, so that no band loads for them
  assign accept = entry_take && entry_fits;

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      entry_error <= 1'b0;
    else if (entry_take && !entry_fits)
      entry_error <= 1'b1;
  end

  // Track the ring. Tile column k overwrites column k - 4, so it is requested only
  // below ring_end = f + 4, with f the first tile column of the oldest unfinished
  // window. ring_first trails f. It steps up only when no window in the slots, at
  // the queue front or last taken starts on it, and never in the cycle after a
  // step, because that test is registered. It also holds while the front register
  // waits for the RAM, because the oldest queued window is then out of sight.
  logic [3:0] ring_first;
  logic [3:0] ring_end;
  logic ring_busy;
  logic ring_settled;
  logic ring_room;

  always_ff @(posedge clk) begin
    logic busy;
    busy = last_first == ring_first
           || (queue_count != 0 && (!front_valid || front_offset[6:3] == ring_first));
    for (int slot = 0; slot < SLOTS; slot++)
      busy = busy || (slot_valid[slot] && slot_first[slot] == ring_first);
    ring_busy <= busy;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort || (entry_take && !active)) begin
      ring_first <= '0;
      ring_end <= 4'd4;
      ring_settled <= 1'b0;
    end else if (ring_settled && !ring_busy) begin
      ring_first <= ring_first + 4'd1;
      ring_end <= ring_end + 4'd1;
      ring_settled <= 1'b0;
    end else begin
      ring_settled <= 1'b1;
    end
  end

  assign ring_room = request_column < ring_end;

  // Request band tiles
  logic tile_fire;

  assign tile_request_valid = active && !draining && request_column < needed_columns && ring_room;
  assign tile_request.scale = segment_scale;
  assign tile_request.tile_row = segment_top[9:2] + 8'(request_row);
  assign tile_request.tile_column = segment_band + 8'(request_column);
  assign tile_fire = tile_request_valid && tile_request_ready;

  // Fill a free slot
  logic front_loaded;
  logic any_free;
  logic [3:0] free_slot;
  logic fill;
  logic drop;

  assign front_loaded = front_valid && queue_front.last_column < loaded_columns;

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

  assign drop = active && front_loaded && stage_count <= 9'(EARLY_STAGES);
  assign fill = active && front_loaded && any_free && !drop;

  // Choose the next slot to issue, one cycle ahead of the issue
  logic turn_ok;
  logic issue_enable;
  logic [SLOTS-1:0] eligible;
  logic choose;
  logic choose_replay;
  logic [3:0] chosen_slot;
  logic selected;
  logic selected_replay;
  logic [3:0] selected_slot;
  logic [SLOTS-1:0] selected_mask;
  logic [7:0] selected_stage;
  logic changed;
  logic [3:0] changed_slot;
  logic issue;
  logic [3:0] issue_slot;
  logic [SLOTS-1:0] after_last;

  // Issue a replay only when its request will reach the tables on this lane's turn
  localparam logic [1:0] REPLAY_TURN = 2'((POSITION + GROUP * REQUEST_DELAY - REQUEST_DELAY) % GROUP);
  localparam logic [1:0] REPLAY_TURN_BEFORE = 2'((int'(REPLAY_TURN) + GROUP - 1) % GROUP);

  always_ff @(posedge clk) begin
    turn_ok <= !rst && table_turn == REPLAY_TURN_BEFORE;
  end
  assign issue_enable = !draining && output_count < 6'(OUTPUT_DEPTH - PIPELINE - 1);

  // Keep lost slots and their stages in the order of their losses. A slot enters
  // once, because it has nothing current in flight until its replay issues.
  logic [11:0] replay_order [SLOTS];
  logic [4:0] replay_head;
  logic [4:0] replay_tail;
  logic replay_waiting;
  logic [3:0] replay_next;
  logic [7:0] replay_stage;

  assign replay_waiting = replay_head != replay_tail;
  assign {replay_next, replay_stage} = replay_order[replay_head[3:0]];

  always_ff @(posedge clk) begin
    if (lost)
      replay_order[replay_tail[3:0]] <= {committing.slot, committing.stage};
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
    for (int slot = 0; slot < SLOTS; slot++)
      eligible[slot] = slot_valid[slot] && slot_more[slot] && !slot_replay[slot]
                       && !(selected_mask[slot] && slot_at_last[slot]);
  end

  // Take the oldest replay on the lane's turn first, otherwise round robin from the
  // last slot. The candidates above the last slot and all candidates are encoded side
  // by side, and the slots after the chosen one are those with a candidate below them.
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] after_chosen;
  logic [SLOTS-1:0] chosen_mask;

  always_comb begin
    logic [SLOTS-1:0] above;
    logic [3:0] first_above;
    logic [3:0] first_eligible;
    logic below;
    above = eligible & after_last;
    candidates = (above != '0) ? above : eligible;
    first_above = '0;
    first_eligible = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (above[slot])
        first_above = 4'(slot);
      if (eligible[slot])
        first_eligible = 4'(slot);
    end
    below = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      after_chosen[slot] = below;
      below = below || candidates[slot];
    end
    choose_replay = replay_waiting && turn_ok;
    choose = issue_enable && (choose_replay || eligible != '0);
    chosen_slot = choose_replay ? replay_next : (above != '0) ? first_above : first_eligible;
    for (int slot = 0; slot < SLOTS; slot++)
      chosen_mask[slot] = choose && (choose_replay ? replay_next == 4'(slot)
                                                   : candidates[slot] && !after_chosen[slot]);
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      selected <= 1'b0;
      selected_mask <= '0;
      after_last <= '1;
      after_last[0] <= 1'b0;
    end else begin
      selected <= choose;
      selected_mask <= chosen_mask;
      if (choose && !choose_replay)
        after_last <= after_chosen;
    end
    selected_slot <= chosen_slot;
    selected_replay <= choose_replay;
    selected_stage <= replay_stage;
  end

  // Skip the issue when the slot finished, was refilled or started a replay last cycle
  assign issue = selected && !(changed && changed_slot == selected_slot);
  assign issue_slot = selected_slot;

  // P1: issued evaluation. A replay issues the stage kept with it in the replay
  // queue, so a loss writes no slot's next stage.
  logic [7:0] issue_stage;
  evaluation_t p1;

  assign issue_stage = selected_replay ? selected_stage
                       : slot_fresh[issue_slot] ? 8'(EARLY_STAGES) : slot_next[issue_slot];

  always_ff @(posedge clk) begin
    p1.valid <= issue && !rst;
    p1.slot <= issue_slot;
    p1.epoch <= slot_epoch[issue_slot];
    p1.offset <= slot_offset[issue_slot];
    p1.row <= slot_row[issue_slot];
    p1.stage <= issue_stage;
    p1.threshold <= '0;
  end

  // Stage parameters, read in the issue cycle
  logic [29:0] parameter_memory [256];
  stage_param_t parameter_word;

  always_ff @(posedge clk) begin
    if (model_write_valid && model_write.kind == MODEL_PARAM
        && model_write.stage >= 8'(EARLY_STAGES))
      parameter_memory[model_write.stage] <= model_write.data[29:0];
    parameter_word <= parameter_memory[issue_stage];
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

  evaluation_t p2;
  logic [4:0] p2_ram;
  logic [2:0] p2_table_slot;

  always_ff @(posedge clk) begin
    p2 <= p1;
    p2.valid <= p1.valid && !rst;
    p2.threshold <= parameter_word.threshold;
    p2_ram <= p1_ram;
    p2_table_slot <= p1_table_slot;
  end

  // Band cache
  logic [7:0] pattern;

  kb_late_band band (
    .clk,
    .rst,
    .write_valid(tile_response_valid && active),
    .write_column(loaded_columns),
    .write_tile_row(response_row),
    .write_tile(tile_response),
    .read_offset(slot_offset[issue_slot]),
    .read_row(slot_row[issue_slot]),
    .read_x(parameter_word.x),
    .read_y(parameter_word.y),
    .read_w2(parameter_word.w2),
    .read_h2(parameter_word.h2),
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
  // taking the score of a commit of the same slot in that cycle. A window that has
  // no result yet takes its starting score, read a cycle earlier.
  logic [3:0] arriving_slot;
  score_t arriving_threshold;
  score_t start_score;
  score_t base_score;
  logic signed [18:0] margin;

  assign committing = waiting[LATE_TABLE_LATENCY - 1];
  assign arriving_slot = waiting[LATE_TABLE_LATENCY - 2].slot;
  assign arriving_threshold = waiting[LATE_TABLE_LATENCY - 2].threshold;

  always_ff @(posedge clk) begin
    score_t base;
    start_score <= slot_start[waiting[0].slot];
    base = (committed && committing.slot == arriving_slot) ? new_score
           : slot_scored[arriving_slot] ? slot_score[arriving_slot] : start_score;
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
  assign accepted = committed && !rejected && {1'b0, committing.stage} == last_stage;

  always_ff @(posedge clk) begin
    changed <= (lost || rejected || accepted) && !rst;
    changed_slot <= committing.slot;
  end

  // Update segment, queue and slots
  always_ff @(posedge clk) begin
    if (rst || frame_abort) begin
      active <= 1'b0;
      receiving <= 1'b0;
      queue_count <= '0;
      slot_valid <= '0;
      slot_epoch <= '0;
      slot_replay <= '0;
      drain_count <= rst ? 5'd0 : 5'(DRAIN_CYCLES);
    end else begin
      if (drain_count != 0)
        drain_count <= drain_count - 5'd1;

      // start or extend the segment. Accepted windows come in ascending column
      // order, so the last one sets the tile columns.
      if (entry_take) begin
        if (!active) begin
          active <= 1'b1;
          segment_scale <= entry_window.scale;
          segment_top <= entry_band_top;
          segment_bottom <= 11'(entry_band_top) + 11'(first_row_limit);
          segment_rows_valid <= first_rows_valid;
          segment_band <= entry_window.x[10:3];
          segment_reach <= 9'(entry_window.x[10:3]) + 9'(WINDOW * 3 / TILE_COLUMNS);
          last_tile_row <= entry_band_rows[2:0] - 3'd1;
          needed_columns <= '0;
          last_x <= {entry_window.x[10:3], 3'd0};
          last_first <= '0;
          request_column <= '0;
          request_row <= '0;
          loaded_columns <= '0;
          response_row <= '0;
        end
        if (accept) begin
          needed_columns <= entry_columns;
          last_x <= entry_window.x;
          last_first <= entry_word;
        end
        receiving <= !entry_last;
      end

      // tile requests and responses
      if (tile_fire) begin
        if (request_row == last_tile_row) begin
          request_row <= '0;
          request_column <= request_column + 4'd1;
        end else begin
          request_row <= request_row + 3'd1;
        end
      end
      if (tile_response_valid && active) begin
        if (response_row == last_tile_row) begin
          response_row <= '0;
          loaded_columns <= loaded_columns + 4'd1;
        end else begin
          response_row <= response_row + 3'd1;
        end
      end

      // queue to slots
      queue_count <= queue_count + 8'(accept) - 8'(fill || drop);
      if (fill) begin
        slot_valid[free_slot] <= 1'b1;
        slot_replay[free_slot] <= 1'b0;
        slot_more[free_slot] <= 1'b1;
        slot_at_last[free_slot] <= single_stage;
      end

      // issue
      if (issue) begin
        slot_more[issue_slot] <= !slot_at_last[issue_slot];
        slot_at_last[issue_slot] <= {1'b0, issue_stage} == second_last_stage;
        slot_replay[issue_slot] <= 1'b0;
      end

      // results
      if (lost) begin
        slot_more[committing.slot] <= 1'b1;
        slot_at_last[committing.slot] <= {1'b0, committing.stage} == last_stage;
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

  // Write the slot fields. Each of the slot memories has one writer, so that it
  // maps to distributed RAM. Starting scores and results are kept apart because
  // a fill and a commit write different slots in the same cycle, and a fill marks
  // the slot fresh instead of writing its next stage, which the issue writes.
  always_ff @(posedge clk) begin
    if (fill) begin
      slot_offset[free_slot] <= front_offset;
      slot_row[free_slot] <= queue_front.row;
      slot_start[free_slot] <= queue_front.score;
    end
    if (issue)
      slot_next[issue_slot] <= issue_stage + 8'd1;
    if (committed)
      slot_score[committing.slot] <= new_score;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill && free_slot == 4'(slot))
        slot_first[slot] <= front_offset[6:3];
      if (fill && free_slot == 4'(slot))
        slot_fresh[slot] <= 1'b1;
      else if (issue && issue_slot == 4'(slot))
        slot_fresh[slot] <= 1'b0;
      if (fill && free_slot == 4'(slot))
        slot_scored[slot] <= 1'b0;
      else if (committed && committing.slot == 4'(slot))
        slot_scored[slot] <= 1'b1;
    end
  end

  // Write the queue RAM, and read it at every clock at the read address
  always_ff @(posedge clk) begin
    if (accept)
      queue_memory[queue_tail] <= '{last_column: entry_columns - 4'd1,
                                    column: entry_window.x[2:0],
                                    row: entry_row,
                                    score: entry_window.score};
    fetched_window <= queue_memory[queue_read];
  end

  // Fetch a window from the RAM when the front and next registers will have room
  // for it after this cycle's fill or drop. A window that waits in the RAM for a
  // cycle leaves a read or a register busy, so the RAM never holds all 128 and
  // equal addresses mean empty.
  logic [1:0] held;

  assign held = 2'(front_valid) + 2'(next_valid) + 2'(fetched) - 2'(fill || drop);
  assign fetch = queue_tail != queue_read && held <= 2'd1;

  always_ff @(posedge clk) begin
    logic [1:0] remaining;
    remaining = 2'(front_valid) + 2'(next_valid) - 2'(fill || drop);
    if (rst || frame_abort) begin
      queue_tail <= '0;
      queue_read <= '0;
      fetched <= 1'b0;
      front_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (accept)
        queue_tail <= queue_tail + 7'd1;
      if (fetch)
        queue_read <= queue_read + 7'd1;
      fetched <= fetch;
      front_valid <= remaining != 2'd0 || fetched;
      next_valid <= remaining == 2'd2 || (remaining == 2'd1 && fetched);
    end
    if (fill || drop || !front_valid)
      queue_front <= next_valid ? queue_next : fetched_window;
    if (remaining == 2'd1)
      queue_next <= fetched_window;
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
                                      x: {segment_band + 8'(committing.offset[6:3]),
                                          committing.offset[2:0]},
                                      y: {segment_top[9:2] + 8'(committing.row[3:2]),
                                          committing.row[1:0]},
                                      score: new_score};
  end

  always_ff @(posedge clk) begin
    evaluation_committed <= committed && !rst && !frame_abort;
  end

  assign idle = !active && !draining && output_count == 0;
  assign band_loaded = !active || (!receiving && loaded_columns >= needed_columns);

endmodule
