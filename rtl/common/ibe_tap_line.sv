// Correlator tap line
module ibe_tap_line
  import ibe_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          shift,
  input  logic                          flush,
  input  logic [8*LANES-1:0]            group_samples,
  input  logic [LANES-1:0]              group_mask,

  output logic [9*TAP_SAMPLES-1:0]      tap_sum,
  output logic [TAP_SAMPLES-1:0]        tap_clean
);

  logic             line_clk;
  logic [7:0]       held_sample;
  logic             held_erased;
  logic [7:0]       sample [LANES+1];
  logic             erased [LANES+1];
  logic [9*LANES-1:0] new_sum;
  logic [LANES-1:0] new_clean;

  // Line up the held sample ahead of the group. The tail shift brings erased
  // samples.
  assign sample[0] = held_sample;
  assign erased[0] = held_erased;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
    assign sample[lane+1] = group_samples[8*lane +: 8];
    assign erased[lane+1] = group_mask[lane] || flush;
  end

  // Form the chip sums of adjacent samples. The line holds these sums, so for
  // lag group h tap t is the sum of samples hK+t and hK+t+1.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    logic [8:0] pair_sum;

    assign pair_sum = 9'($signed(sample[lane])) + 9'($signed(sample[lane+1]));
    assign new_clean[lane] = !erased[lane] && !erased[lane+1];
    assign new_sum[9*lane +: 9] = new_clean[lane] ? pair_sum : 9'd0;
  end

  // Shift the line by one group
  ibe_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    tap_sum <= {new_sum, tap_sum[9*TAP_SAMPLES-1:9*LANES]};
    tap_clean <= {new_clean, tap_clean[TAP_SAMPLES-1:LANES]};
    held_sample <= sample[LANES];
    held_erased <= erased[LANES];
  end

endmodule
