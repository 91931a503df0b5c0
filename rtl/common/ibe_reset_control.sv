// Reset control
module ibe_reset_control (
  input  logic sample_clk,
  input  logic link_clk,
  input  logic sample_rst_n,
  input  logic link_rst_n,
  input  logic test_mode,
  input  logic bist_hold,
  output logic sample_base_rst_n,
  output logic sample_function_rst_n,
  output logic link_function_rst_n,
  output logic link_reset_in_sample,
  output logic sample_reset_in_link
);

  logic link_base_rst_n;
  logic bist_hold_link;
  logic sample_hold_rst_n;
  logic link_hold_rst_n;
  logic link_running_sync;
  logic sample_running_sync;

  // synchronize the reset pins
  ibe_reset_sync u_sample_base (
    .clk       (sample_clk),
    .rst_n     (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_base_rst_n)
  );

  ibe_reset_sync u_link_base (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_base_rst_n)
  );

  // carry the BIST hold into the link domain
  ibe_sync #(
    .WIDTH (1)
  ) u_hold_link (
    .clk   (link_clk),
    .rst_n (link_base_rst_n),
    .d     (bist_hold),
    .q     (bist_hold_link)
  );

  // The hold comes from a flop, so it can join the reset pin ahead of the
  // synchronizer. Test mode takes it out to leave the pins in control.
  assign sample_hold_rst_n = sample_rst_n & ~(bist_hold & ~test_mode);
  assign link_hold_rst_n = link_rst_n & ~(bist_hold_link & ~test_mode);

  // hold the functional logic
  ibe_reset_sync u_sample_function (
    .clk       (sample_clk),
    .rst_n     (sample_hold_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_function_rst_n)
  );

  ibe_reset_sync u_link_function (
    .clk       (link_clk),
    .rst_n     (link_hold_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_function_rst_n)
  );

  // cross each reset over
  ibe_sync #(
    .WIDTH (1)
  ) u_link_in_sample (
    .clk   (sample_clk),
    .rst_n (sample_function_rst_n),
    .d     (link_function_rst_n),
    .q     (link_running_sync)
  );

  ibe_sync #(
    .WIDTH (1)
  ) u_sample_in_link (
    .clk   (link_clk),
    .rst_n (link_function_rst_n),
    .d     (sample_function_rst_n),
    .q     (sample_running_sync)
  );

  // Hold the crossed resets off in test mode. Selecting the other domain's
  // reset there let synthesis merge it into the functional path, so the raw
  // reset pin reached data inputs of the other domain.
  assign link_reset_in_sample = ~link_running_sync & ~test_mode;
  assign sample_reset_in_link = ~sample_running_sync & ~test_mode;

endmodule
