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
  localparam int GROUP = (LANE < LATE_PORT_A_LANES) ? LATE_PORT_A_LANES : LATE_LANES - LATE_PORT_A_LANES;
  localparam int POSITION = (LANE < LATE_PORT_A_LANES) ? LANE : LANE - LATE_PORT_A_LANES;
  localparam int DRAIN_CYCLES = PIPELINE + TILE_LATENCY + 4;

  typedef struct packed {
    logic valid;
    logic [3:0] slot;
    logic [SLOTS-1:0] owner;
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

  // Compare small unsigned values in LUTs. A carry chain of one to three CCU2C
  // costs more than the few LUTs, because packing adds a cell at each end.
  function automatic logic less_than(logic [8:0] low, logic [8:0] high);
    logic result;
    result = 1'b0;
    for (int index = 0; index < 9; index++)
      result = (high[index] && !low[index]) || (high[index] == low[index] && result);
    return result;
  endfunction

  // Frame settings, with the stage numbers that the slot flags compare against
  logic [8:0] last_stage;
  logic [8:0] second_last_stage;
  logic single_stage;
  logic early_only;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_only <= 1'b1;
      last_stage <= 9'h1ff;
      second_last_stage <= 9'h1fe;
      single_stage <= 1'b0;
    end else if (frame_start) begin
      early_only <= less_than(frame_config.stage_count, 9'(EARLY_STAGES + 1));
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
  logic [7:0] segment_top_tile;
  logic [8:0] segment_bottom;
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
  // The lane issues from the ready flags, and the replay flags stay for the lane
  // testbench, which checks replays through them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0] slot_replay;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_at_last;
  logic [6:0] slot_offset [SLOTS];
  logic [3:0] slot_row [SLOTS];
  logic [SLOTS-1:0] slot_on_first;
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
  logic commit_last;
  score_t new_score;

  // Accepted-window queue. The low 36 bits of a window are kept in a DP16KD and
  // the rest in distributed RAM.
  localparam int OUTPUT_BLOCK_BITS = 36;

  (* no_rw_check, ram_style = "block" *) logic [OUTPUT_BLOCK_BITS-1:0] output_block [OUTPUT_DEPTH];
  logic [$bits(window_t)-OUTPUT_BLOCK_BITS-1:0] output_rest [OUTPUT_DEPTH];
  logic [4:0] output_head;
  logic [4:0] output_tail;
  logic [5:0] output_count;

  // Accept segment windows. The first window sets the band start, top and rows,
  // and the later ones are checked against them.
  logic entry_fire;
  logic entry_take;
  logic [3:0] entry_word;
  logic [3:0] entry_columns;
  logic [3:0] entry_row;
  column_t last_x;
  logic [3:0] last_first;

  // The ready leaves the reset out, because the reset wire spans the device
  // and the scheduler's output valid is cleared by the same reset.
  assign entry_ready = !draining && (active ? receiving : 1'b1) && !queue_count[7];
  assign entry_fire = entry_valid && entry_ready;
  assign entry_take = entry_fire && !early_only;
  assign entry_word = active ? entry_window.x[6:3] - segment_band[3:0] : 4'd0;
  assign entry_columns = entry_word + 4'd3 + 4'(entry_window.x[2:0] != 3'd0);

  // Check the first window's row against its own band. Bands of 6 to 8 tile rows
  // allow row offsets up to 4 (R - 6).
  logic first_rows_valid;
  logic [1:0] first_row_limit;
  logic [7:0] first_tile_rows;
  logic first_fits;

  assign first_rows_valid = entry_band_top[1:0] == 2'd0
                            && !less_than(9'(entry_band_rows), 9'(WINDOW / TILE_ROWS))
                            && less_than(9'(entry_band_rows), 9'(LATE_BAND_TILE_ROWS + 1));
  assign first_row_limit = entry_band_rows[1:0] - 2'd2;
  assign first_tile_rows = entry_window.y[9:2] - entry_band_top[9:2];
  assign first_fits = first_rows_valid && first_tile_rows[7:2] == '0
                      && !less_than(9'({first_row_limit, 2'b00}), 9'({first_tile_rows[1:0], entry_window.y[1:0]}));
  assign entry_row = {entry_window.y[3:2] - (active ? segment_top_tile[1:0] : entry_band_top[3:2]),
                      entry_window.y[1:0]};

  // Check a later window against registers only, to keep the subtracts off the
  // accept path. last_x starts at the band start, so one compare also keeps the
  // columns in ascending order. The bottom row and the reach are one bit wider
  // than a row and a column, so that they never wrap. A valid band starts and
  // ends on a tile row, so rows are compared by tile row and columns by tile
  // column, each with one bit for a window that starts inside the tile.
  logic later_fits;
  logic entry_fits;
  logic accept;

  assign later_fits = segment_rows_valid
                      && entry_window.y[9:2] >= segment_top_tile
                      && {1'b0, entry_window.y[9:2], entry_window.y[1:0] != 2'd0} <= {segment_bottom, 1'b0}
                      && entry_window.x >= last_x
                      && {1'b0, entry_window.x[10:3], entry_window.x[2:0] != 3'd0} <= {segment_reach, 1'b0};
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
  logic ring_step;
  logic front_on_first;

  // A window is filled only once its last tile column, f + 2 or f + 3, is below
  // ring_end, so every slot starts on ring_first or the column after it. Each slot
  // keeps one bit for the first case, which a step sets in every slot.
  assign ring_step = ring_settled && !ring_busy;
  assign front_on_first = front_offset[3] == ring_first[0];

  always_ff @(posedge clk) begin
    ring_busy <= last_first == ring_first
                 || (queue_count != 0 && (!front_valid || front_offset[6:3] == ring_first))
                 || (slot_valid & slot_on_first) != '0;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_abort || (entry_take && !active)) begin
      ring_first <= '0;
      ring_end <= 4'd4;
      ring_settled <= 1'b0;
    end else if (ring_step) begin
      ring_first <= ring_first + 4'd1;
      ring_end <= ring_end + 4'd1;
      ring_settled <= 1'b0;
    end else begin
      ring_settled <= 1'b1;
    end
  end

  assign ring_room = less_than(9'(request_column), 9'(ring_end));

  // Request band tiles
  logic tile_fire;

  assign tile_request_valid = active && !draining && less_than(9'(request_column), 9'(needed_columns))
                              && ring_room;
  assign tile_request.scale = segment_scale;
  assign tile_request.tile_row = segment_top_tile + 8'(request_row);
  assign tile_request.tile_column = segment_band + 8'(request_column);
  assign tile_fire = tile_request_valid && tile_request_ready;

  // Fill a free slot
  logic front_loaded;
  logic any_free;
  logic [3:0] free_slot;
  logic [SLOTS-1:0] free_mask;
  logic fill;
  logic drop;

  assign front_loaded = front_valid && less_than(9'(queue_front.last_column), 9'(loaded_columns));

  always_comb begin
    logic lower_full;
    lower_full = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_mask[slot] = lower_full && !slot_valid[slot];
      lower_full = lower_full && slot_valid[slot];
    end
    any_free = !lower_full;
    free_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (free_mask[slot])
        free_slot = free_slot | 4'(slot);
  end

  assign drop = active && front_loaded && early_only;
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
  assign issue_enable = !draining && less_than(9'(output_count), 9'(OUTPUT_DEPTH - PIPELINE - 1));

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

  // A slot is ready while it holds a window with a stage left to issue and no
  // replay pending. The slot chosen last cycle issues now, so it can go again only
  // if it has stages left after this one.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      eligible[slot] = slot_ready[slot] && !(selected_mask[slot] && slot_at_last[slot]);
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
    p1.owner <= selected_mask;
    p1.epoch <= (selected_mask & slot_epoch) != '0;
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
        && model_write.stage[7:3] != '0)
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

  assign p4_alive = p4.valid && (p4.owner & slot_valid & ~(slot_epoch ^ {SLOTS{p4.epoch}})) != '0;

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
  // no result yet takes its starting score, read a cycle earlier. The bypass does
  // not wait for the commit's outcome: when the evaluation ahead of the same slot
  // is lost or no longer current, the arriving one, issued a cycle later with the
  // same epoch, is not current either and its score is never used.
  logic [3:0] arriving_slot;
  logic [SLOTS-1:0] arriving_owner;
  score_t arriving_threshold;
  score_t start_score;
  score_t base_score;
  logic signed [18:0] margin;

  assign committing = waiting[LATE_TABLE_LATENCY - 1];
  assign commit_last = {1'b0, committing.stage} == last_stage;
  assign arriving_slot = waiting[LATE_TABLE_LATENCY - 2].slot;
  assign arriving_owner = waiting[LATE_TABLE_LATENCY - 2].owner;
  assign arriving_threshold = waiting[LATE_TABLE_LATENCY - 2].threshold;

  always_ff @(posedge clk) begin
    score_t base;
    start_score <= slot_start[waiting[0].slot];
    base = (committing.valid && committing.slot == arriving_slot) ? new_score
           : (arriving_owner & slot_scored) != '0 ? slot_score[arriving_slot] : start_score;
    base_score <= base;
    margin <= 19'(arriving_threshold) - 19'(base);
  end

  // Commit in stage order. A score never leaves 18 bits (256 responses of 9 bits),
  // so comparing the response with the margin is exact.
  logic [SLOTS-1:0] commit_epoch_match;

  assign commit_epoch_match = ~(slot_epoch ^ {SLOTS{committing.epoch}});
  assign current = committing.valid && (committing.owner & slot_valid & commit_epoch_match) != '0;
  assign lost = current && !table_response_won;
  assign committed = current && table_response_won;
  assign new_score = base_score + score_t'(signed'(table_response));
  assign rejected = committed && 19'(signed'(table_response)) < margin;
  assign accepted = committed && !rejected && commit_last;

  always_ff @(posedge clk) begin
    changed <= (lost || rejected || accepted) && !rst;
    changed_slot <= committing.slot;
  end

  // Decode the slot of each update
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_issued;
  logic [SLOTS-1:0] slot_lost;
  logic [SLOTS-1:0] slot_finished;
  logic issue_before_last;

  assign issue_before_last = {1'b0, issue_stage} == second_last_stage;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_filled[slot] = fill && free_mask[slot];
      slot_issued[slot] = issue && selected_mask[slot];
      slot_lost[slot] = lost && committing.owner[slot];
      slot_finished[slot] = committed && (rejected || accepted) && committing.owner[slot];
    end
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
      slot_ready <= '0;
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
          segment_top_tile <= entry_band_top[9:2];
          segment_bottom <= 9'(entry_band_top[9:2]) + 9'(first_row_limit);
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
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_filled[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_replay[slot] <= 1'b0;
          slot_ready[slot] <= 1'b1;
          slot_at_last[slot] <= single_stage;
        end
        if (slot_issued[slot]) begin
          slot_ready[slot] <= !slot_at_last[slot];
          slot_at_last[slot] <= issue_before_last;
          slot_replay[slot] <= 1'b0;
        end
        if (slot_lost[slot]) begin
          slot_ready[slot] <= 1'b0;
          slot_at_last[slot] <= commit_last;
          slot_replay[slot] <= 1'b1;
        end
        if (slot_finished[slot]) begin
          slot_valid[slot] <= 1'b0;
          slot_ready[slot] <= 1'b0;
        end
        if (slot_lost[slot] || slot_finished[slot])
          slot_epoch[slot] <= !slot_epoch[slot];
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
      if (ring_step || slot_filled[slot])
        slot_on_first[slot] <= !slot_filled[slot] || front_on_first || ring_step;
      if (slot_filled[slot])
        slot_fresh[slot] <= 1'b1;
      else if (slot_issued[slot])
        slot_fresh[slot] <= 1'b0;
      if (slot_filled[slot])
        slot_scored[slot] <= 1'b0;
      else if (committed && committing.owner[slot])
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
  logic [4:0] output_head_next;
  logic [4:0] output_head_after;
  logic output_valid;
  logic output_clear;
  logic [4:0] head_held;
  logic [4:0] head_taken;
  logic [4:0] after_held;
  logic [4:0] after_taken;
  logic [5:0] count_held;
  logic [5:0] count_taken;
  logic valid_held;
  logic valid_taken;
  logic bypass_held;
  logic bypass_taken;
  logic [5:0] count_up;
  logic [5:0] count_down;
  logic [4:0] output_after_next;
  logic [5:0] output_count_next;
  logic output_valid_next;
  logic output_bypass_next;
  window_t accepted_window;
  logic [OUTPUT_BLOCK_BITS-1:0] output_read;
  logic [OUTPUT_BLOCK_BITS-1:0] output_written;
  logic output_bypass;

  assign detection_valid = output_valid;
  assign output_clear = rst || frame_abort;

  // Work out the queue's next state for a window taken and for one held, so
  // that detection_ready, which comes late from grouping, only picks between
  // them. The count steps are added ahead of the commit's outcome to keep the
  // table response off the adders.
  assign count_up = output_count + 6'd1;
  assign count_down = output_count - 6'd1;

  always_comb begin
    head_held = output_clear ? 5'd0 : output_head;
    after_held = output_clear ? 5'd1 : output_head_after;
    count_held = output_clear ? 6'd0 : accepted ? count_up : output_count;
    valid_held = !output_clear && (output_count != 0 || accepted);
    head_taken = head_held;
    after_taken = after_held;
    count_taken = count_held;
    valid_taken = valid_held;
    if (output_valid && !output_clear) begin
      head_taken = output_head_after;
      after_taken = output_head_after + 5'd1;
      count_taken = accepted ? output_count : count_down;
      valid_taken = output_count != 6'd1 || accepted;
    end
    bypass_held = accepted && output_tail == head_held;
    bypass_taken = accepted && output_tail == head_taken;
  end

  kb_scanner_pick #(.WIDTH(18)) output_pick (
    .held({head_held, after_held, count_held, valid_held, bypass_held}),
    .taken({head_taken, after_taken, count_taken, valid_taken, bypass_taken}),
    .pick(detection_ready),
    .picked({output_head_next, output_after_next, output_count_next, output_valid_next, output_bypass_next})
  );

  always_ff @(posedge clk) begin
    if (output_clear)
      output_tail <= '0;
    else if (accepted)
      output_tail <= output_tail + 5'd1;
    output_head <= output_head_next;
    output_head_after <= output_after_next;
    output_count <= output_count_next;
    output_valid <= output_valid_next;
  end

  // Write at the tail and read the block RAM at the next head. The read is
  // registered, so a window written to that head in the same cycle is taken from
  // a copy of the write instead.
  assign accepted_window = '{scale: segment_scale,
                             x: {segment_band + 8'(committing.offset[6:3]), committing.offset[2:0]},
                             y: {segment_top_tile + 8'(committing.row[3:2]), committing.row[1:0]},
                             score: new_score};

  always_ff @(posedge clk) begin
    if (accepted) begin
      output_block[output_tail] <= accepted_window[OUTPUT_BLOCK_BITS-1:0];
      output_rest[output_tail] <= accepted_window[$bits(window_t)-1:OUTPUT_BLOCK_BITS];
    end
    output_read <= output_block[output_head_next];
    output_written <= accepted_window[OUTPUT_BLOCK_BITS-1:0];
    output_bypass <= output_bypass_next;
  end

  assign detection = {output_rest[output_head], output_bypass ? output_written : output_read};

  // pragma translate_off
  // Compare the picked queue state with its plain form
  logic output_take_plain;
  logic [4:0] output_head_plain;

  assign output_take_plain = detection_valid && detection_ready;
  assign output_head_plain = output_clear ? 5'd0 : output_head + 5'(output_take_plain);

  always_ff @(posedge clk) begin
    if (!rst && output_valid != (output_count != 0))
      $error("late lane %0d: output valid %0d with %0d windows", LANE, output_valid, output_count);
    if (!rst && output_head_after != output_head + 5'd1)
      $error("late lane %0d: output head %0d, next %0d", LANE, output_head, output_head_after);
    if (!rst && {output_head_next, output_count_next, output_bypass_next}
                != {output_head_plain,
                    output_clear ? 6'd0 : output_count + 6'(accepted) - 6'(output_take_plain),
                    accepted && output_tail == output_head_plain})
      $error("late lane %0d: picked output queue state differs from its plain form", LANE);
  end
  // pragma translate_on

  always_ff @(posedge clk) begin
    evaluation_committed <= committed && !rst && !frame_abort;
  end

  assign idle = !active && !draining && output_count == 0;
  assign band_loaded = !active || (!receiving && !less_than(9'(loaded_columns), 9'(needed_columns)));

endmodule
