// Memory BIST controller
module ibe_bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_start,
  input  logic [4:0] collar_fail,
  output logic       hold,
  output logic       bus_enable,
  output logic       bus_write,
  output logic       bus_read,
  output logic [8:0] bus_address,
  output logic       bus_data,
  output logic       bus_wide,
  output logic       bus_clear,
  output logic       bist_done,
  output logic       bist_fail
);

  // Entry waits for the link domain's reset, which follows two to three
  // link cycles behind the hold. Drain covers the collars' compare latency.
  localparam logic [3:0] ENTER_CYCLES = 4'd10;
  localparam logic [3:0] LEAVE_CYCLES = 4'd4;
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  typedef enum logic [2:0] {
    OFF,
    ENTER,
    READY,
    CLEAR,
    MARCH,
    DRAIN,
    DONE,
    LEAVE
  } state_t;

  state_t     state;
  logic       mode_sync;
  logic       start_sync;
  logic       start_previous;
  logic       start_request;
  logic [3:0] count;
  logic       wide;
  logic       background;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       descending;
  logic       two_operations;
  logic       last_operation;
  logic [8:0] last_address;
  logic       at_end;
  logic       operation_write;
  logic       operation_data;
  logic [2:0] next_element;

  // synchronize the test pins
  ibe_sync #(
    .WIDTH (2)
  ) u_pins (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bist_mode, bist_start}),
    .q     ({mode_sync, start_sync})
  );

  // hold a start request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_previous <= start_sync;
      if (!mode_sync || state == CLEAR || state == MARCH || state == DRAIN) begin
        start_request <= 1'b0;
      end else if (start_sync && !start_previous) begin
        start_request <= 1'b1;
      end
    end
  end

  // March C-: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0),
  // ten operations a word, run with each background over the 512-word SRAMs, then the
  // 256-word ones. Data 0 is the background, 1 its complement.
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign last_operation = !two_operations || second;
  assign last_address = wide ? 9'd511 : 9'd255;
  assign at_end = address == (descending ? 9'd0 : last_address);
  assign operation_write = element == 3'd0 || second;
  assign operation_data = background ^ (element == 3'd2 || element == 3'd4) ^ second;
  assign next_element = element + 3'd1;

  // sequence the mode and march
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      hold <= 1'b0;
      count <= '0;
      wide <= 1'b1;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (!mode_sync && state != OFF && state != LEAVE) begin
      state <= LEAVE;
      count <= '0;
    end else begin
      case (state)
        OFF: begin
          if (mode_sync) begin
            state <= ENTER;
            hold <= 1'b1;
            count <= '0;
          end
        end
        ENTER: begin
          count <= count + 1'b1;
          if (count == ENTER_CYCLES) begin
            state <= READY;
          end
        end
        READY, DONE: begin
          if (start_request) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          wide <= 1'b1;
          background <= 1'b0;
          element <= '0;
          address <= '0;
          second <= 1'b0;
        end
        MARCH: begin
          second <= ~last_operation;
          if (last_operation && !at_end) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end
          if (last_operation && at_end) begin
            element <= next_element;
            address <= next_element == 3'd3 || next_element == 3'd4 ? last_address : 9'd0;
            if (element == 3'd5) begin
              element <= '0;
              background <= ~background;
              address <= 9'd0;
              if (background && wide) begin
                wide <= 1'b0;
              end
              if (background && !wide) begin
                state <= DRAIN;
                count <= '0;
              end
            end
          end
        end
        DRAIN: begin
          count <= count + 1'b1;
          if (count == DRAIN_CYCLES) begin
            state <= DONE;
          end
        end
        LEAVE: begin
          count <= count + 1'b1;
          if (count == LEAVE_CYCLES) begin
            state <= OFF;
            hold <= 1'b0;
          end
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // register the broadcast bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_enable <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_address <= '0;
      bus_data <= 1'b0;
      bus_wide <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_enable <= state == READY || state == CLEAR || state == MARCH || state == DRAIN || state == DONE;
      bus_write <= state == MARCH && mode_sync && operation_write;
      bus_read <= state == MARCH && mode_sync && !operation_write;
      bus_address <= address;
      bus_data <= operation_data;
      bus_wide <= wide;
      bus_clear <= state == CLEAR;
    end
  end

  // report the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= state == DONE && mode_sync;
      bist_fail <= |collar_fail;
    end
  end

endmodule
