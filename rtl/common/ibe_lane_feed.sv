// Correlator lane feed
module ibe_lane_feed
  import ibe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  word_valid,
  input  logic [8:0]            word_index,
  input  logic [63:0]           word_sample,
  input  logic [7:0]            word_mask,

  output logic                  group_valid,
  output logic                  group_last,
  output logic [8*LANES-1:0]    group_samples,
  output logic [LANES-1:0]      group_mask
);

  if (LANES == 8) begin : g_word

    // Pass each word on as one group
    assign group_valid = word_valid;
    assign group_last = word_valid && word_index == 9'(WINDOW_WORDS - 1);
    assign group_samples = word_sample;
    assign group_mask = word_mask;

  end else begin : g_half_word

    logic upper_half;

    // Split each word into two groups. The word stays in the residual
    // stage's output register for two cycles at K = 4.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        upper_half <= 1'b0;
      end else begin
        upper_half <= word_valid;
      end
    end

    assign group_valid = word_valid || upper_half;
    assign group_last = upper_half && word_index == 9'(WINDOW_WORDS - 1);
    assign group_samples = upper_half ? word_sample[63:32] : word_sample[31:0];
    assign group_mask = upper_half ? word_mask[7:4] : word_mask[3:0];

  end

endmodule
