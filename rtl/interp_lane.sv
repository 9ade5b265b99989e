// Interpolator lane

module interp_lane
  import cpri_dfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CARRIERS_PER_LANE-1:0][2*IQ_BITS-1:0] rd_data,
  input  logic [CARRIERS_PER_LANE-1:0] window_en,
  input  logic window_clear,
  input  logic [1:0] capture_slot,
  input  logic coef_read,
  input  logic [PHASE_BITS-1:0] coef_phase,
  input  logic coef_req,
  input  logic [PHASE_BITS-1:0] coef_addr,
  input  logic [63:0] coef_data,
  output logic coef_written,
  output logic [IQ_BITS-1:0] y_i,
  output logic [IQ_BITS-1:0] y_q
);

  localparam int SAMPLE_BITS = 2 * IQ_BITS;
  localparam int HALF_BITS = IQ_BITS / 2;
  localparam int PRODUCT_BITS = IQ_BITS + COEF_BITS;
  localparam int ACC_BITS = 32;
  localparam int GROUP_A = TAPS / 2;
  localparam int FRACTION = 10;

  typedef logic [TAPS-1:0][SAMPLE_BITS-1:0] window_t;

  // Capture the buffer outputs
  logic [CARRIERS_PER_LANE-1:0][SAMPLE_BITS-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= rd_data;
  end

  // Shift the carrier windows
  window_t window [CARRIERS_PER_LANE];

  for (genvar c = 0; c < CARRIERS_PER_LANE; c++) begin : g_window
    logic window_clk;

    clk_gate u_gate (
      .clk(clk),
      .en(window_en[c]),
      .test_en(scan_en),
      .gclk(window_clk)
    );

    window_t taps;

    always_ff @(posedge window_clk) begin
      taps[0] <= capture[c];
      for (int t = 1; t < TAPS; t++) begin
        taps[t] <= window_clear ? '0 : taps[t-1];
      end
    end

    assign window[c] = taps;
  end

  // Select the operands
  // The operand register takes the window as it will be after this edge,
  // because the window loads at the same edge.
  window_t selected;
  window_t operand;

  always_comb begin
    selected = window[capture_slot];
    if (window_en[capture_slot]) begin
      selected[0] = capture[capture_slot];
      for (int t = 1; t < TAPS; t++) begin
        selected[t] = window_clear ? '0 : window[capture_slot][t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand <= selected;
  end

  // Drive the coefficient memory
  logic ram_men;
  logic ram_wen;
  logic [PHASE_BITS-1:0] ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;
  logic coef_taken;
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_addr <= '0;
    end else if (coef_read) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b0;
      ram_addr <= coef_phase;
    end else if (coef_req & ~coef_taken) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b1;
      ram_addr <= coef_addr;
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ram_din <= coef_data;
  end

  // Track the write handshake
  // The request can stay high after the acknowledge. A second write waits
  // until it drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_taken <= 1'b0;
      coef_written <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (~coef_req) begin
        coef_taken <= 1'b0;
      end else if (~coef_read) begin
        coef_taken <= 1'b1;
      end
      coef_written <= ram_men & ram_wen;
      read_done <= ram_men & ~ram_wen;
    end
  end

  coef_ram u_coef (
    .clk(clk),
    .men(ram_men),
    .wen(ram_wen),
    .addr(ram_addr),
    .din(ram_din),
    .dout(ram_dout)
  );

  // Hold the slot coefficients
  logic [TAPS-1:0][COEF_BITS-1:0] coef;

  always_ff @(posedge clk) begin
    if (read_done) begin
      coef <= ram_dout[TAPS*COEF_BITS-1:0];
    end
  end

  // Multiply each operand half
  logic signed [TAPS-1:0][HALF_BITS+COEF_BITS-1:0] high_i;
  logic signed [TAPS-1:0][HALF_BITS+COEF_BITS:0] low_i;
  logic signed [TAPS-1:0][HALF_BITS+COEF_BITS-1:0] high_q;
  logic signed [TAPS-1:0][HALF_BITS+COEF_BITS:0] low_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      high_i[t] <= $signed(operand[t][IQ_BITS-1:HALF_BITS]) * $signed(coef[t]);
      low_i[t] <= $signed({1'b0, operand[t][HALF_BITS-1:0]}) * $signed(coef[t]);
      high_q[t] <= $signed(operand[t][SAMPLE_BITS-1:IQ_BITS+HALF_BITS]) * $signed(coef[t]);
      low_q[t] <= $signed({1'b0, operand[t][IQ_BITS+HALF_BITS-1:IQ_BITS]}) * $signed(coef[t]);
    end
  end

  // Combine the halves
  logic signed [TAPS-1:0][PRODUCT_BITS-1:0] product_i;
  logic signed [TAPS-1:0][PRODUCT_BITS-1:0] product_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product_i[t] <= (PRODUCT_BITS'($signed(high_i[t])) <<< HALF_BITS) + PRODUCT_BITS'($signed(low_i[t]));
      product_q[t] <= (PRODUCT_BITS'($signed(high_q[t])) <<< HALF_BITS) + PRODUCT_BITS'($signed(low_q[t]));
    end
  end

  // Add the taps in two groups, with the rounding constant in the first
  logic signed [ACC_BITS-1:0] group_a_i;
  logic signed [ACC_BITS-1:0] group_b_i;
  logic signed [ACC_BITS-1:0] group_a_q;
  logic signed [ACC_BITS-1:0] group_b_q;
  logic signed [ACC_BITS-1:0] sum_a_i;
  logic signed [ACC_BITS-1:0] sum_b_i;
  logic signed [ACC_BITS-1:0] sum_a_q;
  logic signed [ACC_BITS-1:0] sum_b_q;

  always_comb begin
    group_a_i = ACC_BITS'(1 << (FRACTION - 1));
    group_a_q = ACC_BITS'(1 << (FRACTION - 1));
    group_b_i = '0;
    group_b_q = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (t < GROUP_A) begin
        group_a_i = group_a_i + ACC_BITS'($signed(product_i[t]));
        group_a_q = group_a_q + ACC_BITS'($signed(product_q[t]));
      end else begin
        group_b_i = group_b_i + ACC_BITS'($signed(product_i[t]));
        group_b_q = group_b_q + ACC_BITS'($signed(product_q[t]));
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_a_i <= group_a_i;
    sum_b_i <= group_b_i;
    sum_a_q <= group_a_q;
    sum_b_q <= group_b_q;
  end

  // Add the groups
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;

  always_ff @(posedge clk) begin
    acc_i <= sum_a_i + sum_b_i;
    acc_q <= sum_a_q + sum_b_q;
  end

  // Scale and saturate
  function automatic logic [IQ_BITS-1:0] saturate(input logic signed [ACC_BITS-1:0] value);
    logic signed [ACC_BITS-FRACTION-1:0] shifted;
    shifted = value[ACC_BITS-1:FRACTION];
    if (shifted > $signed((ACC_BITS-FRACTION)'(2 ** (IQ_BITS - 1) - 1))) begin
      return {1'b0, {(IQ_BITS-1){1'b1}}};
    end else if (shifted < -$signed((ACC_BITS-FRACTION)'(2 ** (IQ_BITS - 1)))) begin
      return {1'b1, {(IQ_BITS-1){1'b0}}};
    end else begin
      return shifted[IQ_BITS-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y_i <= saturate(acc_i);
    y_q <= saturate(acc_q);
  end

endmodule
