// Residual stage
module ibe_residual
  import ibe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // window reads
  input  logic                            read_issue,
  input  logic [8:0]                      read_word,
  input  logic [63:0]                     sample_data,
  input  logic [15:0]                     mask_data,

  // pass settings
  input  logic                            pass_start,
  input  logic                            erase_enable,
  input  logic [7:0]                      erase_threshold,
  input  logic [31:0]                     code,

  // echoes of the previous pass
  input  logic                            list_done,
  input  logic [ENTRIES-1:0]              list_valid,
  input  logic [ENTRIES*SCORE_BITS-1:0]   list_score,
  input  logic [ENTRIES*LAG_BITS-1:0]     list_lag,

  // checked words
  output logic                            out_valid,
  output logic [8:0]                      out_word,
  output logic [63:0]                     out_sample,
  output logic [7:0]                      out_mask,
  output logic                            new_erasure,

  // mask write-back
  output logic                            mask_update_enable,
  output logic [7:0]                      mask_update_address,
  output logic [15:0]                     mask_update_data
);

  // Chips are indexed with four padding chips at either end, so that the
  // eight chips around a word can be taken from one aligned window.
  localparam logic [39:0] CHIP_PRESENT = {4'b0000, 32'hffff_ffff, 4'b0000};

  logic                               echo_clk;
  logic                               pipeline_clk;
  logic                               word_clk;
  logic                               correction_clk;

  logic [ENTRIES-1:0]                 echo_valid;
  logic [ENTRIES-1:0][LAG_BITS-1:0]   echo_lag;
  logic [ENTRIES-1:0][7:0]            echo_amplitude;

  logic                               stage1_valid;
  logic                               stage2_valid;
  logic                               stage3_valid;
  logic [8:0]                         stage1_word;
  logic [8:0]                         stage2_word;
  logic [8:0]                         stage3_word;

  logic [39:0]                        chip_sign;
  logic [ENTRIES-1:0][7:0]            lane_on;
  logic [ENTRIES-1:0][7:0]            lane_sign;
  logic [ENTRIES-1:0][7:0]            echo_on;
  logic [ENTRIES-1:0][7:0]            echo_sign;

  logic [7:0][10:0]                   correction;
  logic [7:0][10:0]                   stage3_correction;
  logic [63:0]                        stage3_sample;
  logic [7:0]                         stage3_mask;
  logic [7:0]                         erase;
  logic [7:0]                         mask_lower;
  logic                               out_gain;
  logic                               lower_gain;

  // Copy the echoes when the list is final
  ibe_clock_gate u_echo_gate (
    .clk         (clk),
    .enable      (list_done),
    .test_enable (scan_en),
    .gated_clk   (echo_clk)
  );

  always_ff @(posedge echo_clk or negedge reset_n) begin
    if (!reset_n) begin
      echo_valid <= '0;
    end else begin
      echo_valid <= list_valid;
    end
  end

  always_ff @(posedge echo_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      echo_lag[e] <= list_lag[LAG_BITS*e +: LAG_BITS];
      echo_amplitude[e] <= list_score[SCORE_BITS*e+10 +: 8];
    end
  end

  // Follow each read down the pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
    end
  end

  ibe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_issue || stage1_valid || stage2_valid || stage3_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_word <= '0;
      stage2_word <= '0;
      stage3_word <= '0;
      out_word <= '0;
    end else begin
      if (read_issue) begin
        stage1_word <= read_word;
      end
      if (stage1_valid) begin
        stage2_word <= stage1_word;
      end
      if (stage2_valid) begin
        stage3_word <= stage2_word;
      end
      if (stage3_valid) begin
        out_word <= stage3_word;
      end
    end
  end

  // Gate the data stages between passes. At K = 4 a word stays two cycles
  // in each stage, and recomputing it gives the same value.
  ibe_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (stage1_valid || stage2_valid || stage3_valid || out_valid),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Place each echo's chips on the samples of the word
  assign chip_sign = {4'b0000, code, 4'b0000};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [9:0] word_offset;
      logic       in_reach;
      logic [7:0] window_present;
      logic [7:0] window_sign;
      logic [3:0] pick;

      // Take the eight chips around the word
      word_offset = {1'b0, stage1_word} - {1'b0, echo_lag[e][LAG_BITS-1:3]};
      in_reach = echo_valid[e] && word_offset <= 10'd8;
      window_present = '0;
      window_sign = '0;
      for (int u = 0; u <= 8; u++) begin
        if (word_offset[3:0] == 4'(u)) begin
          window_present = CHIP_PRESENT[4*u +: 8];
          window_sign = chip_sign[4*u +: 8];
        end
      end

      // Pick each sample's chip, which depends on the lag alone
      for (int j = 0; j < 8; j++) begin
        pick = (4'(j) + 4'd8 - {1'b0, echo_lag[e][2:0]}) >> 1;
        lane_on[e][j] = in_reach && window_present[pick[2:0]];
        lane_sign[e][j] = in_reach && window_sign[pick[2:0]];
      end
    end
  end

  // Clock the echo terms only in passes that erase, in the stages that load them
  ibe_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (erase_enable && (stage1_valid || stage2_valid)),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    echo_on <= lane_on;
    echo_sign <= lane_sign;
  end

  // Sum the echoes on each sample as a tree of pairs
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [ENTRIES-1:0][8:0] term;
      logic signed [9:0]              lower_pair;
      logic signed [9:0]              upper_pair;

      for (int e = 0; e < ENTRIES; e++) begin
        if (!echo_on[e][j]) begin
          term[e] = '0;
        end else if (echo_sign[e][j]) begin
          term[e] = $signed({1'b0, echo_amplitude[e]});
        end else begin
          term[e] = -$signed({1'b0, echo_amplitude[e]});
        end
      end
      lower_pair = 10'($signed(term[0])) + 10'($signed(term[1]));
      upper_pair = 10'($signed(term[2])) + 10'($signed(term[3]));
      correction[j] = 11'($signed(lower_pair)) + 11'($signed(upper_pair));
    end
  end

  always_ff @(posedge correction_clk) begin
    stage3_correction <= correction;
  end

  always_ff @(posedge pipeline_clk) begin
    stage3_sample <= sample_data;
    stage3_mask <= stage2_word[0] ? mask_data[15:8] : mask_data[7:0];
  end

  // Subtract the echoes from a copy of the samples and erase the samples
  // whose residual crosses the threshold
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [11:0] residual;

      residual = 12'($signed(stage3_sample[8*j +: 8])) - 12'($signed(stage3_correction[j]));
      erase[j] = erase_enable && (residual > $signed({4'b0000, erase_threshold}) || residual < -$signed({4'b0000, erase_threshold}));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    out_sample <= stage3_sample;
    out_mask <= stage3_mask | erase;
    out_gain <= |(erase & ~stage3_mask);
  end

  // Note a sample erased for the first time in this pass
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      new_erasure <= 1'b0;
    end else if (pass_start) begin
      new_erasure <= 1'b0;
    end else if (stage3_valid && (|(erase & ~stage3_mask))) begin
      new_erasure <= 1'b1;
    end
  end

  // Write each mask word back after its upper half, and only where one of its halves gained an
  // erasure. The bank already holds every other word as the pass read it.
  always_ff @(posedge pipeline_clk) begin
    if (out_valid && !out_word[0]) begin
      mask_lower <= out_mask;
      lower_gain <= out_gain;
    end
  end

  assign mask_update_enable = erase_enable && out_valid && out_word[0] && (out_gain || lower_gain);
  assign mask_update_address = out_word[8:1];
  assign mask_update_data = {out_mask, mask_lower};

endmodule
