// numbat-ibe top level
module ibe_top
  import ibe_pkg::*;
(
  // sample domain, west edge
  input  logic                   sample_clk,
  input  logic                   sample_rst_n,
  input  logic [63:0]            fe_sample0,
  input  logic [63:0]            fe_sample1,
  input  logic [63:0]            fe_sample2,
  input  logic [63:0]            fe_sample3,
  output logic [5:0]             fe_gain0,
  output logic [5:0]             fe_gain1,
  output logic [5:0]             fe_gain2,
  output logic [5:0]             fe_gain3,
  output logic [3:0]             fe_blank,

  // link domain, east edge
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  output logic [63:0]            echo_data,
  output logic                   echo_valid,
  input  logic                   echo_ready,
  input  logic [31:0]            cfg_data,
  input  logic                   cfg_valid,
  output logic                   cfg_ready,

  // test
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

endmodule
