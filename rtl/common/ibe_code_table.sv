// Code table
module ibe_code_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_done,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic [7:0]  address;
  logic [31:0] macro_data;
  logic        read_issued;
  logic        data_clk;

  // The shot read wins. A waiting write stays requested and goes in the next
  // cycle, because reads are a shot period apart.
  assign write_done = write & ~read;
  assign address = read ? read_address : write_address;

  ibe_sram_256x32 u_ram (
    .clk             (clk),
    .enable          (read | write),
    .write           (~read),
    .address         (address),
    .write_data      (write_data),
    .read_data       (macro_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // register read data under the macro pins, only in the cycle after a
  // read, functional or BIST
  always_ff @(posedge clk) begin
    read_issued <= read | (bist_enable & bist_access & ~bist_write);
  end

  ibe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
