// Mask bank SRAM, sky130 reference
module ibe_sram_256x16 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [15:0] bist_write_data
);

  logic        select_n;
  logic        write_n;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic [31:0] macro_read;

  // select the BIST pins as the IHP macro does
  assign select_n = ~(bist_enable ? bist_access : enable);
  assign write_n = ~(bist_enable ? bist_write : write);
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_data = {16'd0, bist_enable ? bist_write_data : write_data};
  assign read_data = macro_read[15:0];

  // Read data follows the falling edge, which leaves half a cycle to the
  // flop that takes it on the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (macro_address),
    .din0   (macro_data),
    .dout0  (macro_read),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
