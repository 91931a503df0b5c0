// Pass control
module ibe_pass_control
  import ibe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // finished windows
  input  logic                            window_done,
  input  logic                            window_bank,
  input  logic [1:0][31:0]                bank_code,
  input  logic [1:0][SHOT_BITS-1:0]       bank_number,

  // channel registers
  input  logic [5:0]                      min_chips_register,
  input  logic [17:0]                     score_min_register,
  input  logic [7:0]                      erase_threshold_register,

  // window reads
  output logic                            pass_bank,
  output logic                            read_issue,
  output logic [8:0]                      read_word,
  output logic                            mask_read_enable,
  output logic [7:0]                      mask_read_address,

  // pass settings
  output logic                            pass_start,
  output logic                            erase_enable,
  output logic [31:0]                     code,
  output logic [5:0]                      min_chips,
  output logic [SCORE_BITS-1:0]           score_min,
  output logic [7:0]                      erase_threshold,

  // peak list and residual
  input  logic                            list_done,
  input  logic [ENTRIES-1:0]              list_valid,
  input  logic [ENTRIES*SCORE_BITS-1:0]   list_score,
  input  logic [ENTRIES*LAG_BITS-1:0]     list_lag,
  input  logic                            new_erasure,

  // result register
  output logic                            result_valid,
  output logic [SHOT_BITS-1:0]            result_shot,
  output logic [1:0]                      result_passes,
  output logic [6:0]                      result_pass_extra,
  output logic [4:0]                      result_pass_gap,
  output logic [ENTRIES-1:0]              result_entry_valid,
  output logic [ENTRIES*SCORE_BITS-1:0]   result_score,
  output logic [ENTRIES*LAG_BITS-1:0]     result_lag
);

  // At K = 4 a word is read every second cycle, so the read counter has
  // one more bit than the word address.
  localparam int STEP_BITS = (LANES == 8) ? 0 : 1;
  localparam int READ_CYCLES = WINDOW_SAMPLES / LANES;
  localparam logic [8+STEP_BITS:0] READ_ONE = 1;

  logic                     busy;
  logic                     reading;
  logic                     waiting;
  logic                     start_pending;
  logic                     pending_bank;
  logic [1:0]               pass_number;
  logic [8+STEP_BITS:0]     read_count;
  logic [10:0]              length_count;
  logic [4:0]               gap_count;
  logic [6:0]               longest_extra;
  logic [4:0]               longest_gap;

  logic                     read_final;
  logic                     start_first;
  logic                     first_bank;
  logic                     pass_end;
  logic                     run_another;
  logic                     start_next;
  logic                     finish;
  logic [6:0]               extra_now;
  logic                     result_clk;

  // Decide the pass sequence
  assign start_first = (window_done || start_pending) && !busy;
  assign first_bank = start_pending ? pending_bank : window_bank;
  assign pass_end = waiting && list_done;
  assign run_another = (pass_number == 2'd1 && (|list_valid)) || (pass_number == 2'd2 && new_erasure);
  assign start_next = pass_end && run_another;
  assign finish = pass_end && !run_another;

  // Issue the window reads. A later pass reads its first word in the
  // list_done cycle, because the residual stage needs the echo copy only
  // from the cycle after a read. Pass 1 waits a cycle, since its bank takes
  // the window's last word in the window_done cycle.
  assign read_word = read_count[STEP_BITS +: 9];
  assign read_issue = (reading && (STEP_BITS == 0 || !read_count[0])) || start_next;
  assign read_final = read_issue && read_word == 9'(WINDOW_WORDS - 1);
  assign mask_read_enable = read_issue && !read_word[0];
  assign mask_read_address = read_word[8:1];

  // Saturate the pass length beyond its reads to the field width
  always_comb begin
    if (length_count <= 11'(READ_CYCLES)) begin
      extra_now = '0;
    end else if (length_count >= 11'(READ_CYCLES + 127)) begin
      extra_now = 7'd127;
    end else begin
      extra_now = 7'(length_count - 11'(READ_CYCLES));
    end
  end

  // Run the passes of a shot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      waiting <= 1'b0;
      start_pending <= 1'b0;
      pending_bank <= 1'b0;
      pass_bank <= 1'b0;
      pass_number <= '0;
      pass_start <= 1'b0;
      read_count <= '0;
      result_valid <= 1'b0;
    end else begin
      pass_start <= start_first || start_next;
      result_valid <= finish;

      if (start_first) begin
        busy <= 1'b1;
        start_pending <= 1'b0;
        pass_bank <= first_bank;
        pass_number <= 2'd1;
      end else if (window_done) begin
        start_pending <= 1'b1;
        pending_bank <= window_bank;
      end

      if (start_first) begin
        reading <= 1'b1;
      end

      if (start_next) begin
        reading <= 1'b1;
        read_count <= READ_ONE;
      end else if (read_final) begin
        reading <= 1'b0;
        waiting <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + READ_ONE;
      end

      if (pass_end) begin
        waiting <= 1'b0;
      end

      if (start_next) begin
        pass_number <= pass_number + 2'd1;
      end

      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Measure pass lengths and gaps
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length_count <= '0;
      gap_count <= '0;
      longest_extra <= '0;
      longest_gap <= '0;
    end else begin
      if (start_first) begin
        length_count <= '0;
      end else if (start_next) begin
        length_count <= 11'd1;
      end else if (length_count != '1) begin
        length_count <= length_count + 11'd1;
      end

      if (read_final) begin
        gap_count <= 5'd1;
      end else if (gap_count != '1) begin
        gap_count <= gap_count + 5'd1;
      end

      if (start_first) begin
        longest_extra <= '0;
        longest_gap <= '0;
      end else if (start_next) begin
        if (extra_now > longest_extra) begin
          longest_extra <= extra_now;
        end
        if (gap_count > longest_gap) begin
          longest_gap <= gap_count;
        end
      end
    end
  end

  // Sample the pass registers at pass 1 start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      min_chips <= RESET_MIN_CHIPS;
      score_min <= RESET_SCORE_MIN;
      erase_threshold <= RESET_ERASE_THRESHOLD;
    end else if (start_first) begin
      min_chips <= min_chips_register;
      score_min <= score_min_register;
      erase_threshold <= erase_threshold_register;
    end
  end

  assign erase_enable = pass_number[1];
  assign code = bank_code[pass_bank];

  // Load the result register after the last pass
  ibe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_shot <= '0;
      result_passes <= '0;
      result_pass_extra <= '0;
      result_pass_gap <= '0;
      result_entry_valid <= '0;
      result_score <= '0;
      result_lag <= '0;
    end else begin
      result_shot <= bank_number[pass_bank];
      result_passes <= pass_number;
      result_pass_extra <= longest_extra;
      result_pass_gap <= longest_gap;
      result_entry_valid <= list_valid;
      result_score <= list_score;
      result_lag <= list_lag;
    end
  end

endmodule
