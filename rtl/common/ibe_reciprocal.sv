// Reciprocal table
module ibe_reciprocal
  import ibe_pkg::*;
(
  input  logic [COUNT_BITS-1:0] chips,
  output logic [15:0]           reciprocal
);

  // Look up floor(32768 / n). A count of 0 is never scored.
  always_comb begin
    reciprocal = '0;
    for (int count = 1; count <= CODE_CHIPS; count++) begin
      if (chips == COUNT_BITS'(count)) begin
        reciprocal = 16'(32768 / count);
      end
    end
  end

endmodule
