// numbat-ibe constants
package ibe_pkg;

  // correlator lanes (K), 4 or 8
  localparam int LANES = 8;

  // window and code
  localparam int WINDOW_SAMPLES = 4096;
  localparam int WINDOW_WORDS = WINDOW_SAMPLES / 8;
  localparam int MASK_WORDS = WINDOW_SAMPLES / 16;
  localparam int CODE_CHIPS = 32;
  localparam int CODE_SAMPLES = 2 * CODE_CHIPS;
  localparam int LAST_LAG = WINDOW_SAMPLES - CODE_SAMPLES;
  localparam int TAP_SAMPLES = CODE_SAMPLES + LANES - 1;
  localparam int LAG_GROUPS = LAST_LAG / LANES + 1;

  // shot period: smallest multiple of 16 cycles holding three passes
  localparam int PASS_BUDGET = WINDOW_SAMPLES / LANES + 80;
  localparam int SHOT_CYCLES = (LANES == 8) ? 2048 : ((3 * PASS_BUDGET + 15) / 16) * 16;

  // field widths
  localparam int SAMPLE_BITS = 8;
  localparam int SCORE_BITS = 18;
  localparam int LAG_BITS = 12;
  localparam int COUNT_BITS = 6;
  localparam int SHOT_BITS = 8;
  localparam int ENTRIES = 4;

  // result beats, a header and then one entry a beat
  localparam int RESULT_BITS = LAG_BITS + SCORE_BITS;
  localparam int RESULT_HEADER_BITS = ENTRIES + SHOT_BITS + 2 + 7 + 5;

  // scan chains
  localparam int CHANNEL_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * CHANNEL_CHAINS + TOP_CHAINS;

  // register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_DET_MARGIN = 8'h01;
  localparam logic [7:0] ADDR_RISE_MIN = 8'h02;
  localparam logic [7:0] ADDR_WIDTH_MAX = 8'h03;
  localparam logic [7:0] ADDR_FLOOR_INIT = 8'h04;
  localparam logic [7:0] ADDR_MIN_CHIPS = 8'h05;
  localparam logic [7:0] ADDR_SCORE_MIN = 8'h06;
  localparam logic [7:0] ADDR_ERASE_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDR_GAIN0 = 8'h08;

  // reset values
  localparam logic [7:0] RESET_DET_MARGIN = 8'd48;
  localparam logic [7:0] RESET_RISE_MIN = 8'd24;
  localparam logic [4:0] RESET_WIDTH_MAX = 5'd8;
  localparam logic [7:0] RESET_FLOOR_INIT = 8'd4;
  localparam logic [5:0] RESET_MIN_CHIPS = 6'd16;
  localparam logic [17:0] RESET_SCORE_MIN = 18'd4096;
  localparam logic [7:0] RESET_ERASE_THRESHOLD = 8'd40;
  localparam logic [5:0] RESET_GAIN = 6'd32;

  // packet opcodes
  localparam logic [7:0] OPCODE_REGISTER = 8'h01;
  localparam logic [7:0] OPCODE_CODE = 8'h02;

endpackage
