// Window memories and their collar
module ibe_sram_collar (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bist_rst_n,
  input  logic        scan_en,

  // window writer
  input  logic        window_bank,
  input  logic        sample_write_enable,
  input  logic [8:0]  sample_write_address,
  input  logic [63:0] sample_write_data,
  input  logic        mask_write_enable,
  input  logic [7:0]  mask_write_address,
  input  logic [15:0] mask_write_data,

  // pass reads and mask updates
  input  logic        pass_bank,
  input  logic        sample_read_enable,
  input  logic [8:0]  sample_read_address,
  input  logic        mask_read_enable,
  input  logic [7:0]  mask_read_address,
  input  logic        mask_update_enable,
  input  logic [7:0]  mask_update_address,
  input  logic [15:0] mask_update_data,
  output logic [1:0]  mask_port_busy,
  output logic [63:0] sample_read_data,
  output logic [15:0] mask_read_data,

  // memory BIST bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_wide,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [1:0]        sample_write_here;
  logic [1:0]        sample_read_here;
  logic [1:0]        sample_enable;
  logic [1:0][8:0]   sample_address;
  logic [1:0][63:0]  sample_macro_data;
  logic [1:0]        sample_read_issued;
  logic [1:0]        sample_capture;
  logic [1:0]        sample_data_clk;
  logic [1:0][63:0]  sample_data;

  logic [1:0]        mask_write_here;
  logic [1:0]        mask_update_here;
  logic [1:0]        mask_read_here;
  logic [1:0]        mask_enable;
  logic [1:0]        mask_write;
  logic [1:0][7:0]   mask_address;
  logic [1:0][15:0]  mask_write_word;
  logic [1:0][15:0]  mask_macro_data;
  logic [1:0]        mask_read_issued;
  logic [1:0]        mask_capture;
  logic [1:0]        mask_data_clk;
  logic [1:0][15:0]  mask_data;

  logic              bist_enable_pin;
  logic              bist_write_pin;
  logic              bist_read_pin;
  logic [8:0]        bist_address_pin;
  logic              bist_data_pin;
  logic              bist_wide_pin;
  logic              bist_clear_request;
  logic              bist_wide_access;
  logic              bist_narrow_access;
  logic              bist_wide_capture;
  logic              bist_narrow_capture;
  logic              bist_wide_check;
  logic              bist_narrow_check;
  logic              bist_capture_expected;
  logic              bist_check_expected;
  logic              bist_mismatch;
  logic              bist_bus_clk;
  logic              bist_follow_clk;

  // Select the functional access of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sample_write_here[b] = sample_write_enable && window_bank == 1'(b);
      sample_read_here[b] = sample_read_enable && pass_bank == 1'(b);
      sample_enable[b] = sample_write_here[b] || sample_read_here[b];
      sample_address[b] = sample_write_here[b] ? sample_write_address : sample_read_address;

      mask_write_here[b] = mask_write_enable && window_bank == 1'(b);
      mask_update_here[b] = mask_update_enable && pass_bank == 1'(b);
      mask_read_here[b] = mask_read_enable && pass_bank == 1'(b);
      mask_enable[b] = mask_write_here[b] || mask_update_here[b] || mask_read_here[b];
      mask_write[b] = mask_write_here[b] || mask_update_here[b];
      mask_port_busy[b] = mask_update_here[b] || mask_read_here[b];
      if (mask_write_here[b]) begin
        mask_address[b] = mask_write_address;
        mask_write_word[b] = mask_write_data;
      end else begin
        mask_address[b] = mask_update_here[b] ? mask_update_address : mask_read_address;
        mask_write_word[b] = mask_update_data;
      end
    end
  end

  // Register the BIST bus at the edge
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_enable_pin <= 1'b0;
      bist_clear_request <= 1'b0;
    end else begin
      bist_enable_pin <= bist_enable;
      bist_clear_request <= bist_clear;
    end
  end

  // Clock the access registers only while BIST_EN is high at the pins or
  // here, and during reset. The bus is only read behind bist_enable_pin.
  ibe_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bist_enable || bist_enable_pin || !bist_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_bus_clk)
  );

  always_ff @(posedge bist_bus_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_write_pin <= 1'b0;
      bist_read_pin <= 1'b0;
      bist_address_pin <= '0;
      bist_data_pin <= 1'b0;
      bist_wide_pin <= 1'b0;
    end else begin
      bist_write_pin <= bist_write;
      bist_read_pin <= bist_read;
      bist_address_pin <= bist_address;
      bist_data_pin <= bist_data;
      bist_wide_pin <= bist_wide;
    end
  end

  assign bist_wide_access = (bist_write_pin || bist_read_pin) && bist_wide_pin;
  assign bist_narrow_access = (bist_write_pin || bist_read_pin) && !bist_wide_pin;

  // Place the memories
  for (genvar b = 0; b < 2; b++) begin : g_bank

    ibe_sram_512x64 u_sample_bank (
      .clk             (clk),
      .enable          (sample_enable[b]),
      .write           (sample_write_here[b]),
      .address         (sample_address[b]),
      .write_data      (sample_write_data),
      .read_data       (sample_macro_data[b]),
      .bist_enable     (bist_enable_pin),
      .bist_access     (bist_wide_access),
      .bist_write      (bist_write_pin),
      .bist_address    (bist_address_pin),
      .bist_write_data ({64{bist_data_pin}})
    );

    ibe_sram_256x16 u_mask_bank (
      .clk             (clk),
      .enable          (mask_enable[b]),
      .write           (mask_write[b]),
      .address         (mask_address[b]),
      .write_data      (mask_write_word[b]),
      .read_data       (mask_macro_data[b]),
      .bist_enable     (bist_enable_pin),
      .bist_access     (bist_narrow_access),
      .bist_write      (bist_write_pin),
      .bist_address    (bist_address_pin[7:0]),
      .bist_write_data ({16{bist_data_pin}})
    );

    // Capture read data under the pins in the cycle after a read. The
    // 512x64 data comes too late for any logic in front of the flop.
    assign sample_capture[b] = sample_read_issued[b] || bist_wide_capture;
    assign mask_capture[b] = mask_read_issued[b] || bist_narrow_capture;

    ibe_clock_gate u_sample_data_gate (
      .clk         (clk),
      .enable      (sample_capture[b]),
      .test_enable (scan_en),
      .gated_clk   (sample_data_clk[b])
    );

    ibe_clock_gate u_mask_data_gate (
      .clk         (clk),
      .enable      (mask_capture[b]),
      .test_enable (scan_en),
      .gated_clk   (mask_data_clk[b])
    );

    logic [63:0] sample_data_held;
    logic [15:0] mask_data_held;

    always_ff @(posedge sample_data_clk[b]) begin
      sample_data_held <= sample_macro_data[b];
    end

    always_ff @(posedge mask_data_clk[b]) begin
      mask_data_held <= mask_macro_data[b];
    end

    assign sample_data[b] = sample_data_held;
    assign mask_data[b] = mask_data_held;

  end

  // Note the functional reads
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_read_issued <= '0;
      mask_read_issued <= '0;
    end else begin
      sample_read_issued <= sample_read_here;
      mask_read_issued <= mask_read_here;
    end
  end

  // Hand the pass bank's data on
  assign sample_read_data = sample_data[pass_bank];
  assign mask_read_data = mask_data[pass_bank];

  // Follow BIST reads to the compare, clocked until the last read has
  // passed the compare
  ibe_clock_gate u_follow_gate (
    .clk         (clk),
    .enable      (bist_enable_pin || bist_wide_capture || bist_narrow_capture
                  || bist_wide_check || bist_narrow_check || !bist_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_follow_clk)
  );

  always_ff @(posedge bist_follow_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_wide_capture <= 1'b0;
      bist_narrow_capture <= 1'b0;
      bist_wide_check <= 1'b0;
      bist_narrow_check <= 1'b0;
      bist_capture_expected <= 1'b0;
      bist_check_expected <= 1'b0;
    end else begin
      bist_wide_capture <= bist_enable_pin && bist_read_pin && bist_wide_pin;
      bist_narrow_capture <= bist_enable_pin && bist_read_pin && !bist_wide_pin;
      bist_wide_check <= bist_wide_capture;
      bist_narrow_check <= bist_narrow_capture;
      bist_capture_expected <= bist_data_pin;
      bist_check_expected <= bist_capture_expected;
    end
  end

  // Compare both memories of the selected width with the background
  always_comb begin
    bist_mismatch = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (bist_wide_check && sample_data[b] != {64{bist_check_expected}}) begin
        bist_mismatch = 1'b1;
      end
      if (bist_narrow_check && mask_data[b] != {16{bist_check_expected}}) begin
        bist_mismatch = 1'b1;
      end
    end
  end

  // Keep the fail bit until cleared
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail && !bist_clear_request) || bist_mismatch;
    end
  end

  // Check that no BIST access comes without BIST_EN, since the access registers stop with it
  bus_enabled: assert property (@(posedge clk) disable iff (!bist_rst_n)
    bist_enable || !(bist_write || bist_read))
    else $error("BIST access requested with bist_enable low");

endmodule
