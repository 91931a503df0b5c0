// Channel partition
module ibe_channel
  import ibe_pkg::*;
(
  input  logic                        sample_clk,
  input  logic                        rst_n,
  input  logic                        bist_rst_n,

  // samples and shot broadcast
  input  logic [63:0]                 in_sample,
  input  logic                        shot_start,
  input  logic [31:0]                 shot_code,
  input  logic [SHOT_BITS-1:0]        shot_number,

  // configuration write bus
  input  logic                        cfg_write,
  input  logic [3:0]                  cfg_address,
  input  logic [17:0]                 cfg_data,

  // front end
  output logic [5:0]                  gain,
  output logic                        blank,

  // result register
  output logic                        result_valid,
  output logic [SHOT_BITS-1:0]        result_shot,
  output logic [1:0]                  result_passes,
  output logic [6:0]                  result_pass_extra,
  output logic [4:0]                  result_pass_gap,
  output logic [ENTRIES-1:0]          result_entry_valid,
  output logic [ENTRIES*SCORE_BITS-1:0] result_score,
  output logic [ENTRIES*LAG_BITS-1:0] result_lag,

  // memory BIST bus
  input  logic                        bist_enable,
  input  logic                        bist_write,
  input  logic                        bist_read,
  input  logic [8:0]                  bist_address,
  input  logic                        bist_data,
  input  logic                        bist_wide,
  input  logic                        bist_clear,
  output logic                        bist_fail,

  // scan
  input  logic [CHANNEL_CHAINS-1:0]   scan_in,
  output logic [CHANNEL_CHAINS-1:0]   scan_out,
  input  logic                        scan_en,
  input  logic                        test_mode
);

endmodule
