// Local core

module loc_core
  import cpri_dfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic frm_strobe,
  input  logic cfg_valid,
  input  logic [7:0] carrier_enable,
  input  logic [2:0] ref_carrier,
  input  logic [15:0] read_offset,
  input  logic [20:0] frame_cycles,
  input  logic [3:0] loop_kp,
  input  logic [3:0] loop_ki,
  input  logic coef_req,
  input  logic [5:0] coef_addr,
  input  logic [63:0] coef_data,
  output logic coef_ack,
  input  logic [7:0][9:0] wptr,
  input  logic [7:0] wvalid,
  output logic [7:0] rd_en,
  output logic [7:0][8:0] rd_addr,
  input  logic [7:0][31:0] rd_data,
  output logic [9:0] fill,
  output logic running,
  output logic overflow_now,
  output logic underflow_now,
  output logic slip_toggle,
  output logic missing_toggle,
  output logic coef_loaded,
  output logic smp_valid,
  output logic smp_sof,
  output logic [1:0] smp_slot,
  output logic [15:0] smp_i0,
  output logic [15:0] smp_q0,
  output logic [15:0] smp_i1,
  output logic [15:0] smp_q1
);

  // Set the read latency in local cycles
  localparam int LATENCY = 8;

  logic [CARRIERS_PER_LANE-1:0] window_en;
  logic window_clear;
  logic [1:0] capture_slot;
  logic coef_read;
  logic [PHASE_BITS-1:0] coef_phase;
  logic out_valid;
  logic out_sof;
  logic [1:0] out_slot;

  rd_ctrl #(
    .LATENCY(LATENCY)
  ) u_rd_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .frm_strobe(frm_strobe),
    .cfg_valid(cfg_valid),
    .coef_ack(coef_ack),
    .coef_addr(coef_addr),
    .ref_carrier(ref_carrier),
    .read_offset(read_offset),
    .frame_cycles(frame_cycles),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .wptr(wptr),
    .wvalid(wvalid),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .window_en(window_en),
    .window_clear(window_clear),
    .capture_slot(capture_slot),
    .coef_read(coef_read),
    .coef_phase(coef_phase),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_slot(out_slot),
    .fill(fill),
    .running(running),
    .overflow_now(overflow_now),
    .underflow_now(underflow_now),
    .slip_toggle(slip_toggle),
    .missing_toggle(missing_toggle),
    .coef_loaded(coef_loaded)
  );

  // Build the interpolator lanes
  logic [LANES-1:0] coef_written;
  logic [LANES-1:0][IQ_BITS-1:0] y_i;
  logic [LANES-1:0][IQ_BITS-1:0] y_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    interp_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rd_data(rd_data[l*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .window_en(window_en),
      .window_clear(window_clear),
      .capture_slot(capture_slot),
      .coef_read(coef_read),
      .coef_phase(coef_phase),
      .coef_req(coef_req),
      .coef_addr(coef_addr),
      .coef_data(coef_data),
      .coef_written(coef_written[l]),
      .y_i(y_i[l]),
      .y_q(y_q[l])
    );
  end

  // Acknowledge when both lanes have written
  assign coef_ack = &coef_written;

  // Register the outputs
  smp_out u_smp_out (
    .clk(clk),
    .rst_n(rst_n),
    .carrier_enable(carrier_enable),
    .valid(out_valid),
    .sof(out_sof),
    .slot(out_slot),
    .i0(y_i[0]),
    .q0(y_q[0]),
    .i1(y_i[1]),
    .q1(y_q[1]),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_slot(smp_slot),
    .smp_i0(smp_i0),
    .smp_q0(smp_q0),
    .smp_i1(smp_i1),
    .smp_q1(smp_q1)
  );

endmodule
