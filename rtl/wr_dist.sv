// Write distribution

module wr_dist
  import cpri_dfr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        sample_valid,
  input  logic [3:0][2:0]   sample_carrier,
  input  logic [3:0][2:0]   sample_index,
  input  logic [3:0][15:0]  sample_i,
  input  logic [3:0][15:0]  sample_q,
  input  logic              position_locked,
  input  logic [6:0]        position_bf,
  input  logic [2:0]        position_group,

  output logic [7:0]        wr_en,
  output logic [7:0][8:0]   wr_addr,
  output logic [7:0][31:0]  wr_data,
  output logic [9:0]        wr_ptr,
  output logic              wr_valid,
  output logic              map_conflict
);

  localparam int OUTPUTS = 4;

  // Pick the lowest slot for each carrier
  logic [CARRIERS-1:0]       hit;
  logic [CARRIERS-1:0][1:0]  chosen;
  logic                      conflict;

  always_comb begin
    hit      = '0;
    chosen   = '0;
    conflict = 1'b0;
    for (int b = 0; b < CARRIERS; b++) begin
      for (int m = OUTPUTS - 1; m >= 0; m--) begin
        if (sample_valid[m] && sample_carrier[m] == 3'(b)) begin
          conflict  = conflict | hit[b];
          hit[b]    = 1'b1;
          chosen[b] = 2'(m);
        end
      end
    end
  end

  // Register each buffer's write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en        <= '0;
      wr_addr      <= '0;
      wr_data      <= '0;
      map_conflict <= 1'b0;
    end else begin
      for (int b = 0; b < CARRIERS; b++) begin
        wr_en[b]   <= hit[b];
        wr_addr[b] <= {position_bf[5:0], sample_index[chosen[b]]};
        wr_data[b] <= {sample_q[chosen[b]], sample_i[chosen[b]]};
      end
      map_conflict <= conflict;
    end
  end

  // Carry the frame position. The pointer takes no reset and runs one stage behind
  // the valid flag, so that the flag has fallen at least two cycles before
  // the pointer jumps at a loss of frame or a link reset.
  logic [9:0] position;

  always_ff @(posedge clk) begin
    position <= {position_bf, position_group};
    wr_ptr   <= position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= position_locked;
    end
  end

endmodule
