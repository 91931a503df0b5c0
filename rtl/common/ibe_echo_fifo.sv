// Echo FIFO
module ibe_echo_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        room,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  input  logic        read_clear,
  input  logic        read,
  output logic        read_taken,
  output logic        word_valid,
  output logic [31:0] word,
  output logic [31:0] macro_data,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_read_address
);

  localparam logic [8:0] ROOM_LIMIT = 9'd224;

  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic [8:0] write_gray;
  logic [8:0] read_gray_sync;
  logic [8:0] read_pointer_sync;
  logic [8:0] used_next;
  logic [8:0] read_pointer;
  logic [8:0] read_gray;
  logic [8:0] write_gray_sync;
  logic [8:0] write_pointer_sync;
  logic       not_empty;
  logic       read_enable;
  logic [7:0] read_address;
  logic       read_stage;
  logic       word_clk;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  ibe_fifo_ram_256x32 u_ram (
    .write_clk          (write_clk),
    .write_enable       (push),
    .write_address      (write_pointer[7:0]),
    .write_data         (push_word),
    .read_clk           (read_clk),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (macro_data),
    .bist_clk           (write_clk),
    .bist_enable        (bist_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address)
  );

  // bring the read pointer into the write domain
  ibe_sync #(
    .WIDTH (9)
  ) u_read_gray (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // convert the read pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_sync <= '0;
    end else begin
      read_pointer_sync <= gray_to_binary(read_gray_sync);
    end
  end

  assign write_next = write_pointer + {8'd0, push};
  assign used_next = write_next - read_pointer_sync;

  // advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      room <= 1'b0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      room <= used_next <= ROOM_LIMIT;
    end
  end

  // bring the write pointer into the read domain
  ibe_sync #(
    .WIDTH (9)
  ) u_write_gray (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_pointer_sync = gray_to_binary(write_gray_sync);
  assign not_empty = write_pointer_sync != read_pointer;
  assign read_taken = read & not_empty & ~read_clear;

  // Issue reads. The Gray pointer follows one cycle later, once the macro
  // has read the word, so the writer never sees a slot freed early.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_stage <= 1'b0;
      word_valid <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      read_stage <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_enable <= read_taken;
      if (read_taken) begin
        read_address <= read_pointer[7:0];
        read_pointer <= read_pointer + 1'b1;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
      read_stage <= read_enable;
      word_valid <= read_stage;
    end
  end

  // register read data under the macro pins, in the cycle that it is valid
  ibe_clock_gate u_word_gate (
    .clk         (read_clk),
    .enable      (read_stage && !read_clear),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= macro_data;
  end

endmodule
