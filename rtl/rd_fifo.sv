// Read return FIFO

module rd_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        dropped,
  input  logic        ready,
  output logic        valid,
  output logic [31:0] head
);

  logic [3:0][31:0] entry;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             pop;
  logic             accept;
  logic [2:0]       slot;

  // a word leaves when the framer takes it
  assign pop = valid && ready;

  // a full FIFO drops the new word even if one leaves in the same cycle
  assign accept     = push && (count != 3'd4);
  assign dropped    = push && (count == 3'd4);
  assign slot       = count - {2'b00, pop};
  assign count_next = count + {2'b00, accept} - {2'b00, pop};

  // shift on pop, free entries read 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (accept && slot == 3'(i)) begin
          entry[i] <= push_data;
        end else if (pop) begin
          entry[i] <= (i < 3) ? entry[(i + 1) % 4] : 32'd0;
        end
      end
      count <= count_next;
      valid <= count_next != 3'd0;
    end
  end

  assign head = entry[0];

endmodule
