// Echo merger
module ibe_echo_merger
  import ibe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fifo_reset,
  input  logic                        fifo_room,
  input  logic [3:0]                  result_valid,
  input  logic [3:0][RESULT_BITS-1:0] result_data,
  output logic                        push,
  output logic [31:0]                 push_word
);

  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = '1;

  logic [3:0]                               arriving;
  logic [3:0]                               arrived;
  logic [3:0]                               valid_seen;
  logic [3:0][ENTRIES-1:0][RESULT_BITS-1:0] buffer_entry;
  logic [3:0][ENTRIES-1:0]                  buffer_entry_valid;
  logic [3:0][SHOT_BITS-1:0]                buffer_shot;
  logic [3:0][1:0]                          buffer_passes;
  logic [3:0][6:0]                          buffer_pass_extra;
  logic [3:0][4:0]                          buffer_pass_gap;
  logic [3:0]                               pending;
  logic [SHOT_BITS-1:0]                     pending_shot;
  logic [SHOT_BITS-1:0]                     reference;
  logic [3:0]                               collected;
  logic                                     idle;
  logic                                     accept;
  logic                                     start;
  logic                                     drop;
  logic                                     writing;
  logic [4:0]                               index;
  logic [COUNT_BITS-1:0]                    drop_count;
  logic [COUNT_BITS-1:0]                    drop_next;
  logic [1:0]                               channel;
  logic [1:0]                               rank;
  logic                                     entry_valid;
  logic [LAG_BITS-1:0]                      lag;
  logic [SCORE_BITS-1:0]                    score;
  logic [63:0]                              record;
  logic                                     push_clk;

  // Shift each partition's beats into its own part of the buffer, so that
  // after the fifth beat the header and the four entries stand in place. The
  // burst reads this buffer itself, so a partition's next result must not
  // arrive before the burst of the previous shot has ended.
  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic                                buffer_clk;
    logic [RESULT_HEADER_BITS-1:0]       header;
    logic [ENTRIES-1:0][RESULT_BITS-1:0] entries;

    ibe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (result_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entries[ENTRIES-1] <= result_data[n];
      for (int e = 0; e < ENTRIES - 1; e++) begin
        entries[e] <= entries[e+1];
      end
      header <= entries[0][RESULT_HEADER_BITS-1:0];
    end

    assign buffer_entry[n] = entries;
    assign {buffer_entry_valid[n], buffer_shot[n], buffer_passes[n], buffer_pass_extra[n], buffer_pass_gap[n]} = header;
  end

  // Register the beat strobes at the partition edge. A result is counted in the
  // first cycle in which its registered strobe is low again, one cycle after
  // the buffer holds it whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      arrived <= '0;
    end else begin
      arriving <= result_valid;
      arrived <= arriving;
    end
  end

  assign valid_seen = arrived & ~arriving;

  // The newest result sets the shot being collected, and a channel whose
  // buffered result belongs to another shot is not counted.
  always_comb begin
    reference = pending_shot;
    for (int n = 3; n >= 0; n--) begin
      if (valid_seen[n]) begin
        reference = buffer_shot[n];
      end
    end
  end

  // count the channels holding that shot
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      collected[n] = (pending[n] | valid_seen[n]) & (buffer_shot[n] == reference);
    end
  end

  // Write a complete shot if 32 words are free, else drop it. The decision
  // waits a cycle for the registered set, which holds until it is taken.
  assign idle = ~writing & ~push;
  assign accept = (&pending) & idle;
  assign start = accept & fifo_room & ~fifo_reset;
  assign drop = accept & ~start;
  assign drop_next = (drop_count == COUNT_LIMIT) ? drop_count : drop_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_shot <= '0;
    end else begin
      pending <= accept ? 4'h0 : collected;
      pending_shot <= reference;
    end
  end

  // count the burst words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      index <= '0;
      drop_count <= '0;
      push <= 1'b0;
    end else begin
      push <= writing & ~fifo_reset;
      if (writing && fifo_reset) begin
        writing <= 1'b0;
        index <= '0;
        drop_count <= drop_next;
      end else if (start) begin
        writing <= 1'b1;
        index <= '0;
      end else if (drop) begin
        drop_count <= drop_next;
      end else if (writing) begin
        index <= index + 1'b1;
        if (index == 5'd31) begin
          writing <= 1'b0;
          drop_count <= '0;
        end
      end
    end
  end

  // form the record of the current word
  assign channel = index[4:3];
  assign rank = index[2:1];
  assign entry_valid = buffer_entry_valid[channel][rank];
  assign lag = entry_valid ? buffer_entry[channel][rank][RESULT_BITS-1 -: LAG_BITS] : '0;
  assign score = entry_valid ? buffer_entry[channel][rank][SCORE_BITS-1:0] : '0;
  assign record = {
    buffer_shot[0],
    channel,
    rank,
    entry_valid,
    drop_count != '0,
    buffer_passes[channel],
    lag,
    score,
    buffer_pass_extra[channel],
    buffer_pass_gap[channel],
    drop_count
  };

  // send the upper half first
  ibe_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_word <= index[0] ? record[31:0] : record[63:32];
  end

endmodule
