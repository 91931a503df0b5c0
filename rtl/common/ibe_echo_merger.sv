// Echo merger
module ibe_echo_merger
  import ibe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 fifo_reset,
  input  logic                                 fifo_room,
  input  logic [3:0]                           result_valid,
  input  logic [3:0][SHOT_BITS-1:0]            result_shot,
  input  logic [3:0][1:0]                      result_passes,
  input  logic [3:0][6:0]                      result_pass_extra,
  input  logic [3:0][4:0]                      result_pass_gap,
  input  logic [3:0][ENTRIES-1:0]              result_entry_valid,
  input  logic [3:0][ENTRIES*SCORE_BITS-1:0]   result_score,
  input  logic [3:0][ENTRIES*LAG_BITS-1:0]     result_lag,
  output logic                                 push,
  output logic [31:0]                          push_word
);

  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = '1;

  logic [3:0]                         valid_seen;
  logic [3:0][SHOT_BITS-1:0]          shot_seen;
  logic [3:0]                         pending;
  logic [SHOT_BITS-1:0]               pending_shot;
  logic [SHOT_BITS-1:0]               reference;
  logic [3:0]                         collected;
  logic                               idle;
  logic                               accept;
  logic                               copy;
  logic                               drop;
  logic                               buffer_clk;
  logic [SHOT_BITS-1:0]               buffer_shot;
  logic [3:0][1:0]                    buffer_passes;
  logic [3:0][6:0]                    buffer_pass_extra;
  logic [3:0][4:0]                    buffer_pass_gap;
  logic [3:0][ENTRIES-1:0]            buffer_entry_valid;
  logic [3:0][ENTRIES*SCORE_BITS-1:0] buffer_score;
  logic [3:0][ENTRIES*LAG_BITS-1:0]   buffer_lag;
  logic                               writing;
  logic [4:0]                         index;
  logic [COUNT_BITS-1:0]              drop_count;
  logic [COUNT_BITS-1:0]              drop_next;
  logic [1:0]                         channel;
  logic [1:0]                         rank;
  logic                               entry_valid;
  logic [LAG_BITS-1:0]                lag;
  logic [SCORE_BITS-1:0]              score;
  logic [63:0]                        record;

  // register the strobes and shot numbers at the partition edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= '0;
      shot_seen <= '0;
    end else begin
      valid_seen <= result_valid;
      shot_seen <= result_shot;
    end
  end

  // The newest result sets the shot being collected, and a channel whose
  // held result belongs to another shot is not counted.
  always_comb begin
    reference = pending_shot;
    for (int n = 3; n >= 0; n--) begin
      if (valid_seen[n]) begin
        reference = shot_seen[n];
      end
    end
  end

  // count the channels holding that shot
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      collected[n] = (pending[n] | valid_seen[n]) & (shot_seen[n] == reference);
    end
  end

  // Write a complete shot if 32 words are free, else drop it. The decision
  // waits a cycle for the registered set, which holds until it is taken.
  assign idle = ~writing & ~push;
  assign accept = (&pending) & idle;
  assign copy = accept & fifo_room & ~fifo_reset;
  assign drop = accept & ~copy;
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

  // copy the result registers
  ibe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_shot <= result_shot[0];
    buffer_passes <= result_passes;
    buffer_pass_extra <= result_pass_extra;
    buffer_pass_gap <= result_pass_gap;
    buffer_entry_valid <= result_entry_valid;
    buffer_score <= result_score;
    buffer_lag <= result_lag;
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
      end else if (copy) begin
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
  assign lag = entry_valid ? buffer_lag[channel][rank*LAG_BITS +: LAG_BITS] : '0;
  assign score = entry_valid ? buffer_score[channel][rank*SCORE_BITS +: SCORE_BITS] : '0;
  assign record = {
    buffer_shot,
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
  always_ff @(posedge clk) begin
    if (writing) begin
      push_word <= index[0] ? record[31:0] : record[63:32];
    end
  end

endmodule
