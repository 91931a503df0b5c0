// Configuration packet decoder
module ibe_config_decoder
  import ibe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_reset,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic        request,
  input  logic        acknowledge,
  output logic        held_code,
  output logic [7:0]  held_address,
  output logic [31:0] held_data
);

  localparam logic [7:0] LAST_REGISTER = ADDR_GAIN0 + 8'd3;

  logic       acknowledge_sync;
  logic       acknowledge_delayed;
  logic [7:0] remaining;
  logic [7:0] opcode;
  logic [7:0] address;
  logic       take;
  logic       header;
  logic       register_word;
  logic       code_word;
  logic       issue;
  logic       waiting;
  logic       held_clk;

  // classify the word on the bus
  assign take = cfg_valid & cfg_ready;
  assign header = remaining == 8'd0;
  assign register_word = opcode == OPCODE_REGISTER && address <= LAST_REGISTER;
  assign code_word = opcode == OPCODE_CODE;
  assign issue = take & ~header & (register_word | code_word);
  assign waiting = request != acknowledge_delayed;

  // follow the packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      opcode <= '0;
      address <= '0;
    end else if (take) begin
      if (header) begin
        opcode <= cfg_data[31:24];
        remaining <= cfg_data[15:8];
        address <= cfg_data[7:0];
      end else begin
        remaining <= remaining - 1'b1;
        address <= address + 1'b1;
      end
    end
  end

  // Load the held write with each word issued. Ready stays low from the issue
  // to the acknowledge, so the word holds while it crosses. It has no reset,
  // so a write that the sample side has already taken survives a link reset.
  ibe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_code <= code_word;
    held_address <= address;
    held_data <= cfg_data;
  end

  // toggle the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (sample_reset) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= ~request;
    end
  end

  // A third stage keeps the acknowledge behind the reset crossing, which
  // has two, so a reset of the sample side never looks like a completion.
  ibe_sync #(
    .WIDTH (1)
  ) u_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_sync;
    end
  end

  // register the ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ~sample_reset & ~issue & ~waiting;
    end
  end

endmodule
