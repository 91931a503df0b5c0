// Peak unit
module ibe_peak_unit
  import ibe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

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
  localparam int SLOTS = AHEAD;
  localparam int LANE_BITS = $clog2(LANES);

  logic [SCORE_BITS-1:0] incoming [LANES];
  logic [SCORE_BITS-1:0] slot_score [SLOTS][LANES];
  logic [SLOTS-1:0]      slot_valid;
  logic [AHEAD-1:0]      candidate_valid;
  logic [AHEAD-1:0]      candidate_clear;
  logic [SCORE_BITS-1:0] candidate_score [AHEAD];
  logic [LAG_BITS-1:0]   candidate_lag [AHEAD];
  logic [1:0]            tail_count;
  logic                  advance;
  logic                  final_step;

  logic [SCORE_BITS-1:0] best_score [LANE_BITS+1][LANES];
  logic [LANE_BITS-1:0]  best_lane [LANE_BITS+1][LANES];
  logic [SCORE_BITS-1:0] best;
  logic [LANE_BITS-1:0]  best_at;
  logic [REACH:1]        before_clear;

  logic [LANE_BITS-1:0]  lane;
  logic [SCORE_BITS-1:0] candidate;
  logic [REACH:1]        after_clear;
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

  // Find the first highest score of the incoming group. Only that lag can be
  // an echo, because the rest of the group lies within reach of it.
  for (genvar index = 0; index < LANES; index++) begin : g_leaf
    assign best_score[0][index] = incoming[index];
    assign best_lane[0][index] = LANE_BITS'(index);
  end

  for (genvar level = 0; level < LANE_BITS; level++) begin : g_round
    for (genvar node = 0; node < (LANES >> (level + 1)); node++) begin : g_node
      logic keep_left;

      assign keep_left = best_score[level][2*node] >= best_score[level][2*node+1];
      assign best_score[level+1][node] = keep_left ? best_score[level][2*node]
                                                   : best_score[level][2*node+1];
      assign best_lane[level+1][node] = keep_left ? best_lane[level][2*node]
                                                  : best_lane[level][2*node+1];
    end
  end

  assign best = best_score[LANE_BITS][0];
  assign best_at = best_lane[LANE_BITS][0];

  // Test it at once against the held lags before its group. Lags outside the
  // pass count as 0, which every candidate beats.
  for (genvar distance = 1; distance <= REACH; distance++) begin : g_before
    localparam int SLOT = SLOTS - (distance + LANES - 1) / LANES;
    localparam int LANE = (LANES - distance % LANES) % LANES;

    logic needed;

    assign needed = int'(best_at) + distance <= REACH;
    assign before_clear[distance] = !needed || !slot_valid[SLOT]
                                 || best > slot_score[SLOT][LANE];
  end

  // Hold the groups that later tests read, and the candidates
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_score[slot] <= slot_score[slot+1];
      end
      slot_score[SLOTS-1] <= incoming;
      for (int slot = 0; slot < AHEAD - 1; slot++) begin
        candidate_score[slot] <= candidate_score[slot+1];
        candidate_lag[slot] <= candidate_lag[slot+1];
        candidate_clear[slot] <= candidate_clear[slot+1];
      end
      candidate_score[AHEAD-1] <= best;
      candidate_lag[AHEAD-1] <= {score_lag[LAG_BITS-1:LANE_BITS], best_at};
      candidate_clear[AHEAD-1] <= &before_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      candidate_valid <= '0;
    end else if (pass_start) begin
      slot_valid <= '0;
      candidate_valid <= '0;
    end else if (advance) begin
      slot_valid <= (slot_valid >> 1) | (SLOTS'(score_valid) << (SLOTS - 1));
      candidate_valid <= (candidate_valid >> 1) | (AHEAD'(score_valid) << (AHEAD - 1));
    end
  end

  // Test the oldest candidate against the lags after its group, once they
  // have all arrived
  assign lane = candidate_lag[0][LANE_BITS-1:0];
  assign candidate = candidate_score[0];

  for (genvar distance = 1; distance <= REACH; distance++) begin : g_after
    localparam int GROUP = (LANES - 1 + distance) / LANES;
    localparam int LANE = (LANES - 1 + distance) % LANES;

    logic [SCORE_BITS-1:0] after_score;
    logic                  after_valid;
    logic                  needed;

    if (GROUP < AHEAD) begin : g_held
      assign after_score = slot_score[GROUP][LANE];
      assign after_valid = slot_valid[GROUP];
    end else begin : g_arriving
      assign after_score = incoming[LANE];
      assign after_valid = score_valid;
    end

    assign needed = LANES - 1 + distance <= REACH + int'(lane);
    assign after_clear[distance] = !needed || !after_valid || candidate >= after_score;
  end

  assign above_minimum = candidate >= score_min && candidate != '0;
  assign echo_found = candidate_valid[0] && candidate_clear[0] && above_minimum && (&after_clear);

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

  always_ff @(posedge clk) begin
    echo_score <= candidate;
    echo_lag <= candidate_lag[0];
  end

  // Insert ahead of the first entry with a strictly lower score
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int PREVIOUS = entry > 0 ? entry - 1 : 0;

    logic take_echo;

    assign above[entry] = !entry_valid[entry] || echo_score > entry_score[entry];
    if (entry == 0) begin : g_head
      assign take_echo = 1'b1;
    end else begin : g_tail
      assign take_echo = !above[PREVIOUS];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_score[entry] <= '0;
        entry_lag[entry] <= '0;
      end else if (pass_start) begin
        entry_valid[entry] <= 1'b0;
        entry_score[entry] <= '0;
        entry_lag[entry] <= '0;
      end else if (echo_valid && above[entry]) begin
        if (take_echo) begin
          entry_valid[entry] <= 1'b1;
          entry_score[entry] <= echo_score;
          entry_lag[entry] <= echo_lag;
        end else begin
          entry_valid[entry] <= entry_valid[PREVIOUS];
          entry_score[entry] <= entry_score[PREVIOUS];
          entry_lag[entry] <= entry_lag[PREVIOUS];
        end
      end
    end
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

endmodule
