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
  input  logic [4:0]        position_word,

  output logic [7:0]        wr_en,
  output logic [7:0][8:0]   wr_addr,
  output logic [7:0][31:0]  wr_data,
  output logic [9:0]        wr_ptr,
  output logic              wr_valid,
  output logic              map_conflict
);

  localparam int OUTPUTS = 4;

  // Find the two lowest slots of each carrier
  logic [CARRIERS-1:0]       hit;
  logic [CARRIERS-1:0][1:0]  chosen;
  logic [CARRIERS-1:0]       again;
  logic [CARRIERS-1:0][1:0]  second;
  logic [CARRIERS-1:0]       surplus;

  always_comb begin
    hit     = '0;
    chosen  = '0;
    again   = '0;
    second  = '0;
    surplus = '0;
    for (int b = 0; b < CARRIERS; b++) begin
      for (int m = 0; m < OUTPUTS; m++) begin
        if (sample_valid[m] && sample_carrier[m] == 3'(b)) begin
          if (!hit[b]) begin
            hit[b]    = 1'b1;
            chosen[b] = 2'(m);
          end else if (!again[b]) begin
            again[b]  = 1'b1;
            second[b] = 2'(m);
          end else begin
            surplus[b] = 1'b1;
          end
        end
      end
    end
  end

  // Keep the last cycle's samples
  // A waiting sample is always one of them, so each carrier keeps only
  // the output it came from.
  logic [OUTPUTS-1:0][2:0]  last_index;
  logic [OUTPUTS-1:0][31:0] last_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < OUTPUTS; m++) begin
      last_index[m] <= sample_index[m];
      last_data[m]  <= {sample_q[m], sample_i[m]};
    end
  end

  // Park one sample per carrier for the next cycle
  // A waiting sample is written first, so the lowest new sample waits
  // behind it and the next one is dropped.
  logic [CARRIERS-1:0]       waiting;
  logic [CARRIERS-1:0][1:0]  wait_from;
  logic [CARRIERS-1:0]       park;
  logic [CARRIERS-1:0][1:0]  park_from;
  logic [CARRIERS-1:0]       drop;

  always_comb begin
    for (int b = 0; b < CARRIERS; b++) begin
      if (waiting[b]) begin
        park[b]      = hit[b];
        park_from[b] = chosen[b];
        drop[b]      = again[b];
      end else begin
        park[b]      = again[b];
        park_from[b] = second[b];
        drop[b]      = surplus[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting   <= '0;
      wait_from <= '0;
    end else begin
      waiting   <= park;
      wait_from <= park_from;
    end
  end

  // Time the zero fill
  // Index i of the basic frame is filled at word 23 + i, after the last
  // slot completes at word 21 and its waiting sample is written at word 22.
  logic       fill_due;
  logic [2:0] fill_index;

  assign fill_due   = position_locked && position_word >= 5'd23 && position_word <= 5'd30;
  assign fill_index = position_word[2:0] + 3'd1;

  // Choose each buffer's write
  // A cycle with no sample has 0 on every output, which is the fill data.
  logic [CARRIERS-1:0][7:0]  written;
  logic [CARRIERS-1:0]       fill;
  logic [CARRIERS-1:0][2:0]  write_index;
  logic [CARRIERS-1:0][31:0] write_data;

  always_comb begin
    for (int b = 0; b < CARRIERS; b++) begin
      fill[b] = fill_due && !written[b][fill_index];
      if (waiting[b]) begin
        write_index[b] = last_index[wait_from[b]];
        write_data[b]  = last_data[wait_from[b]];
      end else begin
        write_index[b] = hit[b] ? sample_index[chosen[b]] : fill_index;
        write_data[b]  = {sample_q[chosen[b]], sample_i[chosen[b]]};
      end
    end
  end

  // Register each buffer's write
  // A waiting sample takes the current basic frame's address, which is its
  // own, because it waits one cycle and the last slot completes at word 21.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en        <= '0;
      wr_addr      <= '0;
      wr_data      <= '0;
      map_conflict <= 1'b0;
    end else begin
      for (int b = 0; b < CARRIERS; b++) begin
        wr_en[b]   <= waiting[b] || hit[b] || fill[b];
        wr_addr[b] <= {position_bf[5:0], write_index[b]};
        wr_data[b] <= write_data[b];
      end
      map_conflict <= |drop;
    end
  end

  // Note the addresses of the basic frame that took a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int b = 0; b < CARRIERS; b++) begin
        if (position_word == 5'd31) begin
          written[b] <= '0;
        end else if (waiting[b] || hit[b]) begin
          written[b][write_index[b]] <= 1'b1;
        end
      end
    end
  end

  // Carry the frame position. The pointer takes no reset and runs one stage behind
  // the valid flag, so that the flag has fallen at least two cycles before
  // the pointer jumps at a loss of frame or a link reset.
  logic [9:0] position;

  always_ff @(posedge clk) begin
    position <= {position_bf, position_word[4:2]};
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
