// Sample bank SRAM, sky130 reference
module ibe_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic        select_n;
  logic        write_n;
  logic [8:0]  macro_address;
  logic [63:0] macro_data;

  // select the BIST pins as the IHP macro does
  assign select_n = ~(bist_enable ? bist_access : enable);
  assign write_n = ~(bist_enable ? bist_write : write);
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_data = bist_enable ? bist_write_data : write_data;

  // Read data follows the falling edge, which leaves half a cycle to the
  // flop that takes it on the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (macro_address),
    .din0   (macro_data[31:0]),
    .dout0  (read_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (macro_address),
    .din0   (macro_data[63:32]),
    .dout0  (read_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
