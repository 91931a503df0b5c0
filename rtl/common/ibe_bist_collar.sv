// Top memory BIST collar
module ibe_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_enable,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [8:0]  bus_address,
  input  logic        bus_data,
  input  logic        bus_wide,
  input  logic        bus_clear,
  input  logic [31:0] code_data,
  input  logic [31:0] fifo_data,
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic [7:0]  memory_address,
  output logic [31:0] memory_data,
  output logic        fail
);

  logic        data;
  logic [31:0] fifo_capture;
  logic [1:0]  read_delay;
  logic [1:0]  expect_delay;
  logic [31:0] expected;
  logic        mismatch;
  logic        capture_clk;

  // register the bus at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= '0;
      data <= 1'b0;
    end else begin
      memory_enable <= bus_enable;
      memory_write <= bus_write & ~bus_wide;
      memory_read <= bus_read & ~bus_wide;
      memory_address <= bus_address[7:0];
      data <= bus_data;
    end
  end

  assign memory_data = {32{data}};

  // In BIST the FIFO's read port runs on the sample clock, so its data is
  // taken here rather than in the link-domain flop.
  ibe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_delay[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    fifo_capture <= fifo_data;
  end

  // follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      expect_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], memory_read};
      expect_delay <= {expect_delay[0], data};
    end
  end

  assign expected = {32{expect_delay[1]}};
  assign mismatch = read_delay[1] & ((code_data != expected) | (fifo_capture != expected));

  // keep a sticky fail bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bus_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
