// Gain and blanking outputs
module ibe_gain_blank
  import ibe_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       cfg_write,
  input  logic [3:0] cfg_address,
  input  logic [5:0] cfg_data,
  input  logic       blank_next,

  output logic [5:0] gain,
  output logic       blank
);

  localparam logic [3:0] GAIN_ADDRESS = ADDR_GAIN0[3:0];

  // Decode GAIN straight from the port bus. An input register in front would
  // put fe_gain one cycle past its limit after a write.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain <= RESET_GAIN;
    end else if (cfg_write && cfg_address == GAIN_ADDRESS) begin
      gain <= cfg_data;
    end
  end

  // Register the blanking output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      blank <= 1'b1;
    end else begin
      blank <= blank_next;
    end
  end

endmodule
