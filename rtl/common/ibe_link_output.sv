// Link output
module ibe_link_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  output logic        read,
  input  logic        read_taken,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic [63:0] echo_data,
  output logic        echo_valid,
  input  logic        echo_ready
);

  // A word holds its credit for about five cycles, three of them in the
  // FIFO's read pipeline, so three record slots keep one word a cycle going.
  localparam int SLOTS = 3;

  logic [SLOTS-1:0][31:0] slot_high;
  logic [SLOTS-1:0][31:0] slot_low;
  logic [SLOTS-1:0]       slot_full;
  logic [1:0]             write_slot;
  logic                   write_low;
  logic [1:0]             read_slot;
  logic [1:0]             in_flight;
  logic [3:0]             claimed;
  logic                   read_full;
  logic [63:0]            read_record;
  logic                   load;
  logic                   data_clk;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // count the words held or on their way
  always_comb begin
    claimed = {3'd0, write_low} + {2'd0, in_flight};
    for (int s = 0; s < SLOTS; s++) begin
      claimed = claimed + {2'd0, slot_full[s], 1'b0};
    end
    if (load) begin
      claimed = claimed - 4'd2;
    end
  end

  // select the oldest slot
  always_comb begin
    read_full = 1'b0;
    read_record = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == 2'(s)) begin
        read_full = slot_full[s];
        read_record = {slot_high[s], slot_low[s]};
      end
    end
  end

  assign load = read_full & (~echo_valid | echo_ready);
  assign read = claimed < 4'(2 * SLOTS);

  // fill the slots, upper word first, each half clocked only by its own write
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic high_clk;
    logic low_clk;

    ibe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (word_valid && write_slot == 2'(s) && !write_low),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    ibe_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (word_valid && write_slot == 2'(s) && write_low),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge high_clk) begin
      slot_high[s] <= word;
    end

    always_ff @(posedge low_clk) begin
      slot_low[s] <= word;
    end
  end

  // track the word pairing and the reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_slot <= '0;
      write_low <= 1'b0;
      read_slot <= '0;
      in_flight <= '0;
    end else if (clear) begin
      slot_full <= '0;
      write_slot <= '0;
      write_low <= 1'b0;
      read_slot <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, read_taken} - {1'b0, word_valid};
      if (word_valid) begin
        write_low <= ~write_low;
      end
      if (word_valid && write_low) begin
        write_slot <= next_slot(write_slot);
      end
      if (load) begin
        read_slot <= next_slot(read_slot);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (word_valid && write_low && write_slot == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end
        if (load && read_slot == 2'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // hold the beat until it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
    end else if (clear) begin
      echo_valid <= 1'b0;
    end else if (load) begin
      echo_valid <= 1'b1;
    end else if (echo_ready) begin
      echo_valid <= 1'b0;
    end
  end

  ibe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((load && !clear) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_data <= '0;
    end else begin
      echo_data <= read_record;
    end
  end

endmodule
