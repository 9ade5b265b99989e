// Hyperframe aligner

module hf_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic [7:0]  kflag,
  output logic        locked,
  output logic [2:0]  lane,
  output logic [4:0]  word,
  output logic [7:0]  bf,
  output logic [7:0]  hf,
  output logic        hf_start,
  output logic        lof_seen,
  output logic        ulk_lof
);

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   missed;
  logic   missed_next;

  // find K28.5 in every lane
  logic [7:0] comma;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      comma[i] = kflag[i] && (data[8*i +: 8] == 8'hBC);
    end
  end

  // take the lowest lane
  logic [2:0] first_lane;

  always_comb begin
    first_lane = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (comma[i]) begin
        first_lane = 3'(i);
      end
    end
  end

  // check the expected hyperframe start
  logic start_due;
  logic start_seen;

  assign start_due  = (word == 5'd0) && (bf == 8'd0);
  assign start_seen = start_due && comma[lane];

  // synchronisation state machine
  always_comb begin
    state_next  = state;
    missed_next = missed;
    case (state)
      HUNT: begin
        missed_next = 1'b0;
        if (|comma) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (start_due) begin
          state_next = start_seen ? LOCKED : HUNT;
        end
      end
      LOCKED: begin
        if (start_seen) begin
          missed_next = 1'b0;
        end else if (start_due && missed) begin
          state_next  = HUNT;
          missed_next = 1'b0;
        end else if (start_due) begin
          missed_next = 1'b1;
        end
      end
      default: begin
        state_next  = HUNT;
        missed_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= HUNT;
      missed   <= 1'b0;
      lof_seen <= 1'b0;
      ulk_lof  <= 1'b1;
    end else begin
      state    <= state_next;
      missed   <= missed_next;
      lof_seen <= (state == LOCKED) && (state_next != LOCKED);
      ulk_lof  <= state_next != LOCKED;
    end
  end

  // count words, basic frames and hyperframes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      word <= '0;
      bf   <= '0;
      hf   <= '0;
    end else if (state == HUNT && |comma) begin
      lane <= first_lane;
      word <= 5'd1;
      bf   <= 8'd0;
      hf   <= 8'd0;
    end else begin
      word <= word + 5'd1;
      if (word == 5'd31) begin
        bf <= bf + 8'd1;
        if (bf == 8'd255) begin
          hf <= (hf == 8'd149) ? 8'd0 : hf + 8'd1;
        end
      end
    end
  end

  assign locked   = state == LOCKED;
  assign hf_start = start_seen && (state != HUNT);

endmodule
