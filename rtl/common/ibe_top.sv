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

  // reset nets
  logic sample_base_rst_n;
  logic sample_function_rst_n;
  logic link_function_rst_n;
  logic link_reset_in_sample;
  logic sample_reset_in_link;

  // front end
  logic [3:0][63:0] channel_sample;
  logic [3:0][5:0]  channel_gain;
  logic [3:0]       channel_blank;

  // shot broadcast and code table
  logic                 run;
  logic                 code_read;
  logic [7:0]           code_read_address;
  logic [31:0]          code_read_data;
  logic                 code_write;
  logic [7:0]           code_write_address;
  logic [31:0]          code_write_data;
  logic                 code_write_done;
  logic                 shot_start;
  logic [31:0]          shot_code;
  logic [SHOT_BITS-1:0] shot_number;

  // configuration crossing and write bus
  logic        request;
  logic        acknowledge;
  logic        held_code;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  cfg_write;
  logic [3:0]  cfg_address;
  logic [17:0] cfg_register_data;

  // partition result beats
  logic [3:0]                  result_valid;
  logic [3:0][RESULT_BITS-1:0] result_data;

  // echo path
  logic        push;
  logic [31:0] push_word;
  logic        fifo_room;
  logic        fifo_read;
  logic        fifo_read_taken;
  logic        fifo_word_valid;
  logic [31:0] fifo_word;
  logic [31:0] fifo_macro_data;

  // memory BIST
  logic        bist_hold;
  logic        bus_enable;
  logic        bus_write;
  logic        bus_read;
  logic [8:0]  bus_address;
  logic        bus_data;
  logic        bus_wide;
  logic        bus_clear;
  logic [3:0]  channel_fail;
  logic        top_fail;
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;

  // resets
  ibe_reset_control u_reset_control (
    .sample_clk            (sample_clk),
    .link_clk              (link_clk),
    .sample_rst_n          (sample_rst_n),
    .link_rst_n            (link_rst_n),
    .test_mode             (test_mode),
    .bist_hold             (bist_hold),
    .sample_base_rst_n     (sample_base_rst_n),
    .sample_function_rst_n (sample_function_rst_n),
    .link_function_rst_n   (link_function_rst_n),
    .link_reset_in_sample  (link_reset_in_sample),
    .sample_reset_in_link  (sample_reset_in_link)
  );

  // front-end port registers
  ibe_frontend_ports u_frontend_ports (
    .clk        (sample_clk),
    .scan_en    (scan_en),
    .pin_sample ({fe_sample3, fe_sample2, fe_sample1, fe_sample0}),
    .sample     (channel_sample),
    .gain       (channel_gain),
    .blank      (channel_blank),
    .pin_gain   ({fe_gain3, fe_gain2, fe_gain1, fe_gain0}),
    .pin_blank  (fe_blank)
  );

  // shot sequencer and code table
  ibe_shot_sequencer u_shot_sequencer (
    .clk          (sample_clk),
    .rst_n        (sample_function_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .code_read    (code_read),
    .code_address (code_read_address),
    .code_data    (code_read_data),
    .shot_start   (shot_start),
    .shot_code    (shot_code),
    .shot_number  (shot_number)
  );

  ibe_code_table u_code_table (
    .clk             (sample_clk),
    .scan_en         (scan_en),
    .read            (code_read),
    .read_address    (code_read_address),
    .write           (code_write),
    .write_address   (code_write_address),
    .write_data      (code_write_data),
    .write_done      (code_write_done),
    .read_data       (code_read_data),
    .bist_enable     (memory_enable),
    .bist_access     (memory_write | memory_read),
    .bist_write      (memory_write),
    .bist_address    (memory_address),
    .bist_write_data (memory_data)
  );

  // configuration decoder and top registers
  ibe_config_decoder u_config_decoder (
    .clk          (link_clk),
    .rst_n        (link_function_rst_n),
    .scan_en      (scan_en),
    .sample_reset (sample_reset_in_link),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .request      (request),
    .acknowledge  (acknowledge),
    .held_code    (held_code),
    .held_address (held_address),
    .held_data    (held_data)
  );

  ibe_top_registers u_top_registers (
    .clk          (sample_clk),
    .rst_n        (sample_function_rst_n),
    .scan_en      (scan_en),
    .link_reset   (link_reset_in_sample),
    .request      (request),
    .held_code    (held_code),
    .held_address (held_address),
    .held_data    (held_data),
    .acknowledge  (acknowledge),
    .run          (run),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_register_data),
    .code_write   (code_write),
    .code_address (code_write_address),
    .code_data    (code_write_data),
    .code_done    (code_write_done)
  );

  // channel partitions
  ibe_channel u_channel0 (
    .sample_clk         (sample_clk),
    .rst_n              (sample_function_rst_n),
    .bist_rst_n         (sample_base_rst_n),
    .in_sample          (channel_sample[0]),
    .shot_start         (shot_start),
    .shot_code          (shot_code),
    .shot_number        (shot_number),
    .cfg_write          (cfg_write[0]),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_register_data),
    .gain               (channel_gain[0]),
    .blank              (channel_blank[0]),
    .result_valid       (result_valid[0]),
    .result_data        (result_data[0]),
    .bist_enable        (bus_enable),
    .bist_write         (bus_write),
    .bist_read          (bus_read),
    .bist_address       (bus_address),
    .bist_data          (bus_data),
    .bist_wide          (bus_wide),
    .bist_clear         (bus_clear),
    .bist_fail          (channel_fail[0]),
    .scan_in            (scan_in[0 +: CHANNEL_CHAINS]),
    .scan_out           (scan_out[0 +: CHANNEL_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  ibe_channel u_channel1 (
    .sample_clk         (sample_clk),
    .rst_n              (sample_function_rst_n),
    .bist_rst_n         (sample_base_rst_n),
    .in_sample          (channel_sample[1]),
    .shot_start         (shot_start),
    .shot_code          (shot_code),
    .shot_number        (shot_number),
    .cfg_write          (cfg_write[1]),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_register_data),
    .gain               (channel_gain[1]),
    .blank              (channel_blank[1]),
    .result_valid       (result_valid[1]),
    .result_data        (result_data[1]),
    .bist_enable        (bus_enable),
    .bist_write         (bus_write),
    .bist_read          (bus_read),
    .bist_address       (bus_address),
    .bist_data          (bus_data),
    .bist_wide          (bus_wide),
    .bist_clear         (bus_clear),
    .bist_fail          (channel_fail[1]),
    .scan_in            (scan_in[CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out           (scan_out[CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  ibe_channel u_channel2 (
    .sample_clk         (sample_clk),
    .rst_n              (sample_function_rst_n),
    .bist_rst_n         (sample_base_rst_n),
    .in_sample          (channel_sample[2]),
    .shot_start         (shot_start),
    .shot_code          (shot_code),
    .shot_number        (shot_number),
    .cfg_write          (cfg_write[2]),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_register_data),
    .gain               (channel_gain[2]),
    .blank              (channel_blank[2]),
    .result_valid       (result_valid[2]),
    .result_data        (result_data[2]),
    .bist_enable        (bus_enable),
    .bist_write         (bus_write),
    .bist_read          (bus_read),
    .bist_address       (bus_address),
    .bist_data          (bus_data),
    .bist_wide          (bus_wide),
    .bist_clear         (bus_clear),
    .bist_fail          (channel_fail[2]),
    .scan_in            (scan_in[2*CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out           (scan_out[2*CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  ibe_channel u_channel3 (
    .sample_clk         (sample_clk),
    .rst_n              (sample_function_rst_n),
    .bist_rst_n         (sample_base_rst_n),
    .in_sample          (channel_sample[3]),
    .shot_start         (shot_start),
    .shot_code          (shot_code),
    .shot_number        (shot_number),
    .cfg_write          (cfg_write[3]),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_register_data),
    .gain               (channel_gain[3]),
    .blank              (channel_blank[3]),
    .result_valid       (result_valid[3]),
    .result_data        (result_data[3]),
    .bist_enable        (bus_enable),
    .bist_write         (bus_write),
    .bist_read          (bus_read),
    .bist_address       (bus_address),
    .bist_data          (bus_data),
    .bist_wide          (bus_wide),
    .bist_clear         (bus_clear),
    .bist_fail          (channel_fail[3]),
    .scan_in            (scan_in[3*CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_out           (scan_out[3*CHANNEL_CHAINS +: CHANNEL_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // The top's own chains are stitched after the floorplan.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // echo merger, FIFO and link output
  ibe_echo_merger u_echo_merger (
    .clk                (sample_clk),
    .rst_n              (sample_function_rst_n),
    .scan_en            (scan_en),
    .fifo_reset         (link_reset_in_sample),
    .fifo_room          (fifo_room),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .push               (push),
    .push_word          (push_word)
  );

  ibe_echo_fifo u_echo_fifo (
    .write_clk          (sample_clk),
    .write_rst_n        (sample_function_rst_n),
    .write_clear        (link_reset_in_sample),
    .push               (push),
    .push_word          (push_word),
    .room               (fifo_room),
    .read_clk           (link_clk),
    .read_rst_n         (link_function_rst_n),
    .scan_en            (scan_en),
    .read_clear         (sample_reset_in_link),
    .read               (fifo_read),
    .read_taken         (fifo_read_taken),
    .word_valid         (fifo_word_valid),
    .word               (fifo_word),
    .macro_data         (fifo_macro_data),
    .bist_enable        (memory_enable),
    .bist_write_enable  (memory_write),
    .bist_write_address (memory_address),
    .bist_write_data    (memory_data),
    .bist_read_enable   (memory_read),
    .bist_read_address  (memory_address)
  );

  ibe_link_output u_link_output (
    .clk        (link_clk),
    .rst_n      (link_function_rst_n),
    .scan_en    (scan_en),
    .clear      (sample_reset_in_link),
    .read       (fifo_read),
    .read_taken (fifo_read_taken),
    .word_valid (fifo_word_valid),
    .word       (fifo_word),
    .echo_data  (echo_data),
    .echo_valid (echo_valid),
    .echo_ready (echo_ready)
  );

  // memory BIST
  ibe_bist_controller u_bist_controller (
    .clk         (sample_clk),
    .rst_n       (sample_base_rst_n),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .collar_fail ({top_fail, channel_fail}),
    .hold        (bist_hold),
    .bus_enable  (bus_enable),
    .bus_write   (bus_write),
    .bus_read    (bus_read),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_wide    (bus_wide),
    .bus_clear   (bus_clear),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  ibe_bist_collar u_bist_collar (
    .clk            (sample_clk),
    .rst_n          (sample_base_rst_n),
    .scan_en        (scan_en),
    .bus_enable     (bus_enable),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_address    (bus_address),
    .bus_data       (bus_data),
    .bus_wide       (bus_wide),
    .bus_clear      (bus_clear),
    .code_data      (code_read_data),
    .fifo_data      (fifo_macro_data),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_read    (memory_read),
    .memory_address (memory_address),
    .memory_data    (memory_data),
    .fail           (top_fail)
  );

endmodule
