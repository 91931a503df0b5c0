// Correlator lane
module ibe_lane
  import ibe_pkg::*;
(
  input  logic                          clk,

  input  logic [9*CODE_CHIPS-1:0]       chip_sum,
  input  logic [CODE_CHIPS-1:0]         code,
  input  logic [COUNT_BITS-1:0]         minus_chips,
  input  logic [COUNT_BITS-1:0]         chips,
  input  logic [COUNT_BITS-1:0]         min_chips,
  input  logic                          in_range,

  output logic [SCORE_BITS-1:0]         score
);

  localparam int SUM_BITS = 15;
  localparam int SUM_OFFSET = 256 * CODE_CHIPS;
  localparam int DROPPED = 6;

  // Tree output bits that can be set. The others are always 0 and get no
  // register; the trees stop elaboration if their plan changes that.
  localparam logic [SUM_BITS-1:0] SUM_KEPT = 15'h3fff;
  localparam logic [SUM_BITS-1:0] CARRY_KEPT = 15'h3ff6;
  localparam logic [23:0] PRODUCT_CARRY_KEPT = 24'hfffbbf;

  logic [SUM_BITS-1:0]   chip_row [CODE_CHIPS+1];
  logic [SUM_BITS-1:0]   tree_sum;
  logic [SUM_BITS-1:0]   tree_carry;

  logic [13:0]           sum_a;
  logic [13:4]           carry_high_a;
  logic [2:1]            carry_low_a;
  logic [COUNT_BITS-1:0] chips_a;

  logic [SUM_BITS-1:0]   offset_sum;
  logic                  positive;
  logic                  enough;
  logic [13:0]           magnitude;
  logic [23:0]           product_sum;
  logic [23:0]           product_carry;
  logic [DROPPED:0]      low_sum;

  logic [23:DROPPED]     sum_b;
  logic [23:11]          carry_high_b;
  logic [9:7]            carry_low_b;
  logic [23:DROPPED]     carry_b;
  logic                  low_carry_b;
  logic                  scored_b;
  logic [23:DROPPED]     product;

  // Sign the chips and offset each by 256. A chip of code bit 0 is inverted
  // whether clean or not; the +1 of every such chip comes back as the count
  // of minus chips, and an erased chip then adds nothing.
  for (genvar chip = 0; chip < CODE_CHIPS; chip++) begin : g_chip
    logic [8:0] value;

    assign value = chip_sum[9*chip +: 9] ^ {9{!code[chip]}};
    assign chip_row[chip] = SUM_BITS'({!value[8], value[7:0]});
  end

  assign chip_row[CODE_CHIPS] = SUM_BITS'(minus_chips);

  // Sum the chips
  ibe_csa_tree #(
    .ROWS       (CODE_CHIPS + 1),
    .WIDTH      (SUM_BITS),
    .INJECT     (0),
    .LIVE       ({64'h3f, {CODE_CHIPS{64'h1ff}}}),
    .SUM_KEPT   (64'(SUM_KEPT)),
    .CARRY_KEPT (64'(CARRY_KEPT))
  ) u_sum_tree (
    .rows       (chip_row),
    .inject     (1'b0),
    .sum        (tree_sum),
    .carry      (tree_carry)
  );

  // Stage A registers
  always_ff @(posedge clk) begin
    sum_a <= tree_sum[13:0];
    carry_high_a <= tree_carry[13:4];
    carry_low_a <= tree_carry[2:1];
    chips_a <= chips;
  end

  // Resolve the sum, which holds S + 8192
  assign offset_sum = {1'b0, sum_a} + {1'b0, carry_high_a, 1'b0, carry_low_a, 1'b0};
  assign positive = offset_sum > SUM_BITS'(SUM_OFFSET);
  assign magnitude = {offset_sum[14], offset_sum[12:0]};

  // A lag with no clean chip sums to 0 and never scores, so a MIN_CHIPS of 0
  // needs no test of its own
  assign enough = chips_a >= min_chips;

  // Multiply by the reciprocal
  ibe_score_multiplier #(
    .CARRY_KEPT (PRODUCT_CARRY_KEPT)
  ) u_multiplier (
    .magnitude (magnitude),
    .chips     (chips_a),
    .sum       (product_sum),
    .carry     (product_carry)
  );

  // Keep only the carry out of the bits that the shift drops
  assign low_sum = {1'b0, product_sum[DROPPED-1:0]} + {1'b0, product_carry[DROPPED-1:0]};

  // Stage B registers
  always_ff @(posedge clk) begin
    sum_b <= product_sum[23:DROPPED];
    carry_high_b <= product_carry[23:11];
    carry_low_b <= product_carry[9:7];
    low_carry_b <= low_sum[DROPPED];
    scored_b <= positive && enough;
  end

  // Normalize and mask the score
  assign carry_b = {carry_high_b, 1'b0, carry_low_b, 1'b0};
  assign product = sum_b + carry_b + (24-DROPPED)'(low_carry_b);

  always_ff @(posedge clk) begin
    if (scored_b && in_range) begin
      score <= product;
    end else begin
      score <= '0;
    end
  end

endmodule
