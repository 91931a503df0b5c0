// Channel configuration registers
module ibe_channel_regs
  import ibe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cfg_write,
  input  logic [3:0]  cfg_address,
  input  logic [17:0] cfg_data,

  output logic [7:0]  det_margin,
  output logic [7:0]  rise_min,
  output logic [4:0]  width_max,
  output logic [7:0]  floor_init,
  output logic [5:0]  min_chips,
  output logic [17:0] score_min,
  output logic [7:0]  erase_threshold
);

  logic        write_request;
  logic [3:0]  write_address;
  logic [17:0] write_data;

  // Register the write bus at the edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_request <= cfg_write;
      write_address <= cfg_address;
      write_data <= cfg_data;
    end
  end

  // Write the registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      det_margin <= RESET_DET_MARGIN;
      rise_min <= RESET_RISE_MIN;
      width_max <= RESET_WIDTH_MAX;
      floor_init <= RESET_FLOOR_INIT;
      min_chips <= RESET_MIN_CHIPS;
      score_min <= RESET_SCORE_MIN;
      erase_threshold <= RESET_ERASE_THRESHOLD;
    end else if (write_request) begin
      case (write_address)
        ADDR_DET_MARGIN[3:0]:      det_margin <= write_data[7:0];
        ADDR_RISE_MIN[3:0]:        rise_min <= write_data[7:0];
        ADDR_WIDTH_MAX[3:0]:       width_max <= write_data[4:0];
        ADDR_FLOOR_INIT[3:0]:      floor_init <= write_data[7:0];
        ADDR_MIN_CHIPS[3:0]:       min_chips <= write_data[5:0];
        ADDR_SCORE_MIN[3:0]:       score_min <= write_data;
        ADDR_ERASE_THRESHOLD[3:0]: erase_threshold <= write_data[7:0];
        default:                   ;
      endcase
    end
  end

endmodule
