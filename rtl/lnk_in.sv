// Link input registers

module lnk_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lnk_data,
  input  logic [7:0]  lnk_kflag,
  output logic [63:0] data,
  output logic [7:0]  kflag
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data  <= '0;
      kflag <= '0;
    end else begin
      data  <= lnk_data;
      kflag <= lnk_kflag;
    end
  end

endmodule
