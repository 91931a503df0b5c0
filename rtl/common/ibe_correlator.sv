// Correlator
module ibe_correlator
  import ibe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          pass_start,
  input  logic                          group_valid,
  input  logic                          group_last,
  input  logic [8*LANES-1:0]            group_samples,
  input  logic [LANES-1:0]              group_mask,
  input  logic [31:0]                   code,
  input  logic [5:0]                    min_chips,

  output logic                          score_valid,
  output logic [LAG_BITS-1:0]           score_lag,
  output logic [SCORE_BITS*LANES-1:0]   scores,
  output logic                          score_last
);

  // Groups shifted in before the line holds a whole lag group
  localparam int FILL_GROUPS = CODE_SAMPLES / LANES;
  localparam int FILL_BITS = $clog2(FILL_GROUPS + 1);
  localparam int LANE_BITS = $clog2(LANES);

  logic                       flush;
  logic                       shift;
  logic [FILL_BITS-1:0]       fill_base;
  logic [FILL_BITS-1:0]       fill_count;
  logic                       tap_valid;
  logic                       tap_last;
  logic                       valid_a;
  logic                       last_a;
  logic                       valid_b;
  logic                       last_b;
  logic [LAG_BITS-1:LANE_BITS] group_count;

  logic [9*TAP_SAMPLES-1:0]   tap_sum;
  logic [TAP_SAMPLES-1:0]     tap_clean;
  logic [COUNT_BITS*LANES-1:0] chips;
  logic                       code_clk;
  logic                       lane_clk;
  logic                       count_clk;
  logic [CODE_CHIPS-1:0]      pass_code;
  logic [COUNT_BITS-1:0]      code_minus;
  logic [COUNT_BITS-1:0]      minus_chips;

  // Shift on each group, and once more after the last
  assign shift = group_valid || flush;
  assign fill_base = pass_start ? '0 : fill_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      fill_count <= '0;
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      flush <= group_valid && group_last && !pass_start;
      if (shift && fill_base != FILL_BITS'(FILL_GROUPS)) begin
        fill_count <= fill_base + 1'b1;
      end else begin
        fill_count <= fill_base;
      end
      tap_valid <= shift && fill_base == FILL_BITS'(FILL_GROUPS);
      tap_last <= flush && fill_base == FILL_BITS'(FILL_GROUPS);
    end
  end

  ibe_tap_line u_tap_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .shift         (shift),
    .flush         (flush),
    .group_samples (group_samples),
    .group_mask    (group_mask),
    .tap_sum       (tap_sum),
    .tap_clean     (tap_clean)
  );

  // Track the lag groups through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      last_a <= 1'b0;
      valid_b <= 1'b0;
      last_b <= 1'b0;
      score_valid <= 1'b0;
      score_last <= 1'b0;
    end else begin
      valid_a <= tap_valid && !pass_start;
      last_a <= tap_last && !pass_start;
      valid_b <= valid_a && !pass_start;
      last_b <= last_a && !pass_start;
      score_valid <= valid_b && !pass_start;
      score_last <= last_b && !pass_start;
    end
  end

  // Count the output groups, moving on after each
  ibe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_start || score_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else if (pass_start) begin
      group_count <= '0;
    end else if (score_valid) begin
      group_count <= group_count + 1'b1;
    end
  end

  assign score_lag = {group_count, LANE_BITS'(0)};

  // Count the minus chips of the code
  always_comb begin
    code_minus = '0;
    for (int chip = 0; chip < CODE_CHIPS; chip++) begin
      code_minus = code_minus + COUNT_BITS'(!code[chip]);
    end
  end

  // Hold the code and its count from the cycle after pass_start. The code
  // input is steady through a pass, and this register takes the bank select
  // and its fanout off the lanes' first stage.
  ibe_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    pass_code <= code;
    minus_chips <= code_minus;
  end

  ibe_clean_count u_clean_count (
    .tap_clean (tap_clean),
    .chips     (chips)
  );

  // Clock the lane registers only while a lag group is in one of their
  // stages. Outside those cycles the scores hold, and the peak unit reads
  // them only with score_valid or in its tail step, whose results are cleared
  // at the next pass start.
  ibe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (tap_valid || valid_a || valid_b),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Lane j takes the chips at taps j, j+2, .. j+62
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9*CODE_CHIPS-1:0] chip_sum;
    logic                    in_range;

    for (genvar chip = 0; chip < CODE_CHIPS; chip++) begin : g_chip
      assign chip_sum[9*chip +: 9] = tap_sum[9*(lane+2*chip) +: 9];
    end

    // Zero the lanes past the last lag
    assign in_range = !(last_b && lane > LAST_LAG % LANES);

    ibe_lane u_lane (
      .clk         (lane_clk),
      .chip_sum    (chip_sum),
      .code        (pass_code),
      .minus_chips (minus_chips),
      .chips       (chips[COUNT_BITS*lane +: COUNT_BITS]),
      .min_chips   (min_chips),
      .in_range    (in_range),
      .score       (scores[SCORE_BITS*lane +: SCORE_BITS])
    );
  end

endmodule
