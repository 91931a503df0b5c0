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

  // result beats
  output logic                            result_valid,
  output logic [RESULT_BITS-1:0]          result_data
);

  // At K = 4 a word is read every second cycle, so the read counter has
  // one more bit than the word address.
  localparam int STEP_BITS = (LANES == 8) ? 0 : 1;
  localparam int READ_CYCLES = WINDOW_SAMPLES / LANES;
  localparam logic [8+STEP_BITS:0] READ_ONE = 1;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam logic [ENTRY_BITS-1:0] ENTRY_LAST = ENTRY_BITS'(ENTRIES - 1);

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
  logic                     sending;
  logic [ENTRY_BITS-1:0]    send_entry;

  logic                     read_final;
  logic                     start_first;
  logic                     first_bank;
  logic                     pass_end;
  logic                     run_another;
  logic                     start_next;
  logic                     finish;
  logic [6:0]               extra_now;
  logic                     send_last;
  logic                     result_clk;
  logic                     longest_clk;
  logic                     settings_clk;
  logic [RESULT_BITS-1:0]   header_beat;
  logic [RESULT_BITS-1:0]   entry_beat;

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
    end else begin
      pass_start <= start_first || start_next;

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

      // Stay busy until the last result beat, so that no pass start clears the
      // peak list while its entries are still being sent.
      if (send_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Measure pass lengths and gaps
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length_count <= '0;
      gap_count <= '0;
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
    end
  end

  // Keep the longest, clocked only at pass starts
  ibe_clock_gate u_longest_gate (
    .clk         (clk),
    .enable      (start_first || start_next || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge reset_n) begin
    if (!reset_n) begin
      longest_extra <= '0;
      longest_gap <= '0;
    end else if (start_first) begin
      longest_extra <= '0;
      longest_gap <= '0;
    end else begin
      if (extra_now > longest_extra) begin
        longest_extra <= extra_now;
      end
      if (gap_count > longest_gap) begin
        longest_gap <= gap_count;
      end
    end
  end

  // Sample the pass registers at pass 1 start
  ibe_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start_first || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      min_chips <= RESET_MIN_CHIPS;
      score_min <= RESET_SCORE_MIN;
      erase_threshold <= RESET_ERASE_THRESHOLD;
    end else begin
      min_chips <= min_chips_register;
      score_min <= score_min_register;
      erase_threshold <= erase_threshold_register;
    end
  end

  assign erase_enable = pass_number[1];
  assign code = bank_code[pass_bank];

  // Count the result beats, the header in the finish cycle and then one entry a cycle
  assign send_last = sending && send_entry == ENTRY_LAST;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sending <= 1'b0;
      send_entry <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= finish || sending;
      if (finish) begin
        sending <= 1'b1;
      end else if (send_last) begin
        sending <= 1'b0;
      end
      if (sending) begin
        send_entry <= send_entry + 1'b1;
      end
    end
  end

  // Form the beats from the pass state and the final list
  assign header_beat = RESULT_BITS'({list_valid, bank_number[pass_bank], pass_number, longest_extra, longest_gap});
  assign entry_beat = {list_lag[send_entry*LAG_BITS +: LAG_BITS], list_score[send_entry*SCORE_BITS +: SCORE_BITS]};

  // Register the beats at the partition pins
  ibe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish || sending),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= sending ? entry_beat : header_beat;
  end

endmodule
