// Echo FIFO SRAM, sky130 reference
module ibe_fifo_ram_256x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_read_address
);

  logic        write_select_n;
  logic        write_n;
  logic [7:0]  write_port_address;
  logic [31:0] write_port_data;
  logic        read_select_n;
  logic [31:0] write_port_read;
  logic [31:0] read_port_read;

  // BIST reads go through the read-write port, which runs on write_clk, the
  // same net as bist_clk at the top. This keeps a clock multiplexer off the
  // read port at the cost of leaving the read port's own path untested.
  assign write_select_n = ~(bist_enable ? (bist_write_enable | bist_read_enable) : write_enable);
  assign write_n = ~(bist_enable ? bist_write_enable : 1'b1);
  assign write_port_data = bist_enable ? bist_write_data : write_data;
  assign read_select_n = ~(read_enable & ~bist_enable);
  assign read_data = bist_enable ? write_port_read : read_port_read;

  always_comb begin
    if (!bist_enable)
      write_port_address = write_address;
    else if (bist_write_enable)
      write_port_address = bist_write_address;
    else
      write_port_address = bist_read_address;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (write_port_address),
    .din0   (write_port_data),
    .dout0  (write_port_read),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_port_read)
  );

endmodule
