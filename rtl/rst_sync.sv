// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Assert at once and release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Pass the port straight through in test
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
