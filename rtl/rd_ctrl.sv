// Read control

module rd_ctrl
  import cpri_dfr_pkg::*;
#(
  parameter int LATENCY = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic frm_strobe,
  input  logic cfg_valid,
  input  logic coef_ack,
  input  logic [PHASE_BITS-1:0] coef_addr,
  input  logic [2:0] ref_carrier,
  input  logic [15:0] read_offset,
  input  logic [20:0] frame_cycles,
  input  logic [3:0] loop_kp,
  input  logic [3:0] loop_ki,
  input  logic [CARRIERS-1:0][PTR_BITS-1:0] wptr,
  input  logic [CARRIERS-1:0] wvalid,
  output logic [CARRIERS-1:0] rd_en,
  output logic [CARRIERS-1:0][BUF_ADDR_BITS-1:0] rd_addr,
  output logic [CARRIERS_PER_LANE-1:0] window_en,
  output logic window_clear,
  output logic [1:0] capture_slot,
  output logic coef_read,
  output logic [PHASE_BITS-1:0] coef_phase,
  output logic out_valid,
  output logic out_sof,
  output logic [1:0] out_slot,
  output logic [PTR_BITS-1:0] fill,
  output logic running,
  output logic overflow_now,
  output logic underflow_now,
  output logic slip_toggle,
  output logic missing_toggle,
  output logic coef_loaded
);

  localparam int LINE = LATENCY + 5;
  localparam int STEP_LINE = CARRIERS_PER_LANE + 3;
  localparam int INTEGRAL_BITS = 26;
  localparam int PHASE_ACC_BITS = 24;
  localparam logic signed [INTEGRAL_BITS+1:0] UNITY = 1 <<< PHASE_ACC_BITS;

  // Register the strobe
  logic strobe_q;
  logic strobe_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      strobe_prev <= 1'b0;
    end else begin
      strobe_q <= frm_strobe;
      strobe_prev <= strobe_q;
    end
  end

  // Select the reference carrier
  logic [PTR_BITS-1:0] ref_wptr;
  logic ref_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_wptr <= '0;
      ref_valid <= 1'b0;
    end else begin
      ref_wptr <= wptr[ref_carrier];
      ref_valid <= wvalid[ref_carrier];
    end
  end

  // Note the coefficient phases written since the local reset
  logic [PHASES-1:0] phase_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_written <= '0;
      coef_loaded <= 1'b0;
    end else begin
      if (coef_ack) begin
        phase_written[coef_addr] <= 1'b1;
      end
      coef_loaded <= &phase_written;
    end
  end

  logic can_align;
  logic strobe_take;

  assign can_align = cfg_valid & coef_loaded & ref_valid;
  assign strobe_take = strobe_q & ~strobe_prev & can_align;

  // Count the offset down to the frame point
  logic [15:0] offset_count;
  logic offset_busy;
  logic offset_hit;
  logic offset_zero;

  assign offset_zero = read_offset == 16'd0;
  assign offset_hit = offset_busy & (offset_count == 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_count <= '0;
      offset_busy <= 1'b0;
    end else if (strobe_take & ~offset_zero) begin
      offset_count <= read_offset;
      offset_busy <= 1'b1;
    end else if (offset_busy) begin
      offset_count <= offset_count - 16'd1;
      offset_busy <= ~offset_hit;
    end
  end

  // Classify the frame point
  logic [20:0] frame_count;
  logic [1:0] slot_pos;
  logic strobe_point;
  logic run_ok;
  logic frame_due;
  logic align;
  logic slip;
  logic on_time;
  logic flywheel;
  logic freeze;
  logic issue;

  assign strobe_point = (strobe_take & offset_zero) | offset_hit;
  assign run_ok = running & can_align;
  assign frame_due = frame_count == frame_cycles;
  assign on_time = strobe_point & run_ok & frame_due;
  assign flywheel = ~strobe_point & run_ok & frame_due;
  assign align = strobe_point & can_align & ~on_time;
  assign slip = align & run_ok;
  assign freeze = running & ~can_align;
  assign issue = run_ok & ~align & (slot_pos == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_count <= '0;
      slot_pos <= '0;
      slip_toggle <= 1'b0;
      missing_toggle <= 1'b0;
    end else begin
      if (align) begin
        running <= 1'b1;
      end else if (freeze) begin
        running <= 1'b0;
      end

      if (align | on_time | flywheel) begin
        frame_count <= 21'd1;
      end else if (running) begin
        frame_count <= frame_count + 21'd1;
      end

      if (align) begin
        slot_pos <= 2'd1;
      end else begin
        slot_pos <= slot_pos + 2'd1;
      end

      if (slip) begin
        slip_toggle <= ~slip_toggle;
      end

      if (flywheel) begin
        missing_toggle <= ~missing_toggle;
      end
    end
  end

  // Measure fill and error once per slot
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] target;
  logic [PTR_BITS-1:0] fill_next;
  logic signed [PTR_BITS:0] error_next;
  logic signed [PTR_BITS:0] error;

  assign fill_next = ref_wptr - read_ptr;
  assign error_next = $signed({1'b0, fill_next}) - $signed({1'b0, target});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      error <= '0;
      overflow_now <= 1'b0;
      underflow_now <= 1'b0;
    end else if (slot_pos == 2'd1) begin
      fill <= fill_next;
      error <= error_next;
      overflow_now <= running & (fill_next >= 10'd505) & (fill_next <= 10'd767);
      underflow_now <= running & ((fill_next >= 10'd768) | (fill_next <= 10'd7));
    end
  end

  // Update the loop filter
  logic signed [INTEGRAL_BITS-1:0] integral;
  logic signed [INTEGRAL_BITS-1:0] integral_term;
  logic signed [INTEGRAL_BITS:0] integral_sum;
  logic signed [INTEGRAL_BITS-1:0] proportional;
  logic signed [INTEGRAL_BITS+1:0] increment_sum;
  logic [PHASE_ACC_BITS:0] increment;

  assign integral_term = INTEGRAL_BITS'(error) <<< loop_ki;
  assign integral_sum = integral + integral_term;
  assign increment_sum = UNITY + (INTEGRAL_BITS + 2)'(integral) + (INTEGRAL_BITS + 2)'(proportional);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
    end else if (slot_pos == 2'd2) begin
      proportional <= INTEGRAL_BITS'(error) <<< loop_kp;
      if (run_ok) begin
        if (integral_sum > (2 ** (INTEGRAL_BITS - 1)) - 1) begin
          integral <= (2 ** (INTEGRAL_BITS - 1)) - 1;
        end else if (integral_sum < -(2 ** (INTEGRAL_BITS - 1))) begin
          integral <= -(2 ** (INTEGRAL_BITS - 1));
        end else begin
          integral <= integral_sum[INTEGRAL_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (slot_pos == 2'd3) begin
      if (increment_sum < 0) begin
        increment <= '0;
      end else if (increment_sum > (2 ** (PHASE_ACC_BITS + 1)) - 1) begin
        increment <= '1;
      end else begin
        increment <= increment_sum[PHASE_ACC_BITS:0];
      end
    end
  end

  // Advance the phase and the read pointer
  logic [PHASE_ACC_BITS-1:0] phase;
  logic [PHASE_ACC_BITS+1:0] phase_sum;
  logic [1:0] step;

  assign phase_sum = {2'b00, phase} + {1'b0, increment};
  assign step = phase_sum[PHASE_ACC_BITS+1:PHASE_ACC_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      read_ptr <= '0;
      target <= '0;
    end else if (align) begin
      phase <= '0;
      read_ptr <= {ref_wptr[PTR_BITS-1], {BUF_ADDR_BITS{1'b0}}};
      target <= {1'b0, ref_wptr[BUF_ADDR_BITS-1:0]};
    end else if (issue) begin
      phase <= phase_sum[PHASE_ACC_BITS-1:0];
      read_ptr <= read_ptr + PTR_BITS'(step);
    end
  end

  // Shift the slot tokens
  // Entry j holds the slot whose buffer 0 read is at the edge 3 - j cycles
  // ahead. A slip kills entries 0 to 2, which are the slots that would
  // start after the frame point, and a freeze kills every entry.
  logic [LINE-1:0] token_valid;
  logic [LINE-1:0] token_sof;
  logic [STEP_LINE-1:0] token_first;
  logic [STEP_LINE-1:0][1:0] token_step;
  logic [LINE-1:0] live;

  always_comb begin
    for (int j = 0; j < LINE; j++) begin
      live[j] = token_valid[j] & ~freeze & ~(slip & (j < 3));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_sof <= '0;
      token_first <= '0;
      token_step <= '0;
    end else begin
      token_valid[0] <= align | issue;
      token_sof[0] <= align | (issue & (on_time | flywheel));
      token_first[0] <= align;
      token_step[0] <= align ? 2'd0 : step;
      for (int j = 1; j < LINE; j++) begin
        token_valid[j] <= live[j-1];
        token_sof[j] <= token_sof[j-1];
      end
      for (int j = 1; j < STEP_LINE; j++) begin
        token_first[j] <= token_first[j-1];
        token_step[j] <= token_step[j-1];
      end
    end
  end

  // Load the read enables and address copies
  // A step of 2 reads the skipped sample one cycle before the main read.
  // Reads of killed slots still reach the buffers, which is harmless because
  // the first slot of the next alignment reloads every address copy.
  for (genvar b = 0; b < CARRIERS; b++) begin : g_copy
    localparam int K = b % CARRIERS_PER_LANE;

    logic prefetch;
    logic main;

    assign prefetch = token_valid[K] & ~token_first[K] & (token_step[K] == 2'd2);
    assign main = token_valid[K+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_en[b] <= 1'b0;
        rd_addr[b] <= '0;
      end else begin
        rd_en[b] <= prefetch | main;
        if (main & token_first[K+1]) begin
          rd_addr[b] <= '0;
        end else if (prefetch | (main & (token_step[K+1] != 2'd0))) begin
          rd_addr[b] <= rd_addr[b] + 1'b1;
        end
      end
    end
  end

  // Drive the lane controls
  logic [CARRIERS_PER_LANE-1:0] window_en_next;
  logic window_clear_next;

  logic [1:0] capture_slot_next;

  always_comb begin
    window_clear_next = 1'b0;
    capture_slot_next = '0;
    for (int k = 0; k < CARRIERS_PER_LANE; k++) begin
      window_en_next[k] = (live[k+2] & ~token_first[k+2] & (token_step[k+2] == 2'd2))
                     | (live[k+3] & (token_first[k+3] | (token_step[k+3] != 2'd0)));
      window_clear_next = window_clear_next | (live[k+3] & token_first[k+3]);
      if (token_valid[k+3]) begin
        capture_slot_next = 2'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_en <= '0;
      window_clear <= 1'b0;
      capture_slot <= '0;
      coef_read <= 1'b0;
      coef_phase <= '0;
    end else begin
      window_en <= window_en_next;
      window_clear <= window_clear_next;
      capture_slot <= capture_slot_next;
      coef_read <= live[1];
      coef_phase <= phase[PHASE_ACC_BITS-1 -: PHASE_BITS];
    end
  end

  // Time the output tags
  logic out_valid_next;
  logic [1:0] out_slot_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_slot_next = '0;
    for (int k = 0; k < CARRIERS_PER_LANE; k++) begin
      if (live[LATENCY+1+k]) begin
        out_valid_next = 1'b1;
        out_slot_next = 2'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= out_valid_next;
      out_sof <= live[LATENCY+1] & token_sof[LATENCY+1];
      out_slot <= out_slot_next;
    end
  end

endmodule
