// Window writer
module ibe_window_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        window_bank,
  input  logic        mask_valid,
  input  logic        mask_bit,
  input  logic [1:0]  mask_port_busy,

  output logic        sample_write_enable,
  output logic [8:0]  sample_write_address,
  output logic        mask_write_enable,
  output logic [7:0]  mask_write_address,
  output logic [15:0] mask_write_data,
  output logic        window_done
);

  logic [8:0] next_word;
  logic       mask_upper;
  logic       mask_lower_bit;
  logic [7:0] next_mask_word;
  logic       mask_pending;
  logic [1:0] mask_pending_bits;
  logic       writer_clk;

  // Write one sample word a cycle
  assign sample_write_enable = sample_valid;
  assign sample_write_address = sample_first ? 9'd0 : next_word;
  assign window_done = sample_valid && sample_last;

  // Clock the writer only while a sample word, a mask bit or a pending mask
  // word is in hand
  ibe_clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (sample_valid || mask_valid || mask_pending || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge reset_n) begin
    if (!reset_n) begin
      next_word <= '0;
    end else if (sample_valid) begin
      next_word <= sample_write_address + 9'd1;
    end
  end

  // Pair the detector's cycles into mask words. Every sample of a cycle
  // shares its bit, so a word is built from two bits.
  always_ff @(posedge writer_clk or negedge reset_n) begin
    if (!reset_n) begin
      mask_upper <= 1'b0;
      mask_lower_bit <= 1'b0;
      next_mask_word <= '0;
      mask_pending <= 1'b0;
      mask_pending_bits <= '0;
      mask_write_address <= '0;
    end else begin
      if (mask_write_enable) begin
        mask_pending <= 1'b0;
      end
      if (sample_valid && sample_first) begin
        mask_upper <= 1'b0;
        next_mask_word <= '0;
      end else if (mask_valid) begin
        mask_upper <= !mask_upper;
        if (!mask_upper) begin
          mask_lower_bit <= mask_bit;
        end else begin
          mask_pending <= 1'b1;
          mask_pending_bits <= {mask_bit, mask_lower_bit};
          mask_write_address <= next_mask_word;
          next_mask_word <= next_mask_word + 8'd1;
        end
      end
    end
  end

  // Write a mask word in a cycle that the pass leaves free. The pass uses
  // at most every second cycle of the bank during pass 1, so a word waits
  // one cycle at most.
  assign mask_write_enable = mask_pending && !mask_port_busy[window_bank];
  assign mask_write_data = {{8{mask_pending_bits[1]}}, {8{mask_pending_bits[0]}}};

endmodule
