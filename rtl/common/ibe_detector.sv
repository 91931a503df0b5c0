// Foreign pulse detector
module ibe_detector
  import ibe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [63:0] sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,

  input  logic [7:0]  det_margin,
  input  logic [7:0]  rise_min,
  input  logic [4:0]  width_max,
  input  logic [7:0]  floor_init,

  output logic        mask_valid,
  output logic        mask_bit
);

  localparam int HOLD_CYCLES = 32;
  localparam int RUN_CYCLES = WINDOW_WORDS + HOLD_CYCLES;

  logic                 detector_clk;
  logic                 running;
  logic [9:0]           run_count;

  logic [7:0][7:0]      magnitude;
  logic [10:0]          magnitude_sum;
  logic [7:0]           margin_now;
  logic [7:0]           rise_now;
  logic [7:0][7:0]      previous_magnitude;
  logic [7:0][8:0]      excess;
  logic [7:0]           step;
  logic [7:0][8:0]      level_excess;
  logic [7:0]           level_step;
  logic [7:0]           level_mean;
  logic                 level_valid;
  logic                 level_first;
  logic                 level_last;

  logic [7:0]           margin;
  logic [7:0]           rise;
  logic [4:0]           width;
  logic [11:0]          floor_level;
  logic [7:0]           last_magnitude;

  logic [7:0]           high;
  logic [7:0]           rising;
  logic                 any_high;
  logic                 any_rising;
  logic signed [12:0]   floor_difference;
  logic [11:0]          floor_step;
  logic [11:0]          floor_next;

  logic                 cycle_valid;
  logic                 cycle_first;
  logic                 cycle_last;
  logic                 cycle_high;
  logic                 cycle_rising;

  logic                 pulse_open;
  logic [5:0]           pulse_length;
  logic                 pulse_rising;
  logic                 length_fits;
  logic                 longer_fits;
  logic                 single_fits;
  logic                 foreign_at_low;
  logic                 foreign_at_last;
  logic                 mark_previous;
  logic                 mark_current;
  logic                 hold_shift;
  logic [HOLD_CYCLES-1:0] hold_line;

  // Gate the clock outside the window and the hold flush
  ibe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sample_valid || level_valid || cycle_valid || running),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // Take the sample magnitudes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      magnitude[j] = sample[8*j+7] ? 8'(-sample[8*j +: 8]) : sample[8*j +: 8];
    end
  end

  // Add them as a tree of pairs. The tree takes the ones' complement of a
  // negative sample and adds the count of negative samples at its root,
  // which keeps eight incrementers off the path.
  always_comb begin
    logic [7:0][6:0]  inverted;
    logic [3:0]       negative_count;
    logic [3:0][7:0]  pair_sum;
    logic [1:0][8:0]  quad_sum;

    negative_count = '0;
    for (int j = 0; j < 8; j++) begin
      inverted[j] = sample[8*j+7] ? ~sample[8*j +: 7] : sample[8*j +: 7];
      negative_count = negative_count + {3'b000, sample[8*j+7]};
    end
    for (int k = 0; k < 4; k++) begin
      pair_sum[k] = {1'b0, inverted[2*k]} + {1'b0, inverted[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      quad_sum[k] = {1'b0, pair_sum[2*k]} + {1'b0, pair_sum[2*k+1]};
    end
    magnitude_sum = 11'(quad_sum[0]) + 11'(quad_sum[1]) + 11'(negative_count);
  end

  // Compare each magnitude with the margin and the previous sample. A
  // magnitude is at most 128, so |x| > min(255, F / 16 + margin) is the same
  // test as |x| - margin > F / 16, which keeps the adder out of the floor loop.
  assign margin_now = sample_first ? det_margin : margin;
  assign rise_now = sample_first ? rise_min : rise;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j == 0) begin
        previous_magnitude[j] = sample_first ? 8'd0 : last_magnitude;
      end else begin
        previous_magnitude[j] = magnitude[j-1];
      end
      excess[j] = {1'b0, magnitude[j]} - {1'b0, margin_now};
      step[j] = {1'b0, magnitude[j]} >= {1'b0, previous_magnitude[j]} + {1'b0, rise_now};
    end
  end

  // Register the level stage
  always_ff @(posedge detector_clk) begin
    if (sample_valid) begin
      level_excess <= excess;
      level_step <= step;
      level_mean <= magnitude_sum[10:3];
    end
  end

  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      last_magnitude <= '0;
    end else if (sample_valid) begin
      last_magnitude <= magnitude[7];
    end
  end

  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      level_valid <= 1'b0;
      level_first <= 1'b0;
      level_last <= 1'b0;
    end else begin
      level_valid <= sample_valid;
      level_first <= sample_valid && sample_first;
      level_last <= sample_valid && sample_last;
    end
  end

  // Find high and rising samples
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      high[j] = $signed({level_excess[j][8], level_excess[j]}) > $signed({2'b00, floor_level[11:4]});
      rising[j] = high[j] && level_step[j];
    end
  end

  assign any_high = |high;
  assign any_rising = |rising;

  // Track the floor in cycles without a high sample
  assign floor_difference = $signed({1'b0, level_mean, 4'b0000}) - $signed({1'b0, floor_level});
  assign floor_step = 12'(floor_difference >>> 4);
  assign floor_next = floor_level + floor_step;

  // Judge a pulse that closes in this cycle
  assign length_fits = pulse_length <= {1'b0, width};
  assign longer_fits = pulse_length < {1'b0, width};
  assign single_fits = width != 5'd0;
  assign foreign_at_low = cycle_valid && pulse_open && !cycle_high && pulse_rising && length_fits;
  assign foreign_at_last = cycle_valid && cycle_high && cycle_last && (pulse_open ? (pulse_rising && longer_fits) : (cycle_rising && single_fits));
  assign mark_previous = foreign_at_low || (foreign_at_last && pulse_open);
  assign mark_current = foreign_at_last;

  // Sample the detector registers at the window's first cycle
  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      margin <= RESET_DET_MARGIN;
      rise <= RESET_RISE_MIN;
      width <= RESET_WIDTH_MAX;
    end else if (sample_valid && sample_first) begin
      margin <= det_margin;
      rise <= rise_min;
      width <= width_max;
    end
  end

  // Update the floor
  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      floor_level <= '0;
    end else if (sample_valid && sample_first) begin
      floor_level <= {floor_init, 4'b0000};
    end else if (level_valid && !any_high) begin
      floor_level <= floor_next;
    end
  end

  // Register the cycle's flags for the pulse tracker, which keeps the
  // floor loop short
  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_last <= 1'b0;
      cycle_high <= 1'b0;
      cycle_rising <= 1'b0;
    end else begin
      cycle_valid <= level_valid;
      cycle_first <= level_valid && level_first;
      cycle_last <= level_valid && level_last;
      cycle_high <= level_valid && any_high;
      cycle_rising <= any_rising;
    end
  end

  // Track the pulse, and start every window with none open
  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      pulse_open <= 1'b0;
      pulse_length <= '0;
      pulse_rising <= 1'b0;
    end else begin
      if (cycle_valid) begin
        pulse_open <= cycle_high && !cycle_last;
        if (cycle_high && !pulse_open) begin
          pulse_length <= 6'd1;
          pulse_rising <= cycle_rising;
        end else if (cycle_high && pulse_length != 6'd32) begin
          pulse_length <= pulse_length + 6'd1;
        end
      end
      if (level_valid && level_first) begin
        pulse_open <= 1'b0;
      end
    end
  end

  // Count the window and the hold flush
  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      run_count <= '0;
    end else if (cycle_valid && cycle_first) begin
      running <= 1'b1;
      run_count <= 10'd1;
    end else if (running) begin
      run_count <= run_count + 10'd1;
      if (run_count == 10'(RUN_CYCLES - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // Hold each cycle's mask bit for 32 cycles. A foreign pulse marks its own
  // cycles when it closes, at most 31 cycles after its first.
  assign hold_shift = cycle_valid || running;

  always_ff @(posedge detector_clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_line <= '0;
    end else if (hold_shift) begin
      hold_line[0] <= mark_current;
      for (int k = 1; k < HOLD_CYCLES; k++) begin
        hold_line[k] <= hold_line[k-1] || (mark_previous && pulse_length > 6'(k - 1));
      end
    end
  end

  // Release the oldest mask bit
  assign mask_valid = running && run_count >= 10'(HOLD_CYCLES);
  assign mask_bit = hold_line[HOLD_CYCLES-1];

endmodule
