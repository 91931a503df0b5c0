// Shot sequencer
module ibe_shot_sequencer
  import ibe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 run,
  output logic                 code_read,
  output logic [7:0]           code_address,
  input  logic [31:0]          code_data,
  output logic                 shot_start,
  output logic [31:0]          shot_code,
  output logic [SHOT_BITS-1:0] shot_number
);

  localparam int TIMER_BITS = $clog2(SHOT_CYCLES);
  localparam logic [TIMER_BITS-1:0] LAST_CYCLE = TIMER_BITS'(SHOT_CYCLES - 1);

  logic                  running;
  logic [TIMER_BITS-1:0] timer;
  logic [SHOT_BITS-1:0]  next_number;
  logic [SHOT_BITS-1:0]  start_number;
  logic                  boundary;
  logic                  start;
  logic [1:0]            read_delay;
  logic                  shot_clk;

  // start shots while RUN is set
  assign boundary = !running || timer == LAST_CYCLE;
  assign start = boundary & run;
  assign start_number = running ? next_number : '0;

  // time the shot period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timer <= '0;
    end else if (boundary) begin
      running <= run;
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // read the code of the starting shot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_read <= 1'b0;
      code_address <= '0;
      next_number <= '0;
    end else begin
      code_read <= start;
      if (start) begin
        code_address <= start_number;
        next_number <= start_number + 1'b1;
      end
    end
  end

  // The code reaches its register two cycles after the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], code_read};
    end
  end

  // broadcast the shot to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_start <= 1'b0;
    end else begin
      shot_start <= read_delay[1];
    end
  end

  ibe_clock_gate u_shot_gate (
    .clk         (clk),
    .enable      (read_delay[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shot_clk)
  );

  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_code <= '0;
      shot_number <= '0;
    end else begin
      shot_code <= code_data;
      shot_number <= code_address;
    end
  end

endmodule
