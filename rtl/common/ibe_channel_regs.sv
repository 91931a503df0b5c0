// Channel configuration registers
module ibe_channel_regs
  import ibe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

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

  logic write_request;
  logic register_clk;

  // Register the write strobe
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= cfg_write;
    end
  end

  // Write the registers in the cycle after the strobe, from the bus, which
  // the top holds from one write to the next. The gate also runs during
  // reset, so that the registers take their reset values in simulation too.
  ibe_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_request || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge reset_n) begin
    if (!reset_n) begin
      det_margin <= RESET_DET_MARGIN;
      rise_min <= RESET_RISE_MIN;
      width_max <= RESET_WIDTH_MAX;
      floor_init <= RESET_FLOOR_INIT;
      min_chips <= RESET_MIN_CHIPS;
      score_min <= RESET_SCORE_MIN;
      erase_threshold <= RESET_ERASE_THRESHOLD;
    end else begin
      case (cfg_address)
        ADDR_DET_MARGIN[3:0]:      det_margin <= cfg_data[7:0];
        ADDR_RISE_MIN[3:0]:        rise_min <= cfg_data[7:0];
        ADDR_WIDTH_MAX[3:0]:       width_max <= cfg_data[4:0];
        ADDR_FLOOR_INIT[3:0]:      floor_init <= cfg_data[7:0];
        ADDR_MIN_CHIPS[3:0]:       min_chips <= cfg_data[5:0];
        ADDR_SCORE_MIN[3:0]:       score_min <= cfg_data;
        ADDR_ERASE_THRESHOLD[3:0]: erase_threshold <= cfg_data[7:0];
        default:                   ;
      endcase
    end
  end

  // Check that the top holds the bus through the cycle in which the registers take it
  hold_bus: assert property (@(posedge clk) disable iff (!reset_n)
    !write_request || (cfg_address == $past(cfg_address) && cfg_data == $past(cfg_data)))
    else $error("cfg_address or cfg_data changed in the cycle after cfg_write");

endmodule
