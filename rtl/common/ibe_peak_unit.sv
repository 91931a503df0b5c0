// Peak unit
module ibe_peak_unit
  import ibe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          pass_start,
  input  logic                          score_valid,
  input  logic [LAG_BITS-1:0]           score_lag,
  input  logic [SCORE_BITS*LANES-1:0]   scores,
  input  logic                          score_last,
  input  logic [SCORE_BITS-1:0]         score_min,

  output logic [ENTRIES-1:0]            list_valid,
  output logic [ENTRIES*SCORE_BITS-1:0] list_score,
  output logic [ENTRIES*LAG_BITS-1:0]   list_lag,
  output logic                          list_done
);

  // Lags on either side that an echo must beat
  localparam int REACH = 7;
  localparam int AHEAD = (REACH + LANES - 1) / LANES;
  localparam int LANE_BITS = $clog2(LANES);

  logic [SCORE_BITS-1:0] incoming [LANES];
  logic                  group_clk;
  logic                  echo_clk;
  logic [AHEAD-1:0]      candidate_valid;
  logic [AHEAD-1:0]      candidate_clear;
  logic [SCORE_BITS-1:0] candidate_score [AHEAD];
  logic [LAG_BITS-1:0]   candidate_lag [AHEAD];
  logic [1:0]            tail_count;
  logic                  advance;
  logic                  final_step;

  logic [SCORE_BITS-1:0] history [1:REACH];
  logic [SCORE_BITS-1:0] history_next [1:REACH];
  logic [SCORE_BITS-1:0] suffix [LANES];
  logic [LANES-1:0]      beats_history;

  // Each level of the tree reads the one below it in the same array. Split
  // the arrays for the simulator, which would otherwise settle them as one
  // loop and run several times slower.
  logic [SCORE_BITS-1:0] best_score [LANE_BITS+1][LANES] /* verilator split_var */;
  logic [LANE_BITS-1:0]  best_lane [LANE_BITS+1][LANES] /* verilator split_var */;
  logic                  best_clear [LANE_BITS+1][LANES] /* verilator split_var */;
  logic [SCORE_BITS-1:0] best;
  logic [LANE_BITS-1:0]  best_at;

  logic [LANE_BITS-1:0]  lane;
  logic [SCORE_BITS-1:0] candidate;
  logic [AHEAD-1:0]      held_clear;
  logic [LANES-1:0]      arriving_clear;
  logic                  above_minimum;
  logic                  echo_found;

  logic                  echo_valid;
  logic                  echo_final;
  logic [SCORE_BITS-1:0] echo_score;
  logic [LAG_BITS-1:0]   echo_lag;

  logic [SCORE_BITS-1:0] entry_score [ENTRIES];
  logic [LAG_BITS-1:0]   entry_lag [ENTRIES];
  logic                  entry_valid [ENTRIES];
  logic [ENTRIES-1:0]    above;

  for (genvar index = 0; index < LANES; index++) begin : g_incoming
    assign incoming[index] = scores[SCORE_BITS*index +: SCORE_BITS];
  end

  // Step once for each group, then once for each missing group after the last
  assign advance = score_valid || tail_count != 2'd0;
  assign final_step = !score_valid && tail_count == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= 2'd0;
    end else if (pass_start) begin
      tail_count <= 2'd0;
    end else if (score_valid && score_last) begin
      tail_count <= 2'(AHEAD);
    end else if (!score_valid && tail_count != 2'd0) begin
      tail_count <= tail_count - 2'd1;
    end
  end

  // Test every lane at once against the lags before its group that lie
  // within reach, so that only a select follows the tree below. History entry
  // m holds the highest score of the last m lags. Lags before the pass count
  // as 0, which every candidate beats.
  for (genvar index = 0; index < LANES; index++) begin : g_before
    if (index < REACH) begin : g_reach
      assign beats_history[index] = !candidate_valid[AHEAD-1]
                                 || incoming[index] > history[REACH-index];
    end else begin : g_beyond
      assign beats_history[index] = 1'b1;
    end
  end

  // Find the first highest score of the incoming group, and carry its test
  // along. Only that lag can be an echo, because the rest of the group lies
  // within reach of it.
  for (genvar index = 0; index < LANES; index++) begin : g_leaf
    assign best_score[0][index] = incoming[index];
    assign best_lane[0][index] = LANE_BITS'(index);
    assign best_clear[0][index] = beats_history[index];
  end

  for (genvar level = 0; level < LANE_BITS; level++) begin : g_round
    for (genvar node = 0; node < (LANES >> (level + 1)); node++) begin : g_node
      logic keep_left;

      assign keep_left = best_score[level][2*node] >= best_score[level][2*node+1];
      assign best_score[level+1][node] = keep_left ? best_score[level][2*node]
                                                   : best_score[level][2*node+1];
      assign best_lane[level+1][node] = keep_left ? best_lane[level][2*node]
                                                  : best_lane[level][2*node+1];
      assign best_clear[level+1][node] = keep_left ? best_clear[level][2*node]
                                                   : best_clear[level][2*node+1];
    end
  end

  assign best = best_score[LANE_BITS][0];
  assign best_at = best_lane[LANE_BITS][0];

  // Find the aligned block of the tree that a lane's suffix takes at a level,
  // or -1 where it takes none
  function automatic int block_at(int index, int level);
    int position;
    position = index + 1;
    for (int step = 0; step < level; step++) begin
      if (position < LANES && ((position >> step) & 1) == 1) begin
        position = position + (1 << step);
      end
    end
    if (position < LANES && ((position >> level) & 1) == 1) begin
      return position >> level;
    end
    return -1;
  endfunction

  // Take the highest score of each lane and the lanes after it, from the
  // aligned blocks of the tree
  for (genvar index = 0; index < LANES; index++) begin : g_suffix
    logic [SCORE_BITS-1:0] running [LANE_BITS+1] /* verilator split_var */;

    assign running[0] = incoming[index];

    for (genvar level = 0; level < LANE_BITS; level++) begin : g_level
      localparam int BLOCK = block_at(index, level);

      if (BLOCK >= 0) begin : g_take
        assign running[level+1] = (running[level] >= best_score[level][BLOCK]) ? running[level]
                                : best_score[level][BLOCK];
      end else begin : g_skip
        assign running[level+1] = running[level];
      end
    end

    assign suffix[index] = running[LANE_BITS];
  end

  // Slide the history by one group. The last m lags are the group's last m
  // lanes, or the whole group and the m - K lags before it.
  for (genvar depth = 1; depth <= REACH; depth++) begin : g_history
    if (depth <= LANES) begin : g_group
      assign history_next[depth] = suffix[LANES-depth];
    end else begin : g_older
      logic [SCORE_BITS-1:0] older;

      assign older = candidate_valid[AHEAD-1] ? history[depth-LANES] : '0;
      assign history_next[depth] = (suffix[0] >= older) ? suffix[0] : older;
    end
  end

  // Hold the history and the candidates
  ibe_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    history <= history_next;
    for (int slot = 0; slot < AHEAD - 1; slot++) begin
      candidate_score[slot] <= candidate_score[slot+1];
      candidate_lag[slot] <= candidate_lag[slot+1];
      candidate_clear[slot] <= candidate_clear[slot+1];
    end
    candidate_score[AHEAD-1] <= best;
    candidate_lag[AHEAD-1] <= {score_lag[LAG_BITS-1:LANE_BITS], best_at};
    candidate_clear[AHEAD-1] <= best_clear[LANE_BITS][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else if (pass_start) begin
      candidate_valid <= '0;
    end else if (advance) begin
      candidate_valid <= (candidate_valid >> 1) | (AHEAD'(score_valid) << (AHEAD - 1));
    end
  end

  // Test the oldest candidate against the lags after its group, once they
  // have all arrived. A held group lies wholly within reach, so its best
  // score stands for all of its lags.
  assign lane = candidate_lag[0][LANE_BITS-1:0];
  assign candidate = candidate_score[0];
  assign held_clear[0] = 1'b1;

  for (genvar group = 1; group < AHEAD; group++) begin : g_held
    assign held_clear[group] = !candidate_valid[group] || candidate >= candidate_score[group];
  end

  for (genvar index = 0; index < LANES; index++) begin : g_arriving
    logic needed;

    assign needed = AHEAD * LANES + index <= REACH + int'(lane);
    assign arriving_clear[index] = !needed || !score_valid || candidate >= incoming[index];
  end

  assign above_minimum = candidate >= score_min && candidate != '0;
  assign echo_found = candidate_valid[0] && candidate_clear[0] && above_minimum
                   && (&held_clear) && (&arriving_clear);

  // Register the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_final <= 1'b0;
    end else if (pass_start) begin
      echo_valid <= 1'b0;
      echo_final <= 1'b0;
    end else begin
      echo_valid <= advance && echo_found;
      echo_final <= advance && final_step;
    end
  end

  // Take the tested candidate only in a step, the cycles whose verdict can
  // be an echo
  ibe_clock_gate u_echo_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (echo_clk)
  );

  always_ff @(posedge echo_clk) begin
    echo_score <= candidate;
    echo_lag <= candidate_lag[0];
  end

  // Insert ahead of the first entry with a strictly lower score
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int PREVIOUS = entry > 0 ? entry - 1 : 0;

    logic                  take_echo;
    logic                  entry_clk;
    logic                  valid;
    logic [SCORE_BITS-1:0] score;
    logic [LAG_BITS-1:0]   lag;

    assign above[entry] = !valid || echo_score > score;
    if (entry == 0) begin : g_head
      assign take_echo = 1'b1;
    end else begin : g_tail
      assign take_echo = !above[PREVIOUS];
    end

    // Clock the entry only when it clears or moves
    ibe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pass_start || (echo_valid && above[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        score <= '0;
        lag <= '0;
      end else if (pass_start) begin
        valid <= 1'b0;
        score <= '0;
        lag <= '0;
      end else if (take_echo) begin
        valid <= 1'b1;
        score <= echo_score;
        lag <= echo_lag;
      end else begin
        valid <= entry_valid[PREVIOUS];
        score <= entry_score[PREVIOUS];
        lag <= entry_lag[PREVIOUS];
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_score[entry] = score;
    assign entry_lag[entry] = lag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done <= 1'b0;
    end else if (pass_start) begin
      list_done <= 1'b0;
    end else begin
      list_done <= echo_final;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_list
    assign list_valid[entry] = entry_valid[entry];
    assign list_score[SCORE_BITS*entry +: SCORE_BITS] = entry_score[entry];
    assign list_lag[LAG_BITS*entry +: LAG_BITS] = entry_lag[entry];
  end

  // Check that a candidate taken in a tail step is never valid. Those steps read the lanes'
  // held scores, which are stale.
  tail_invalid: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(advance && !score_valid) || !candidate_valid[AHEAD-1])
    else $error("a tail step left a valid candidate");

endmodule
