// Clock gate, sky130 reference
module ibe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .SCE  (test_enable),
    .GATE (enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
