// Top registers
module ibe_top_registers
  import ibe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_reset,
  input  logic        request,
  input  logic        held_code,
  input  logic [7:0]  held_address,
  input  logic [31:0] held_data,
  output logic        acknowledge,
  output logic        run,
  output logic [3:0]  cfg_write,
  output logic [3:0]  cfg_address,
  output logic [17:0] cfg_data,
  output logic        code_write,
  output logic [7:0]  code_address,
  output logic [31:0] code_data,
  input  logic        code_done
);

  logic request_sync;
  logic request_delayed;
  logic busy;
  logic fresh;
  logic write_code;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic register_done;
  logic write_clk;

  // A third stage keeps the request behind the reset crossing, which has
  // two, so a link reset never looks like a new request.
  ibe_sync #(
    .WIDTH (1)
  ) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_sync;
    end
  end

  assign fresh = (request_delayed != acknowledge) & ~busy & ~link_reset;
  assign register_done = busy & ~write_code;
  assign code_write = busy & write_code;
  assign code_address = write_address;
  assign code_data = write_data;

  // take the held write
  ibe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_code <= held_code;
    write_address <= held_address;
    write_data <= held_data;
  end

  // complete the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (link_reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (fresh) begin
      busy <= 1'b1;
    end else if (register_done || (code_write && code_done)) begin
      busy <= 1'b0;
      acknowledge <= ~acknowledge;
    end
  end

  // decode register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      cfg_write <= '0;
      cfg_address <= '0;
      cfg_data <= '0;
    end else begin
      cfg_write <= '0;
      if (register_done && !link_reset) begin
        if (write_address == ADDR_CTRL) begin
          run <= write_data[0];
        end
        if (write_address >= ADDR_DET_MARGIN && write_address <= ADDR_ERASE_THRESHOLD) begin
          cfg_write <= 4'hF;
          cfg_address <= write_address[3:0];
          cfg_data <= write_data[17:0];
        end
        if (write_address[7:2] == ADDR_GAIN0[7:2]) begin
          cfg_write <= 4'b0001 << write_address[1:0];
          cfg_address <= 4'h8;
          cfg_data <= write_data[17:0];
        end
      end
    end
  end

endmodule
