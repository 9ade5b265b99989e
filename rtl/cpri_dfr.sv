// CPRI IQ deframer

module cpri_dfr (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic [63:0] lnk_data,
  input  logic [7:0]  lnk_kflag,
  output logic [31:0] ulk_rd_data,
  output logic        ulk_rd_valid,
  input  logic        ulk_rd_ready,
  input  logic        ulk_hf_strobe,
  output logic        ulk_lof,
  input  logic        loc_clk,
  input  logic        loc_rst_n,
  input  logic        frm_strobe,
  output logic        smp_valid,
  output logic        smp_sof,
  output logic [1:0]  smp_slot,
  output logic [15:0] smp_i0,
  output logic [15:0] smp_q0,
  output logic [15:0] smp_i1,
  output logic [15:0] smp_q1,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Synchronize the resets
  logic lnk_reset_n;
  logic loc_reset_n;

  rst_sync u_lnk_rst (
    .clk       (lnk_clk),
    .rst_in_n  (lnk_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lnk_reset_n)
  );

  rst_sync u_loc_rst (
    .clk       (loc_clk),
    .rst_in_n  (loc_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (loc_reset_n)
  );

  // Register the link input
  logic [63:0] data;
  logic [7:0]  kflag;

  lnk_in u_lnk_in (
    .clk       (lnk_clk),
    .rst_n     (lnk_reset_n),
    .lnk_data  (lnk_data),
    .lnk_kflag (lnk_kflag),
    .data      (data),
    .kflag     (kflag)
  );

  // Find the hyperframe
  logic       locked;
  logic [2:0] lane;
  logic [4:0] word;
  logic [7:0] bf;
  logic [7:0] hf;
  logic       hf_start;
  logic       lof_seen;

  hf_align u_align (
    .clk      (lnk_clk),
    .rst_n    (lnk_reset_n),
    .data     (data),
    .kflag    (kflag),
    .locked   (locked),
    .lane     (lane),
    .word     (word),
    .bf       (bf),
    .hf       (hf),
    .hf_start (hf_start),
    .lof_seen (lof_seen),
    .ulk_lof  (ulk_lof)
  );

  // Decode packets and keep the registers
  logic [63:0][5:0] map_shadow;
  logic             map_swap_req;
  logic             map_swap_done;
  logic [63:0][5:0] map_active;
  logic             map_conflict;

  logic [7:0]  link_carrier_enable;
  logic [2:0]  link_ref_carrier;
  logic [15:0] link_read_offset;
  logic [20:0] link_frame_cycles;
  logic [3:0]  link_loop_kp;
  logic [3:0]  link_loop_ki;
  logic        link_local_write;
  logic        link_coef_write;
  logic [5:0]  link_coef_addr;
  logic [63:0] link_coef_data;

  logic [9:0]  link_fill;
  logic        link_running;
  logic        link_cfg_valid;
  logic        link_coef_loaded;
  logic        link_slip_seen;
  logic        link_missing_seen;
  logic        link_overflow_seen;
  logic        link_underflow_seen;
  logic        link_local_reset_seen;

  ctrl_timing u_ctrl (
    .clk              (lnk_clk),
    .rst_n            (lnk_reset_n),
    .scan_en          (scan_en),
    .data             (data),
    .locked           (locked),
    .lane             (lane),
    .word             (word),
    .bf               (bf),
    .hf               (hf),
    .hf_start         (hf_start),
    .lof_seen         (lof_seen),
    .ulk_hf_strobe    (ulk_hf_strobe),
    .ulk_rd_ready     (ulk_rd_ready),
    .ulk_rd_valid     (ulk_rd_valid),
    .ulk_rd_data      (ulk_rd_data),
    .map_shadow       (map_shadow),
    .map_swap_req     (map_swap_req),
    .map_swap_done    (map_swap_done),
    .map_active       (map_active),
    .map_conflict     (map_conflict),
    .carrier_enable   (link_carrier_enable),
    .ref_carrier      (link_ref_carrier),
    .read_offset      (link_read_offset),
    .frame_cycles     (link_frame_cycles),
    .loop_kp          (link_loop_kp),
    .loop_ki          (link_loop_ki),
    .local_write      (link_local_write),
    .coef_write       (link_coef_write),
    .coef_addr        (link_coef_addr),
    .coef_data        (link_coef_data),
    .local_fill       (link_fill),
    .local_running    (link_running),
    .local_cfg_valid  (link_cfg_valid),
    .coef_loaded      (link_coef_loaded),
    .slip_seen        (link_slip_seen),
    .missing_seen     (link_missing_seen),
    .overflow_seen    (link_overflow_seen),
    .underflow_seen   (link_underflow_seen),
    .local_reset_seen (link_local_reset_seen)
  );

  // Cross the configuration
  logic        cfg_valid;
  logic [7:0]  carrier_enable;
  logic [2:0]  ref_carrier;
  logic [15:0] read_offset;
  logic [20:0] frame_cycles;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic        coef_req;
  logic [5:0]  coef_addr;
  logic [63:0] coef_data;
  logic        coef_ack;
  logic        coef_loaded;
  logic [9:0]  fill;
  logic        running;
  logic        overflow_now;
  logic        underflow_now;
  logic        slip_toggle;
  logic        missing_toggle;

  cfg_bridge u_cfg (
    .lnk_clk              (lnk_clk),
    .lnk_rst_n            (lnk_reset_n),
    .loc_clk              (loc_clk),
    .loc_rst_n            (loc_reset_n),
    .scan_en              (scan_en),
    .lnk_carrier_enable   (link_carrier_enable),
    .lnk_ref_carrier      (link_ref_carrier),
    .lnk_read_offset      (link_read_offset),
    .lnk_frame_cycles     (link_frame_cycles),
    .lnk_loop_kp          (link_loop_kp),
    .lnk_loop_ki          (link_loop_ki),
    .lnk_local_write      (link_local_write),
    .lnk_coef_write       (link_coef_write),
    .lnk_coef_addr        (link_coef_addr),
    .lnk_coef_data        (link_coef_data),
    .lnk_fill             (link_fill),
    .lnk_running          (link_running),
    .lnk_cfg_valid        (link_cfg_valid),
    .lnk_coef_loaded      (link_coef_loaded),
    .lnk_slip_seen        (link_slip_seen),
    .lnk_missing_seen     (link_missing_seen),
    .lnk_overflow_seen    (link_overflow_seen),
    .lnk_underflow_seen   (link_underflow_seen),
    .lnk_local_reset_seen (link_local_reset_seen),
    .cfg_valid            (cfg_valid),
    .carrier_enable       (carrier_enable),
    .ref_carrier          (ref_carrier),
    .read_offset          (read_offset),
    .frame_cycles         (frame_cycles),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .coef_req             (coef_req),
    .coef_addr            (coef_addr),
    .coef_data            (coef_data),
    .coef_ack             (coef_ack),
    .coef_loaded          (coef_loaded),
    .fill                 (fill),
    .running              (running),
    .overflow_now         (overflow_now),
    .underflow_now        (underflow_now),
    .slip_toggle          (slip_toggle),
    .missing_toggle       (missing_toggle)
  );

  // Unpack and decompress
  logic [3:0]       sample_valid;
  logic [3:0][2:0]  sample_carrier;
  logic [3:0][2:0]  sample_index;
  logic [3:0][15:0] sample_i;
  logic [3:0][15:0] sample_q;
  logic             position_locked;
  logic [6:0]       position_bf;
  logic [4:0]       position_word;

  unpack u_unpack (
    .clk             (lnk_clk),
    .rst_n           (lnk_reset_n),
    .scan_en         (scan_en),
    .data            (data),
    .locked          (locked),
    .lane            (lane),
    .word            (word),
    .bf              (bf),
    .map_shadow      (map_shadow),
    .map_swap_req    (map_swap_req),
    .map_swap_done   (map_swap_done),
    .map_active      (map_active),
    .sample_valid    (sample_valid),
    .sample_carrier  (sample_carrier),
    .sample_index    (sample_index),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .position_locked (position_locked),
    .position_bf     (position_bf),
    .position_word   (position_word)
  );

  // Distribute the writes
  logic [7:0]       wr_en;
  logic [7:0][8:0]  wr_addr;
  logic [7:0][31:0] wr_data;
  logic [9:0]       wr_ptr;
  logic             wr_valid;

  wr_dist u_wr_dist (
    .clk             (lnk_clk),
    .rst_n           (lnk_reset_n),
    .sample_valid    (sample_valid),
    .sample_carrier  (sample_carrier),
    .sample_index    (sample_index),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .position_locked (position_locked),
    .position_bf     (position_bf),
    .position_word   (position_word),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ptr          (wr_ptr),
    .wr_valid        (wr_valid),
    .map_conflict    (map_conflict)
  );

  // Buffer each carrier
  logic [7:0]       rd_en;
  logic [7:0][8:0]  rd_addr;
  logic [7:0][31:0] rd_data;
  logic [7:0][9:0]  wptr;
  logic [7:0]       wvalid;

  for (genvar k = 0; k < 8; k++) begin : g_buf
    dly_buf u_buf (
      .lnk_clk    (lnk_clk),
      .lnk_rst_n  (lnk_reset_n),
      .loc_clk    (loc_clk),
      .loc_rst_n  (loc_reset_n),
      .scan_en    (scan_en),
      .wr_en      (wr_en[k]),
      .wr_addr    (wr_addr[k]),
      .wr_data    (wr_data[k]),
      .wr_ptr     (wr_ptr),
      .wr_valid   (wr_valid),
      .rd_en      (rd_en[k]),
      .rd_addr    (rd_addr[k]),
      .rd_data    (rd_data[k]),
      .wptr_loc   (wptr[k]),
      .wvalid_loc (wvalid[k])
    );
  end

  // Read and resample
  loc_core u_loc (
    .clk            (loc_clk),
    .rst_n          (loc_reset_n),
    .scan_en        (scan_en),
    .frm_strobe     (frm_strobe),
    .cfg_valid      (cfg_valid),
    .carrier_enable (carrier_enable),
    .ref_carrier    (ref_carrier),
    .read_offset    (read_offset),
    .frame_cycles   (frame_cycles),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .coef_req       (coef_req),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_ack       (coef_ack),
    .wptr           (wptr),
    .wvalid         (wvalid),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .fill           (fill),
    .running        (running),
    .overflow_now   (overflow_now),
    .underflow_now  (underflow_now),
    .slip_toggle    (slip_toggle),
    .missing_toggle (missing_toggle),
    .coef_loaded    (coef_loaded),
    .smp_valid      (smp_valid),
    .smp_sof        (smp_sof),
    .smp_slot       (smp_slot),
    .smp_i0         (smp_i0),
    .smp_q0         (smp_q0),
    .smp_i1         (smp_i1),
    .smp_q1         (smp_q1)
  );

endmodule
