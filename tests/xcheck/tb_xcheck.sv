// Known outputs after reset

`timescale 1ns/1ps

module tb_xcheck;

  localparam real LINK_PERIOD_NS = 8.138;
  localparam real LOCAL_PERIOD_NS = 8.141;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;
  localparam int MOST_REPORTS = 8;

  logic        lnk_clk = 1'b0;
  logic        loc_clk = 1'b0;
  logic        lnk_rst_n = 1'b1;
  logic        loc_rst_n = 1'b1;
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

  always #(LINK_PERIOD_NS / 2) lnk_clk = ~lnk_clk;
  always #(LOCAL_PERIOD_NS / 2) loc_clk = ~loc_clk;

  // Idle inputs, test off
  cpri_dfr dut (
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .lnk_data      (64'h0),
    .lnk_kflag     (8'h0),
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
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  int unknown_link;
  int unknown_local;
  int reports;
  bit checking;

  // Report an output that holds an unknown bit
  task automatic note_unknown(string name, string value, ref int count);
    count++;
    if (reports < MOST_REPORTS) begin
      reports++;
      $display("xcheck: %s is %s at %t", name, value, $realtime);
    end
  endtask

  // Check the link outputs between edges
  always @(negedge lnk_clk) begin
    if (checking) begin
      if ($isunknown(ulk_rd_valid)) note_unknown("ulk_rd_valid", $sformatf("%b", ulk_rd_valid), unknown_link);
      if ($isunknown(ulk_lof)) note_unknown("ulk_lof", $sformatf("%b", ulk_lof), unknown_link);
      if ($isunknown(ulk_rd_data)) note_unknown("ulk_rd_data", $sformatf("%b", ulk_rd_data), unknown_link);
    end
  end

  // Check the local outputs between edges
  always @(negedge loc_clk) begin
    if (checking) begin
      if ($isunknown(smp_valid)) note_unknown("smp_valid", $sformatf("%b", smp_valid), unknown_local);
      if ($isunknown(smp_sof)) note_unknown("smp_sof", $sformatf("%b", smp_sof), unknown_local);
      if ($isunknown(smp_slot)) note_unknown("smp_slot", $sformatf("%b", smp_slot), unknown_local);
      if ($isunknown(smp_i0)) note_unknown("smp_i0", $sformatf("%b", smp_i0), unknown_local);
      if ($isunknown(smp_q0)) note_unknown("smp_q0", $sformatf("%b", smp_q0), unknown_local);
      if ($isunknown(smp_i1)) note_unknown("smp_i1", $sformatf("%b", smp_i1), unknown_local);
      if ($isunknown(smp_q1)) note_unknown("smp_q1", $sformatf("%b", smp_q1), unknown_local);
    end
  end

  initial begin
    bit skip_reset;

    $timeformat(-9, 3, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");

    // Apply both resets, the local one a little later, and release them apart
    if (skip_reset) begin
      $display("xcheck: resets left off, so the outputs are checked before any reset");
      repeat (RESET_CYCLES) @(posedge lnk_clk);
    end else begin
      $display("xcheck: applying both resets");
      #3;
      lnk_rst_n = 1'b0;
      #2;
      loc_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge lnk_clk);
      #1;
      lnk_rst_n = 1'b1;
      repeat (3) @(posedge loc_clk);
      #2;
      loc_rst_n = 1'b1;
      $display("xcheck: both resets released at %t", $realtime);
    end

    // Check every cycle once the synchronizers have let go
    repeat (SETTLE_CYCLES) @(posedge loc_clk);
    checking = 1'b1;
    $display("xcheck: checking outputs for %0d cycles from %t", CHECK_CYCLES, $realtime);
    repeat (CHECK_CYCLES) @(posedge lnk_clk);
    checking = 1'b0;

    $display("xcheck: %0d unknown link output samples, %0d unknown local output samples", unknown_link, unknown_local);
    $display("FIGURE xcheck_unknown_samples %0d", unknown_link + unknown_local);
    if (unknown_link + unknown_local) begin
      $display("XCHECK FAIL");
      $error("outputs unknown after reset");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
