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

  // result beats
  output logic                        result_valid,
  output logic [RESULT_BITS-1:0]      result_data,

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

  logic                          reset_n;

  logic [63:0]                   sample;
  logic                          sample_valid;
  logic                          sample_first;
  logic                          sample_last;
  logic                          blank_next;
  logic                          window_bank;
  logic [1:0][31:0]              bank_code;
  logic [1:0][SHOT_BITS-1:0]     bank_number;

  logic [7:0]                    det_margin;
  logic [7:0]                    rise_min;
  logic [4:0]                    width_max;
  logic [7:0]                    floor_init;
  logic [5:0]                    min_chips_register;
  logic [17:0]                   score_min_register;
  logic [7:0]                    erase_threshold_register;

  logic                          mask_valid;
  logic                          mask_bit;

  logic                          sample_write_enable;
  logic [8:0]                    sample_write_address;
  logic                          mask_write_enable;
  logic [7:0]                    mask_write_address;
  logic [15:0]                   mask_write_data;
  logic                          window_done;
  logic [1:0]                    mask_port_busy;

  logic                          pass_bank;
  logic                          read_issue;
  logic [8:0]                    read_word;
  logic                          mask_read_enable;
  logic [7:0]                    mask_read_address;
  logic [63:0]                   sample_read_data;
  logic [15:0]                   mask_read_data;

  logic                          pass_start;
  logic                          erase_enable;
  logic [31:0]                   code;
  logic [5:0]                    min_chips;
  logic [SCORE_BITS-1:0]         score_min;
  logic [7:0]                    erase_threshold;

  logic                          word_valid;
  logic [8:0]                    word_index;
  logic [63:0]                   word_sample;
  logic [7:0]                    word_mask;
  logic                          new_erasure;
  logic                          mask_update_enable;
  logic [7:0]                    mask_update_address;
  logic [15:0]                   mask_update_data;

  logic                          group_valid;
  logic                          group_last;
  logic [8*LANES-1:0]            group_samples;
  logic [LANES-1:0]              group_mask;

  logic                          score_valid;
  logic [LAG_BITS-1:0]           score_lag;
  logic [SCORE_BITS*LANES-1:0]   scores;
  logic                          score_last;

  logic [ENTRIES-1:0]            list_valid;
  logic [ENTRIES*SCORE_BITS-1:0] list_score;
  logic [ENTRIES*LAG_BITS-1:0]   list_lag;
  logic                          list_done;

  // Reject a lane count other than 4 or 8
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    ibe_lanes_must_be_4_or_8 u_lanes_check ();
  end

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  ibe_channel_input u_input (
    .clk          (sample_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .in_sample    (in_sample),
    .shot_start   (shot_start),
    .shot_code    (shot_code),
    .shot_number  (shot_number),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .blank_next   (blank_next),
    .window_bank  (window_bank),
    .bank_code    (bank_code),
    .bank_number  (bank_number)
  );

  ibe_channel_regs u_regs (
    .clk             (sample_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .det_margin      (det_margin),
    .rise_min        (rise_min),
    .width_max       (width_max),
    .floor_init      (floor_init),
    .min_chips       (min_chips_register),
    .score_min       (score_min_register),
    .erase_threshold (erase_threshold_register)
  );

  ibe_gain_blank u_gain_blank (
    .clk         (sample_clk),
    .reset_n     (reset_n),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data[5:0]),
    .blank_next  (blank_next),
    .gain        (gain),
    .blank       (blank)
  );

  ibe_detector u_detector (
    .clk          (sample_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .det_margin   (det_margin),
    .rise_min     (rise_min),
    .width_max    (width_max),
    .floor_init   (floor_init),
    .mask_valid   (mask_valid),
    .mask_bit     (mask_bit)
  );

  ibe_window_writer u_writer (
    .clk                  (sample_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample_first         (sample_first),
    .sample_last          (sample_last),
    .window_bank          (window_bank),
    .mask_valid           (mask_valid),
    .mask_bit             (mask_bit),
    .mask_port_busy       (mask_port_busy),
    .sample_write_enable  (sample_write_enable),
    .sample_write_address (sample_write_address),
    .mask_write_enable    (mask_write_enable),
    .mask_write_address   (mask_write_address),
    .mask_write_data      (mask_write_data),
    .window_done          (window_done)
  );

  ibe_sram_collar u_collar (
    .clk                  (sample_clk),
    .reset_n              (reset_n),
    .bist_rst_n           (bist_rst_n),
    .scan_en              (scan_en),
    .window_bank          (window_bank),
    .sample_write_enable  (sample_write_enable),
    .sample_write_address (sample_write_address),
    .sample_write_data    (sample),
    .mask_write_enable    (mask_write_enable),
    .mask_write_address   (mask_write_address),
    .mask_write_data      (mask_write_data),
    .pass_bank            (pass_bank),
    .sample_read_enable   (read_issue),
    .sample_read_address  (read_word),
    .mask_read_enable     (mask_read_enable),
    .mask_read_address    (mask_read_address),
    .mask_update_enable   (mask_update_enable),
    .mask_update_address  (mask_update_address),
    .mask_update_data     (mask_update_data),
    .mask_port_busy       (mask_port_busy),
    .sample_read_data     (sample_read_data),
    .mask_read_data       (mask_read_data),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_wide            (bist_wide),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail)
  );

  ibe_pass_control u_pass_control (
    .clk                      (sample_clk),
    .reset_n                  (reset_n),
    .scan_en                  (scan_en),
    .window_done              (window_done),
    .window_bank              (window_bank),
    .bank_code                (bank_code),
    .bank_number              (bank_number),
    .min_chips_register       (min_chips_register),
    .score_min_register       (score_min_register),
    .erase_threshold_register (erase_threshold_register),
    .pass_bank                (pass_bank),
    .read_issue               (read_issue),
    .read_word                (read_word),
    .mask_read_enable         (mask_read_enable),
    .mask_read_address        (mask_read_address),
    .pass_start               (pass_start),
    .erase_enable             (erase_enable),
    .code                     (code),
    .min_chips                (min_chips),
    .score_min                (score_min),
    .erase_threshold          (erase_threshold),
    .list_done                (list_done),
    .list_valid               (list_valid),
    .list_score               (list_score),
    .list_lag                 (list_lag),
    .new_erasure              (new_erasure),
    .result_valid             (result_valid),
    .result_data              (result_data)
  );

  ibe_residual u_residual (
    .clk                 (sample_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_issue          (read_issue),
    .read_word           (read_word),
    .sample_data         (sample_read_data),
    .mask_data           (mask_read_data),
    .pass_start          (pass_start),
    .erase_enable        (erase_enable),
    .erase_threshold     (erase_threshold),
    .code                (code),
    .list_done           (list_done),
    .list_valid          (list_valid),
    .list_score          (list_score),
    .list_lag            (list_lag),
    .out_valid           (word_valid),
    .out_word            (word_index),
    .out_sample          (word_sample),
    .out_mask            (word_mask),
    .new_erasure         (new_erasure),
    .mask_update_enable  (mask_update_enable),
    .mask_update_address (mask_update_address),
    .mask_update_data    (mask_update_data)
  );

  ibe_lane_feed u_feed (
    .clk           (sample_clk),
    .reset_n       (reset_n),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_sample   (word_sample),
    .word_mask     (word_mask),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_samples (group_samples),
    .group_mask    (group_mask)
  );

  ibe_correlator u_correlator (
    .clk           (sample_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_samples (group_samples),
    .group_mask    (group_mask),
    .code          (code),
    .min_chips     (min_chips),
    .score_valid   (score_valid),
    .score_lag     (score_lag),
    .scores        (scores),
    .score_last    (score_last)
  );

  ibe_peak_unit u_peak_unit (
    .clk         (sample_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .score_valid (score_valid),
    .score_lag   (score_lag),
    .scores      (scores),
    .score_last  (score_last),
    .score_min   (score_min),
    .list_valid  (list_valid),
    .list_score  (list_score),
    .list_lag    (list_lag),
    .list_done   (list_done)
  );

endmodule
