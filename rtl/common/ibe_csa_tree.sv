// Carry-save adder tree
module ibe_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int INJECT = 0,
  parameter logic [64*ROWS-1:0] LIVE = '1,
  parameter logic [63:0] SUM_KEPT = '1,
  parameter logic [63:0] CARRY_KEPT = '1
) (
  input  logic [WIDTH-1:0]                      rows [ROWS],
  input  logic [(INJECT > 0 ? INJECT : 1)-1:0]  inject,
  output logic [WIDTH-1:0]                      sum,
  output logic [WIDTH-1:0]                      carry
);

  // LIVE marks the bits of each input row that can be 1. The plan follows
  // them down the tree, so that a bit position with two live bits passes
  // both on where the carry row has room, rather than spending a half adder.
  localparam int QUERY_MASK = 0;
  localparam int QUERY_CARRIED = 1;
  localparam int QUERY_INJECT = 2;

  localparam int NONE = 0;
  localparam int ONE = 1;
  localparam int TWO = 2;
  localparam int HALF = 3;
  localparam int FULL = 4;

  // Plan the tree and answer one question about it: the live bits of a row,
  // the bits of a group's carry row that come from an adder below, or the
  // injected bit that a group takes
  function automatic logic [63:0] plan(int query, int level, int index);
    logic [63:0] mask [ROWS];
    logic [63:0] next [ROWS];
    logic [63:0] sum_mask;
    logic [63:0] carry_mask;
    logic [63:0] carried_mask;
    int          count;
    int          groups;
    int          injected;
    int          live;
    int          kind;
    logic        busy;

    for (int row = 0; row < ROWS; row++) begin
      mask[row] = LIVE[64*row +: 64];
      if (WIDTH < 64) begin
        mask[row] = mask[row] & ((64'd1 << WIDTH) - 64'd1);
      end
    end
    count = ROWS;
    injected = 0;

    for (int step = 0; step < 64; step++) begin
      if (step == level && query == QUERY_MASK) begin
        return (index < count) ? mask[index] : 64'd0;
      end
      groups = count / 3;
      for (int row = 0; row < ROWS; row++) begin
        next[row] = 64'd0;
      end

      for (int group = 0; group < groups; group++) begin
        sum_mask = 64'd0;
        carry_mask = 64'd0;
        carried_mask = 64'd0;
        busy = 1'b0;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          live = int'(mask[3*group][bit_index]) + int'(mask[3*group+1][bit_index])
               + int'(mask[3*group+2][bit_index]);
          if (live == 3) begin
            kind = FULL;
          end else if (live == 2) begin
            kind = busy ? HALF : TWO;
          end else begin
            kind = live;
          end
          if (kind != NONE) begin
            sum_mask[bit_index] = 1'b1;
          end
          if (kind == TWO) begin
            carry_mask[bit_index] = 1'b1;
          end
          if ((kind == FULL || kind == HALF) && bit_index + 1 < WIDTH) begin
            carry_mask[bit_index+1] = 1'b1;
            carried_mask[bit_index+1] = 1'b1;
          end
          busy = (kind == FULL || kind == HALF);
        end

        if (step == level && query == QUERY_CARRIED && group == index) begin
          return carried_mask;
        end
        if (!carry_mask[0] && injected < INJECT) begin
          if (step == level && query == QUERY_INJECT && group == index) begin
            return 64'(injected);
          end
          carry_mask[0] = 1'b1;
          injected++;
        end else if (step == level && query == QUERY_INJECT && group == index) begin
          return '1;
        end

        next[2*group] = sum_mask;
        next[2*group+1] = carry_mask;
      end

      for (int row = 3 * groups; row < count; row++) begin
        next[row-groups] = mask[row];
      end
      count = count - groups;
      for (int row = 0; row < ROWS; row++) begin
        mask[row] = next[row];
      end
    end
    return 64'd0;
  endfunction

  // Levels down to two rows
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int step = 0; step < 64; step++) begin
      if (count > 2) begin
        count = count - count / 3;
        levels++;
      end
    end
    return levels;
  endfunction

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  // Stop elaboration where the caller drops an output bit that can be set
  if ((plan(QUERY_MASK, LEVELS, 0) & ~SUM_KEPT) != 64'd0
      || (plan(QUERY_MASK, LEVELS, 1) & ~CARRY_KEPT) != 64'd0) begin : g_kept_check
    ibe_csa_tree_output_bit_dropped u_kept_check ();
  end

  // Split the rows of every level for the simulator, as each level reads the
  // one below it in the same array.
  logic [WIDTH-1:0] stage [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign stage[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam logic [63:0] FIRST_LIVE = plan(QUERY_MASK, level, 3 * group);
      localparam logic [63:0] SECOND_LIVE = plan(QUERY_MASK, level, 3 * group + 1);
      localparam logic [63:0] THIRD_LIVE = plan(QUERY_MASK, level, 3 * group + 2);
      localparam logic [63:0] CARRIED = plan(QUERY_CARRIED, level, group);
      localparam int SLOT = int'(plan(QUERY_INJECT, level, group));

      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] sum_row;
      logic [WIDTH-1:0] carry_row;
      logic [WIDTH:0]   carry_out;

      assign first = stage[level][3*group];
      assign second = stage[level][3*group+1];
      assign third = stage[level][3*group+2];
      assign carry_out[0] = 1'b0;

      for (genvar position = 0; position < WIDTH; position++) begin : g_bit
        localparam int LIVE_BITS = int'(FIRST_LIVE[position]) + int'(SECOND_LIVE[position])
                                 + int'(THIRD_LIVE[position]);
        localparam int KIND = (LIVE_BITS == 3) ? FULL
                            : (LIVE_BITS == 2) ? (CARRIED[position] ? HALF : TWO)
                            : LIVE_BITS;

        logic lower;
        logic upper;

        // Pick the live bits of a partly filled position in row order
        if (FIRST_LIVE[position]) begin : g_first
          assign lower = first[position];
          assign upper = SECOND_LIVE[position] ? second[position] : third[position];
        end else if (SECOND_LIVE[position]) begin : g_second
          assign lower = second[position];
          assign upper = third[position];
        end else begin : g_third
          assign lower = third[position];
          assign upper = 1'b0;
        end

        // Add three bits, add two, or pass them on
        if (KIND == FULL) begin : g_full
          logic half;

          assign half = first[position] ^ second[position];
          assign sum_row[position] = half ^ third[position];
          assign carry_out[position+1] = (first[position] & second[position])
                                       | (half & third[position]);
        end else if (KIND == HALF) begin : g_half
          assign sum_row[position] = lower ^ upper;
          assign carry_out[position+1] = lower & upper;
        end else if (KIND == NONE) begin : g_none
          assign sum_row[position] = 1'b0;
          assign carry_out[position+1] = 1'b0;
        end else begin : g_pass
          assign sum_row[position] = lower;
          assign carry_out[position+1] = 1'b0;
        end

        // Fill the carry row from below, from a passed pair or by injection
        if (CARRIED[position]) begin : g_carried
          assign carry_row[position] = carry_out[position];
        end else if (KIND == TWO) begin : g_paired
          assign carry_row[position] = upper;
        end else if (position == 0 && SLOT >= 0) begin : g_injected
          assign carry_row[position] = inject[SLOT];
        end else begin : g_empty
          assign carry_row[position] = 1'b0;
        end
      end

      assign stage[level+1][2*group] = sum_row;
      assign stage[level+1][2*group+1] = carry_row;
    end

    // Pass the remaining rows on
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stage[level+1][row-GROUPS] = stage[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  if (ROWS > 1) begin : g_two
    assign carry = stage[LEVELS][1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
