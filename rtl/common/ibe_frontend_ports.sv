// Front-end port registers
module ibe_frontend_ports (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0][63:0] pin_sample,
  output logic [3:0][63:0] sample,
  input  logic [3:0][5:0]  gain,
  input  logic [3:0]       blank,
  output logic [3:0][5:0]  pin_gain,
  output logic [3:0]       pin_blank
);

  // Capture each sample bus only in the cycles in which its fe_blank is low
  // at the pin. Those are the window's cycles, and the partition takes no
  // other sample, so the bus holds still between windows.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic sample_clk;

    ibe_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (!pin_blank[channel]),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample[channel] <= pin_sample[channel];
    end
  end

  // These copy the partitions' gain and blanking registers, which are reset,
  // and have no reset of their own. Synthesis builds a reset to 1 as a reset
  // flop with an inverter, which would stand between the flop and a 2.8 ns port.
  always_ff @(posedge clk) begin
    pin_gain <= gain;
    pin_blank <= blank;
  end

endmodule
