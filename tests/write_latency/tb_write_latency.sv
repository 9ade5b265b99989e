// Write latency bench

`timescale 1ns/1ps

module tb_write_latency;

  localparam real PERIOD_NS = 8.138;
  localparam int WORDS_PER_HF = 256 * 32;
  localparam int MEASURED_BF = 6;

  logic        lnk_clk = 1'b0;
  logic        loc_clk = 1'b0;
  logic        lnk_rst_n = 1'b0;
  logic        loc_rst_n = 1'b0;
  logic [63:0] lnk_data = '0;
  logic [7:0]  lnk_kflag = '0;
  logic [31:0] ulk_rd_data;
  logic        ulk_rd_valid;
  logic        ulk_lof;
  logic        smp_valid;
  logic        smp_sof;
  logic [1:0]  smp_slot;
  logic [15:0] smp_i0;
  logic [15:0] smp_q0;
  logic [15:0] smp_i1;
  logic [15:0] smp_q1;
  logic [15:0] scan_out;

  always #(PERIOD_NS / 2) lnk_clk = ~lnk_clk;
  always #(PERIOD_NS / 2 + 0.003) loc_clk = ~loc_clk;

  cpri_dfr dut (
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .lnk_data      (lnk_data),
    .lnk_kflag     (lnk_kflag),
    .ulk_rd_data   (ulk_rd_data),
    .ulk_rd_valid  (ulk_rd_valid),
    .ulk_rd_ready  (1'b1),
    .ulk_hf_strobe (1'b0),
    .ulk_lof       (ulk_lof),
    .loc_clk       (loc_clk),
    .loc_rst_n     (loc_rst_n),
    .frm_strobe    (1'b0),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_slot      (smp_slot),
    .smp_i0        (smp_i0),
    .smp_q0        (smp_q0),
    .smp_i1        (smp_i1),
    .smp_q1        (smp_q1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int lane;
  int limit;
  int edge_count;
  int errors;
  int measured;
  int worst;
  bit watching;
  int capture_edge [int];

  // Count link edges
  always @(posedge lnk_clk) begin
    edge_count <= edge_count + 1;
  end

  // Fill one basic frame: K28.5 at a hyperframe start, empty control
  // word, random exponents and samples
  function automatic logic [2047:0] frame_bits(input int bf);
    logic [2047:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[32 * i +: 32] = $urandom;
    end
    bits[127:0] = '0;
    if (bf % 256 == 0) begin
      bits[7:0] = 8'hBC;
    end
    return bits;
  endfunction

  // Find the capture edge of the word that completed a written sample.
  // The default map puts slot 8 * index + carrier in each buffer.
  task automatic check_write(input int carrier, input logic [8:0] address, input int write_edge);
    int slot;
    int word;
    int latency;
    int found;
    slot  = 8 * int'(address[2:0]) + carrier;
    word  = (8 * lane + 177 + 18 * slot) / 64;
    found = -1;
    for (int bf = 256 + MEASURED_BF + 2; bf >= 0; bf--) begin
      if (bf % 64 == int'(address[8:3]) && capture_edge.exists(32 * bf + word)
          && capture_edge[32 * bf + word] < write_edge && found < 0) begin
        found = 32 * bf + word;
      end
    end
    if (found < 0) begin
      $error("lane %0d buffer %0d address %0d: write with no captured sample", lane, carrier, address);
      errors++;
    end else begin
      latency = write_edge - capture_edge[found];
      measured++;
      if (latency > worst) begin
        worst = latency;
      end
    end
  endtask

  // Watch every buffer's write port
  for (genvar k = 0; k < 8; k++) begin : g_watch
    always @(posedge lnk_clk) begin
      if (watching && dut.g_buf[k].u_buf.u_mem.u_ram.A_MEN === 1'b1) begin
        check_write(k, dut.g_buf[k].u_buf.u_mem.u_ram.A_ADDR, edge_count + 1);
      end
    end
  end

  // Drive one lane's stream and record the edge that captures each word.
  // Writes are watched until one basic frame before the stream ends, so
  // that the stale words after it are never taken for samples.
  task automatic run_lane();
    logic [2047:0] frames [int];
    int words_total;
    int byte_number;
    logic [63:0] word_value;
    logic [7:0]  kflag_value;

    lnk_rst_n = 1'b0;
    loc_rst_n = 1'b0;
    capture_edge.delete();
    measured = 0;
    worst = 0;
    repeat (4) @(posedge lnk_clk);
    lnk_rst_n <= 1'b1;
    loc_rst_n <= 1'b1;
    repeat (4) @(posedge lnk_clk);
    watching = 1'b1;

    words_total = 32 * (256 + MEASURED_BF) + 64;
    for (int t = 0; t < words_total; t++) begin
      for (int i = 0; i < 8; i++) begin
        byte_number = 8 * t + i - lane;
        kflag_value[i] = 1'b0;
        if (byte_number < 0) begin
          word_value[8 * i +: 8] = 8'h00;
        end else begin
          if (!frames.exists(byte_number / 256)) begin
            frames[byte_number / 256] = frame_bits(byte_number / 256);
          end
          word_value[8 * i +: 8] = frames[byte_number / 256][8 * (byte_number % 256) +: 8];
          kflag_value[i] = (byte_number % 65536 == 0);
        end
      end
      lnk_data  <= word_value;
      lnk_kflag <= kflag_value;
      @(posedge lnk_clk);
      capture_edge[t] = edge_count + 1;
      #1;
      if (dut.u_lnk_in.data !== word_value) begin
        $error("lane %0d: input register missed word %0d", lane, t);
        errors++;
      end
      if (t == words_total - 32) begin
        watching = 1'b0;
      end
      if (t % 2048 == 0) begin
        $display("lane %0d: word %0d, lof %0b, %0d samples measured", lane, t, ulk_lof, measured);
      end
    end
    repeat (16) @(posedge lnk_clk);
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 8;
    end
    $display("write latency limit %0d link cycles", limit);

    for (lane = 0; lane < 8; lane++) begin
      run_lane();
      $display("lane %0d: %0d samples measured", lane, measured);
      $display("FIGURE write_latency_cycles_lane%0d %0d", lane, worst);
      if (measured < 64 * (MEASURED_BF - 1)) begin
        $error("lane %0d: only %0d samples measured", lane, measured);
        errors++;
      end
      if (worst > limit) begin
        $error("lane %0d: write latency %0d exceeds %0d link cycles", lane, worst, limit);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("WRITE LATENCY PASS");
    end else begin
      $display("WRITE LATENCY FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 8.0 * (32.0 * (256 + MEASURED_BF) + 200.0));
    $fatal(1, "watchdog expired");
  end

endmodule
