// Clean chip counter
module ibe_clean_count
  import ibe_pkg::*;
(
  input  logic [TAP_SAMPLES-1:0]        tap_clean,
  output logic [COUNT_BITS*LANES-1:0]   chips
);

  // Taps that every lane of one parity reads, and those left to each lane
  localparam int COMMON = CODE_CHIPS + 1 - LANES / 2;
  localparam int COMMON_ROWS = (COMMON + 3) / 2;
  localparam int EDGE = LANES / 2 - 1;
  localparam int EDGE_ROWS = (EDGE + 1) / 2;

  logic [COUNT_BITS-1:0] common_sum [2];
  logic [COUNT_BITS-1:0] common_carry [2];

  // Count the shared taps of each parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic [COMMON-1:0]     common_clean;
    logic [COUNT_BITS-1:0] common_row [COMMON_ROWS];

    for (genvar tap = 0; tap < COMMON; tap++) begin : g_tap
      assign common_clean[tap] = tap_clean[LANES-2+parity+2*tap];
    end

    for (genvar row = 0; row < COMMON_ROWS; row++) begin : g_row
      assign common_row[row] = COUNT_BITS'(common_clean[row]);
    end

    ibe_csa_tree #(
      .ROWS   (COMMON_ROWS),
      .WIDTH  (COUNT_BITS),
      .INJECT (COMMON - COMMON_ROWS),
      .LIVE   ({COMMON_ROWS{64'h1}})
    ) u_tree (
      .rows   (common_row),
      .inject (common_clean[COMMON-1:COMMON_ROWS]),
      .sum    (common_sum[parity]),
      .carry  (common_carry[parity])
    );
  end

  // Add each lane's own taps below and above the shared ones
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PARITY = lane % 2;
    localparam int BELOW = (LANES - 2 + PARITY - lane) / 2;

    logic [EDGE-1:0]       edge_clean;
    logic [COUNT_BITS-1:0] lane_row [2+EDGE_ROWS];
    logic [COUNT_BITS-1:0] lane_sum;
    logic [COUNT_BITS-1:0] lane_carry;

    for (genvar tap = 0; tap < EDGE; tap++) begin : g_edge
      if (tap < BELOW) begin : g_below
        assign edge_clean[tap] = tap_clean[lane+2*tap];
      end else begin : g_above
        assign edge_clean[tap] = tap_clean[CODE_SAMPLES+PARITY+2*(tap-BELOW)];
      end
    end

    assign lane_row[0] = common_sum[PARITY];
    assign lane_row[1] = common_carry[PARITY];
    for (genvar row = 0; row < EDGE_ROWS; row++) begin : g_row
      assign lane_row[2+row] = COUNT_BITS'(edge_clean[row]);
    end

    if (EDGE > EDGE_ROWS) begin : g_inject
      ibe_csa_tree #(
        .ROWS   (2 + EDGE_ROWS),
        .WIDTH  (COUNT_BITS),
        .INJECT (EDGE - EDGE_ROWS),
        .LIVE   ({{EDGE_ROWS{64'h1}}, {2{64'h3f}}})
      ) u_tree (
        .rows   (lane_row),
        .inject (edge_clean[EDGE-1:EDGE_ROWS]),
        .sum    (lane_sum),
        .carry  (lane_carry)
      );
    end else begin : g_rows
      ibe_csa_tree #(
        .ROWS   (2 + EDGE_ROWS),
        .WIDTH  (COUNT_BITS),
        .INJECT (0),
        .LIVE   ({{EDGE_ROWS{64'h1}}, {2{64'h3f}}})
      ) u_tree (
        .rows   (lane_row),
        .inject (1'b0),
        .sum    (lane_sum),
        .carry  (lane_carry)
      );
    end

    assign chips[COUNT_BITS*lane +: COUNT_BITS] = lane_sum + lane_carry;
  end

endmodule
