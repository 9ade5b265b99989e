// Configuration and status bridge

module cfg_bridge (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        loc_clk,
  input  logic        loc_rst_n,
  input  logic        scan_en,

  // link side, from ctrl_timing
  input  logic [7:0]  lnk_carrier_enable,
  input  logic [2:0]  lnk_ref_carrier,
  input  logic [15:0] lnk_read_offset,
  input  logic [20:0] lnk_frame_cycles,
  input  logic [3:0]  lnk_loop_kp,
  input  logic [3:0]  lnk_loop_ki,
  input  logic        lnk_local_write,
  input  logic        lnk_coef_write,
  input  logic [5:0]  lnk_coef_addr,
  input  logic [63:0] lnk_coef_data,

  // link side, to ctrl_timing
  output logic [9:0]  lnk_fill,
  output logic        lnk_running,
  output logic        lnk_cfg_valid,
  output logic        lnk_coef_loaded,
  output logic        lnk_slip_seen,
  output logic        lnk_missing_seen,
  output logic        lnk_overflow_seen,
  output logic        lnk_underflow_seen,
  output logic        lnk_local_reset_seen,

  // local side, to loc_core
  output logic        cfg_valid,
  output logic [7:0]  carrier_enable,
  output logic [2:0]  ref_carrier,
  output logic [15:0] read_offset,
  output logic [20:0] frame_cycles,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  output logic        coef_req,
  output logic [5:0]  coef_addr,
  output logic [63:0] coef_data,

  // local side, from loc_core
  input  logic        coef_ack,
  input  logic        coef_loaded,
  input  logic [9:0]  fill,
  input  logic        running,
  input  logic        overflow_now,
  input  logic        underflow_now,
  input  logic        slip_toggle,
  input  logic        missing_toggle
);
  localparam logic [1:0] KIND_COEF  = 2'd0;
  localparam logic [1:0] KIND_REGS  = 2'd1;
  localparam logic [1:0] KIND_VALID = 2'd2;

  // handshake acknowledges, one in each domain
  logic cfg_ack;
  logic status_ack;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    SETTLE  = 2'd1,
    HOLD    = 2'd2,
    REQUEST = 2'd3
  } send_t;

  // link side, configuration out

  logic        cfg_req;
  logic        cfg_ack_lnk;
  logic        regs_dirty;
  logic        valid_due;
  logic        resend;
  send_t       cfg_state;

  // park one coefficient word behind the one in flight
  logic        coef_waiting;
  logic        coef_wait_clk;
  logic [5:0]  coef_wait_addr;
  logic [63:0] coef_wait_data;

  clk_gate u_coef_wait_gate (
    .clk     (lnk_clk),
    .en      (lnk_coef_write),
    .test_en (scan_en),
    .gclk    (coef_wait_clk)
  );

  always_ff @(posedge coef_wait_clk) begin
    coef_wait_addr <= lnk_coef_addr;
    coef_wait_data <= lnk_coef_data;
  end

  // Wait a few cycles after the link reset before the first request, because the
  // acknowledge synchronizer starts at 0 and may still owe an old acknowledge.
  logic [2:0]  lnk_warm;

  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      lnk_warm <= '0;
    end else if (lnk_warm != 3'd7) begin
      lnk_warm <= lnk_warm + 3'd1;
    end
  end

  // pick the next transfer, coefficient words first
  logic        send_start;
  logic        send_coef;
  logic        send_regs;
  logic [1:0]  send_kind;

  assign send_start = (cfg_state == IDLE) && !cfg_ack_lnk && (lnk_warm == 3'd7)
                      && (coef_waiting || regs_dirty || valid_due);
  assign send_coef  = send_start && coef_waiting;
  assign send_regs  = send_start && !coef_waiting && regs_dirty;
  assign send_kind  = coef_waiting ? KIND_COEF : (regs_dirty ? KIND_REGS : KIND_VALID);

  // held transfer data, never reset so that a link reset cannot disturb a capture
  logic        cfg_hold_clk;
  logic [1:0]  cfg_kind;
  logic [5:0]  cfg_addr;
  logic [63:0] cfg_data;

  clk_gate u_cfg_hold_gate (
    .clk     (lnk_clk),
    .en      (send_start),
    .test_en (scan_en),
    .gclk    (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_kind <= send_kind;
    cfg_addr <= coef_wait_addr;
    if (send_kind == KIND_COEF) begin
      cfg_data <= coef_wait_data;
    end else begin
      cfg_data <= {8'd0, lnk_loop_ki, lnk_loop_kp, lnk_frame_cycles, lnk_read_offset,
                   lnk_ref_carrier, lnk_carrier_enable};
    end
  end

  // four-phase request, raised two cycles after the data settles
  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      cfg_state    <= IDLE;
      cfg_req      <= 1'b0;
      coef_waiting <= 1'b0;
      regs_dirty   <= 1'b1;
      valid_due    <= 1'b1;
    end else begin
      case (cfg_state)
        IDLE:    cfg_state <= send_start ? SETTLE : IDLE;
        SETTLE:  cfg_state <= HOLD;
        HOLD:    cfg_state <= REQUEST;
        REQUEST: cfg_state <= cfg_ack_lnk ? IDLE : REQUEST;
        default: cfg_state <= IDLE;
      endcase
      cfg_req <= (cfg_state == HOLD) || (cfg_state == REQUEST && !cfg_ack_lnk);

      if (lnk_coef_write) begin
        coef_waiting <= 1'b1;
      end else if (send_coef) begin
        coef_waiting <= 1'b0;
      end

      if (lnk_local_write || resend) begin
        regs_dirty <= 1'b1;
      end else if (send_regs) begin
        regs_dirty <= 1'b0;
      end

      if (resend) begin
        valid_due <= 1'b1;
      end else if (send_start && send_kind == KIND_VALID) begin
        valid_due <= 1'b0;
      end
    end
  end

  cdc_sync u_cfg_ack_sync (
    .clk   (lnk_clk),
    .rst_n (lnk_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_lnk)
  );

  // local side, configuration in

  logic cfg_req_loc;
  logic req_lost;
  logic regs_loaded;
  logic take;
  logic take_regs;
  logic take_coef;

  cdc_sync u_cfg_req_sync (
    .clk   (loc_clk),
    .rst_n (loc_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_loc)
  );

  assign take      = cfg_req_loc && !cfg_ack && !coef_req;
  assign take_regs = take && (cfg_kind == KIND_REGS);
  assign take_coef = take && (cfg_kind == KIND_COEF);

  // local register file
  logic regs_clk;

  clk_gate u_regs_gate (
    .clk     (loc_clk),
    .en      (take_regs),
    .test_en (scan_en),
    .gclk    (regs_clk)
  );

  always_ff @(posedge regs_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      carrier_enable <= 8'hFF;
      ref_carrier    <= 3'd0;
      read_offset    <= 16'd0;
      frame_cycles   <= 21'd1228800;
      loop_kp        <= 4'hC;
      loop_ki        <= 4'h3;
    end else begin
      carrier_enable <= cfg_data[7:0];
      ref_carrier    <= cfg_data[10:8];
      read_offset    <= cfg_data[26:11];
      frame_cycles   <= cfg_data[47:27];
      loop_kp        <= cfg_data[51:48];
      loop_ki        <= cfg_data[55:52];
    end
  end

  // coefficient word for the lanes
  logic coef_clk;

  clk_gate u_coef_gate (
    .clk     (loc_clk),
    .en      (take_coef),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_data <= cfg_data;
  end

  always_ff @(posedge loc_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      coef_addr <= '0;
    end else if (take_coef) begin
      coef_addr <= cfg_addr;
    end
  end

  // acknowledge once the transfer has taken effect
  always_ff @(posedge loc_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      cfg_ack     <= 1'b0;
      coef_req    <= 1'b0;
      req_lost    <= 1'b0;
      regs_loaded <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      if (take_coef) begin
        coef_req <= 1'b1;
      end else if (coef_ack) begin
        coef_req <= 1'b0;
      end

      // A link reset drops the request while a word is being written. Finish the word
      // but give no acknowledge, which a new request could otherwise mistake for its own.
      if (take_coef) begin
        req_lost <= 1'b0;
      end else if (coef_req && !cfg_req_loc) begin
        req_lost <= 1'b1;
      end

      if (take && !take_coef) begin
        cfg_ack <= 1'b1;
      end else if (coef_req && coef_ack && cfg_req_loc && !req_lost) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_loc) begin
        cfg_ack <= 1'b0;
      end

      if (take_regs) begin
        regs_loaded <= 1'b1;
      end

      // A valid mark left in flight across a local reset would otherwise find the
      // registers at their reset values, so it counts only after a register transfer.
      if (take && cfg_kind == KIND_VALID && regs_loaded) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // local side, status out

  logic        status_req;
  logic        status_ack_loc;
  logic        announced;
  logic        overflow_held;
  logic        underflow_held;
  logic        status_load;
  send_t       status_state;

  // wait after the local reset, as on the link side
  logic [2:0] loc_warm;

  always_ff @(posedge loc_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      loc_warm <= '0;
    end else if (loc_warm != 3'd7) begin
      loc_warm <= loc_warm + 3'd1;
    end
  end

  assign status_load = (status_state == IDLE) && !status_ack_loc && (loc_warm == 3'd7);

  cdc_sync u_status_ack_sync (
    .clk   (loc_clk),
    .rst_n (loc_rst_n),
    .d     (status_ack),
    .q     (status_ack_loc)
  );

  // held status, never reset for the same reason as the configuration data
  logic        status_clk;
  logic [17:0] status_data;

  clk_gate u_status_gate (
    .clk     (loc_clk),
    .en      (status_load),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= {coef_loaded, !announced, cfg_valid, underflow_held || underflow_now,
                    overflow_held || overflow_now, missing_toggle, slip_toggle, running, fill};
  end

  // keep level events seen between transfers
  always_ff @(posedge loc_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      status_state   <= IDLE;
      status_req     <= 1'b0;
      announced      <= 1'b0;
      overflow_held  <= 1'b0;
      underflow_held <= 1'b0;
    end else begin
      case (status_state)
        IDLE:    status_state <= status_load ? SETTLE : IDLE;
        SETTLE:  status_state <= HOLD;
        HOLD:    status_state <= REQUEST;
        REQUEST: status_state <= status_ack_loc ? IDLE : REQUEST;
        default: status_state <= IDLE;
      endcase
      status_req <= (status_state == HOLD) || (status_state == REQUEST && !status_ack_loc);

      if (status_state == REQUEST && status_ack_loc) begin
        announced <= 1'b1;
      end

      overflow_held  <= overflow_now || (overflow_held && !status_load);
      underflow_held <= underflow_now || (underflow_held && !status_load);
    end
  end

  // link side, status in

  logic status_req_lnk;
  logic status_take;
  logic status_seen;
  logic last_slip;
  logic last_missing;
  logic fresh;
  logic compare;

  cdc_sync u_status_req_sync (
    .clk   (lnk_clk),
    .rst_n (lnk_rst_n),
    .d     (status_req),
    .q     (status_req_lnk)
  );

  assign status_take = status_req_lnk && !status_ack;
  assign fresh       = status_data[16];
  assign compare     = status_take && status_seen && !fresh;
  assign resend      = status_take && fresh;

  // The first status after either reset only sets the toggle references, so a toggle
  // reset on the local side never reads as a slip or a missing strobe.
  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      status_ack           <= 1'b0;
      status_seen          <= 1'b0;
      last_slip            <= 1'b0;
      last_missing         <= 1'b0;
      lnk_fill             <= '0;
      lnk_running          <= 1'b0;
      lnk_cfg_valid        <= 1'b0;
      lnk_coef_loaded      <= 1'b0;
      lnk_slip_seen        <= 1'b0;
      lnk_missing_seen     <= 1'b0;
      lnk_overflow_seen    <= 1'b0;
      lnk_underflow_seen   <= 1'b0;
      lnk_local_reset_seen <= 1'b0;
    end else begin
      if (status_take) begin
        status_ack <= 1'b1;
      end else if (!status_req_lnk) begin
        status_ack <= 1'b0;
      end

      if (status_take) begin
        status_seen     <= 1'b1;
        last_slip       <= status_data[11];
        last_missing    <= status_data[12];
        lnk_fill        <= status_data[9:0];
        lnk_running     <= status_data[10];
        lnk_cfg_valid   <= status_data[15];
        lnk_coef_loaded <= status_data[17];
      end

      lnk_slip_seen        <= compare && (status_data[11] != last_slip);
      lnk_missing_seen     <= compare && (status_data[12] != last_missing);
      lnk_overflow_seen    <= status_take && status_data[13];
      lnk_underflow_seen   <= status_take && status_data[14];
      lnk_local_reset_seen <= resend && status_seen;
    end
  end

endmodule
