// Channel input registers
module ibe_channel_input
  import ibe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  output logic                          reset_n,

  input  logic [63:0]                   in_sample,
  input  logic                          shot_start,
  input  logic [31:0]                   shot_code,
  input  logic [SHOT_BITS-1:0]          shot_number,

  output logic [63:0]                   sample,
  output logic                          sample_valid,
  output logic                          sample_first,
  output logic                          sample_last,
  output logic                          blank_next,
  output logic                          window_bank,
  output logic [1:0][31:0]              bank_code,
  output logic [1:0][SHOT_BITS-1:0]     bank_number
);

  // Window word t is on in_sample 4 + t cycles after the shot_start cycle.
  // The timer counts from 0 two cycles after that cycle.
  localparam int SAMPLE_LEAD = 2;
  localparam int LAST_SAMPLE = SAMPLE_LEAD + WINDOW_WORDS - 1;
  localparam int LAST_BLANK = WINDOW_WORDS - 2;

  logic                 reset_retimed;
  logic                 shot_started;
  logic                 window_timing;
  logic [9:0]           window_cycle;
  logic                 capture_window;
  logic                 sample_clk;
  logic                 bank_clk;
  logic                 window_clk;

  // Retime the reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_retimed <= 1'b0;
    end else begin
      reset_retimed <= 1'b1;
    end
  end

  // Bypass the retiming flop in test mode
  assign reset_n = test_mode ? rst_n : reset_retimed;

  // Register the shot strobe
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shot_started <= 1'b0;
    end else begin
      shot_started <= shot_start;
    end
  end

  // Time the window from the shot start, clocked only from the strobe to the window's end
  ibe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shot_started || window_timing || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge reset_n) begin
    if (!reset_n) begin
      window_timing <= 1'b0;
      window_cycle <= '0;
    end else begin
      if (shot_started) begin
        window_timing <= 1'b1;
        window_cycle <= '0;
      end else if (window_timing) begin
        window_cycle <= window_cycle + 10'd1;
        if (window_cycle == 10'(LAST_SAMPLE)) begin
          window_timing <= 1'b0;
        end
      end
    end
  end

  // Decode the window cycles
  assign capture_window = window_timing && window_cycle >= 10'(SAMPLE_LEAD) && window_cycle <= 10'(LAST_SAMPLE);
  assign blank_next = !(shot_started || (window_timing && window_cycle <= 10'(LAST_BLANK)));

  // Flag the registered window words
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= capture_window;
      sample_first <= capture_window && window_cycle == 10'(SAMPLE_LEAD);
      sample_last <= capture_window && window_cycle == 10'(LAST_SAMPLE);
    end
  end

  // Register the samples during the window only
  ibe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (capture_window),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= in_sample;
  end

  // Hold the shot's code and number with its bank. The bank toggles at
  // every shot start and not with the shot number, because a restart numbers
  // from 0 again while the last shot's passes may still read its bank. The
  // code and number are taken from the ports in the cycle after the strobe,
  // since the top holds them from one shot start to the next.
  ibe_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (shot_started || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge reset_n) begin
    if (!reset_n) begin
      window_bank <= 1'b0;
      bank_code <= '0;
      bank_number <= '0;
    end else begin
      window_bank <= !window_bank;
      bank_code[!window_bank] <= shot_code;
      bank_number[!window_bank] <= shot_number;
    end
  end

  // Check that the top holds the broadcast through the cycle in which the bank takes it. Both
  // checks also wait for rst_n, since a start with rst_n low from the first instant leaves
  // reset_n high until the first edge.
  hold_shot: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    !shot_started || (shot_code == $past(shot_code) && shot_number == $past(shot_number)))
    else $error("shot_code or shot_number changed in the cycle after shot_start");

  // Check that every captured word is one that the top registered with fe_blank low. The
  // top's sample register loads only then, and fe_blank is blank_next two registers on.
  hold_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    !capture_window || $past(!blank_next, 3))
    else $error("window word captured without fe_blank low at the top");

endmodule
