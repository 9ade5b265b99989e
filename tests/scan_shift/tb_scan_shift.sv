// Scan shift through every chain

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MOST_CYCLES = 8192;
  localparam real PERIOD_NS = 40.0;

  logic        lnk_clk = 1'b0;
  logic        loc_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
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

  // Hold both resets off and shift, as the tester does
  cpri_dfr dut (
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (1'b1),
    .lnk_data      (64'h0),
    .lnk_kflag     (8'h0),
    .ulk_rd_data   (ulk_rd_data),
    .ulk_rd_valid  (ulk_rd_valid),
    .ulk_rd_ready  (1'b0),
    .ulk_hf_strobe (1'b0),
    .ulk_lof       (ulk_lof),
    .loc_clk       (loc_clk),
    .loc_rst_n     (1'b1),
    .frm_strobe    (1'b0),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_slot      (smp_slot),
    .smp_i0        (smp_i0),
    .smp_q0        (smp_q0),
    .smp_i1        (smp_i1),
    .smp_q1        (smp_q1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int flops;
  int longest;
  int pattern_bits;
  int cycles;
  logic pattern [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];
  int failures;

  // Find the lag at which a chain's output matches its pattern
  function automatic int measured_lag(int chain);
    for (int lag = 1; lag + pattern_bits <= cycles; lag++) begin
      bit same = 1'b1;
      for (int bit_index = 0; bit_index < pattern_bits && same; bit_index++)
        same = seen[chain][lag + bit_index] === pattern[chain][bit_index];
      if (same)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int total;
    logic [31:0] lfsr;

    // Read the expected chain lengths
    $timeformat(-9, 0, " ns", 0);
    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", chain);
        $fatal(1);
      end
      total += length[chain];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN SHIFT FAIL: no +flops given");
      $fatal(1);
    end
    $display("scan shift: %0d chains, %0d flops on them, %0d scan flops in the netlist, longest chain %0d",
             CHAINS, total, flops, longest);
    if (total != flops) begin
      $display("SCAN SHIFT FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      $fatal(1);
    end

    // Make a pseudo-random pattern for each chain, longer than the longest chain
    pattern_bits = longest + MARGIN;
    cycles = pattern_bits + longest + 1;
    if (cycles > MOST_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MOST_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // Shift at 25 MHz on both clocks, driving while the clocks are low
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      seen_before_edge(cycle);
      #(PERIOD_NS / 2);
      lnk_clk = 1'b1;
      loc_clk = 1'b1;
      #(PERIOD_NS / 2);
      lnk_clk = 1'b0;
      loc_clk = 1'b0;
      if (cycle % 200 == 0)
        $display("scan shift: cycle %0d of %0d at %0t", cycle, cycles, $time);
    end

    // Compare every chain's output with its pattern, delayed by its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
        if (seen[chain][length[chain] + bit_index] !== pattern[chain][bit_index])
          wrong++;
      $display("FIGURE scan_chain_length_%0d %0d", chain, length[chain]);
      if (wrong) begin
        failures++;
        $display("scan shift: chain %0d FAIL, %0d of %0d bits wrong at a lag of %0d, the pattern appears at a lag of %0d",
                 chain, wrong, pattern_bits, length[chain], measured_lag(chain));
      end else begin
        $display("scan shift: chain %0d passes, %0d bits out after exactly %0d cycles", chain, pattern_bits, length[chain]);
      end
    end

    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
      $finish;
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // Sample each output before the next rising edge
  task automatic seen_before_edge(int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain][cycle] = scan_out[chain];
  endtask

endmodule
