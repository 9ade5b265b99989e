// Sample output registers

module smp_out
  import cpri_dfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [CARRIERS-1:0] carrier_enable,
  input  logic valid,
  input  logic sof,
  input  logic [1:0] slot,
  input  logic [IQ_BITS-1:0] i0,
  input  logic [IQ_BITS-1:0] q0,
  input  logic [IQ_BITS-1:0] i1,
  input  logic [IQ_BITS-1:0] q1,
  output logic smp_valid,
  output logic smp_sof,
  output logic [1:0] smp_slot,
  output logic [IQ_BITS-1:0] smp_i0,
  output logic [IQ_BITS-1:0] smp_q0,
  output logic [IQ_BITS-1:0] smp_i1,
  output logic [IQ_BITS-1:0] smp_q1
);

  // Keep the samples of enabled carriers
  logic keep0;
  logic keep1;

  assign keep0 = valid & carrier_enable[{1'b0, slot}];
  assign keep1 = valid & carrier_enable[{1'b1, slot}];

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_sof <= 1'b0;
      smp_slot <= '0;
      smp_i0 <= '0;
      smp_q0 <= '0;
      smp_i1 <= '0;
      smp_q1 <= '0;
    end else begin
      smp_valid <= valid;
      smp_sof <= valid & sof;
      smp_slot <= valid ? slot : 2'd0;
      smp_i0 <= keep0 ? i0 : '0;
      smp_q0 <= keep0 ? q0 : '0;
      smp_i1 <= keep1 ? i1 : '0;
      smp_q1 <= keep1 ? q1 : '0;
    end
  end

endmodule
