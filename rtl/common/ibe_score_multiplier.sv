// Score multiplier
module ibe_score_multiplier
  import ibe_pkg::*;
#(
  parameter logic [23:0] CARRY_KEPT = '1
) (
  input  logic [13:0]           magnitude,
  input  logic [COUNT_BITS-1:0] chips,
  output logic [23:0]           sum,
  output logic [23:0]           carry
);

  localparam int DIGITS = 8;
  localparam int SIGNED_DIGITS = DIGITS - 1;

  // Rows 0 to 6 carry their sign as an inverted top bit, which adds 2^15 to
  // each; this row takes those offsets back, modulo 2^24.
  localparam logic [23:0] OFFSET = 24'(-(((4 ** SIGNED_DIGITS) - 1) / 3) * 32768);

  // Mark the bits that each row can set
  function automatic logic [64*(DIGITS+1)-1:0] live_bits();
    logic [64*(DIGITS+1)-1:0] live;
    live = '0;
    for (int digit = 0; digit < SIGNED_DIGITS; digit++) begin
      live[64*digit +: 64] = 64'hffff << (2 * digit);
      if (digit > 0) begin
        live[64*digit + 2*digit - 2] = 1'b1;
      end
    end
    live[64*(DIGITS-1) +: 64] = (64'h7fff << (2 * DIGITS - 2)) | (64'd1 << (2 * DIGITS - 4));
    live[64*DIGITS +: 64] = 64'(OFFSET);
    return live;
  endfunction

  logic [15:0] reciprocal;
  logic [16:0] extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [14:0] multiple [DIGITS];
  logic [23:0] rows [DIGITS+1];

  ibe_reciprocal u_reciprocal (
    .chips      (chips),
    .reciprocal (reciprocal)
  );

  // Recode the reciprocal in radix-4 digits
  assign extended = {reciprocal, 1'b0};

  for (genvar digit = 0; digit < SIGNED_DIGITS; digit++) begin : g_digit
    logic [2:0] window;

    assign window = extended[2*digit +: 3];
    assign one[digit] = window[1] ^ window[0];
    assign two[digit] = (window == 3'b100) || (window == 3'b011);
    assign negative[digit] = window[2] && !(window[1] && window[0]);
  end

  // Fold bit 15 into the top digit, which then lies between 0 and +2, because
  // only 32768 has that bit set
  assign one[DIGITS-1] = extended[15] ^ extended[14];
  assign two[DIGITS-1] = extended[16] || (extended[15] && extended[14]);
  assign negative[DIGITS-1] = 1'b0;

  // Select the partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_multiple
    assign multiple[digit] = ({15{one[digit]}} & {1'b0, magnitude})
                           | ({15{two[digit]}} & {magnitude, 1'b0});
  end

  // Place signed rows with the previous row's increment in their free low bits
  for (genvar digit = 0; digit < SIGNED_DIGITS; digit++) begin : g_row
    logic [23:0] body;
    logic [23:0] increment;

    assign body = 24'({!negative[digit], multiple[digit] ^ {15{negative[digit]}}}) << (2 * digit);
    if (digit > 0) begin : g_increment
      assign increment = 24'(negative[digit-1]) << (2 * digit - 2);
    end else begin : g_first
      assign increment = '0;
    end
    assign rows[digit] = body | increment;
  end

  assign rows[DIGITS-1] = (24'(multiple[DIGITS-1]) << (2 * DIGITS - 2))
                        | (24'(negative[DIGITS-2]) << (2 * DIGITS - 4));
  assign rows[DIGITS] = OFFSET;

  // Reduce the partial products
  ibe_csa_tree #(
    .ROWS       (DIGITS + 1),
    .WIDTH      (24),
    .INJECT     (0),
    .LIVE       (live_bits()),
    .CARRY_KEPT (64'(CARRY_KEPT))
  ) u_tree (
    .rows       (rows),
    .inject     (1'b0),
    .sum        (sum),
    .carry      (carry)
  );

endmodule
