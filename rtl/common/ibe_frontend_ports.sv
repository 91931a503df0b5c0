// Front-end port registers
module ibe_frontend_ports (
  input  logic             clk,
  input  logic [3:0][63:0] pin_sample,
  output logic [3:0][63:0] sample,
  input  logic [3:0][5:0]  gain,
  input  logic [3:0]       blank,
  output logic [3:0][5:0]  pin_gain,
  output logic [3:0]       pin_blank
);

  // capture the sample buses
  always_ff @(posedge clk) begin
    sample <= pin_sample;
  end

  // These copy the partitions' gain and blanking registers, which are reset,
  // and have no reset of their own. Synthesis builds a reset to 1 as a reset
  // flop with an inverter, which would stand between the flop and a 2.8 ns port.
  always_ff @(posedge clk) begin
    pin_gain <= gain;
    pin_blank <= blank;
  end

endmodule
