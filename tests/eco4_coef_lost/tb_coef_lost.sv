// COEF_LOST testbench

`timescale 1ns / 1ps

// A flat netlist keeps the macro instances under escaped names
`ifdef NETLIST
`define LANE0_RAM dut.\u_loc.g_lane[0].u_lane.u_coef.u_ram .i_SRAM_1P_behavioral_bm_bist
`define LANE1_RAM dut.\u_loc.g_lane[1].u_lane.u_coef.u_ram .i_SRAM_1P_behavioral_bm_bist
`else
`define LANE0_RAM dut.u_loc.g_lane[0].u_lane.u_coef.u_ram.i_SRAM_1P_behavioral_bm_bist
`define LANE1_RAM dut.u_loc.g_lane[1].u_lane.u_coef.u_ram.i_SRAM_1P_behavioral_bm_bist
`endif

module tb_coef_lost;

  import cpri_dfr_model_pkg::*;
  import coef_lost_pkg::*;

  cpri_dfr_if bus ();

  cpri_dfr dut (
    .lnk_clk(bus.lnk_clk),
    .lnk_rst_n(bus.lnk_rst_n),
    .lnk_data(bus.lnk_data),
    .lnk_kflag(bus.lnk_kflag),
    .ulk_rd_data(bus.ulk_rd_data),
    .ulk_rd_valid(bus.ulk_rd_valid),
    .ulk_rd_ready(bus.ulk_rd_ready),
    .ulk_hf_strobe(bus.ulk_hf_strobe),
    .ulk_lof(bus.ulk_lof),
    .loc_clk(bus.loc_clk),
    .loc_rst_n(bus.loc_rst_n),
    .frm_strobe(bus.frm_strobe),
    .smp_valid(bus.smp_valid),
    .smp_sof(bus.smp_sof),
    .smp_slot(bus.smp_slot),
    .smp_i0(bus.smp_i0),
    .smp_q0(bus.smp_q0),
    .smp_i1(bus.smp_i1),
    .smp_q1(bus.smp_q1),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  coef_lost_bench bench;
  logic lnk_clk = 0;
  logic loc_clk = 0;
  real loc_rise = 0.0;

  assign bus.lnk_clk = lnk_clk;
  assign bus.loc_clk = loc_clk;

  initial begin
    bench = new(bus);
    bench.run_cases();
  end

  // Generate the clocks as the sign-off bench does
  initial begin
    real next_edge;
    #0.5;
    next_edge = $realtime + 1.37;
    forever begin
      next_edge = next_edge + bench.lnk_period_ns / 2.0;
      #(next_edge - $realtime);
      lnk_clk = ~lnk_clk;
    end
  end

  initial begin
    real next_edge;
    #0.5;
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + bench.period_ns / 2.0;
      #(next_edge - $realtime);
      loc_clk = ~loc_clk;
    end
  end

`ifdef STALE_MARK
  // Set the mark for one cycle when a stale-mark case asks, as a random
  // power-up can
  always @(negedge lnk_clk) begin
    if (bench != null && bench.stale_mark) begin
      force dut.u_cfg.coef_pend = 1'b1;
      @(negedge lnk_clk);
      release dut.u_cfg.coef_pend;
      bench.stale_mark = 0;
    end
  end
`endif

  // Copy both coefficient memories after every local edge
  always @(posedge loc_clk)
    loc_rise = $realtime;

  always @(negedge loc_clk) begin
    if (bench != null) begin
      for (int p = 0; p < PHASES; p++) begin
        bench.probe(0, p, `LANE0_RAM.memory[p], loc_rise);
        bench.probe(1, p, `LANE1_RAM.memory[p], loc_rise);
      end
    end
  end

endmodule
