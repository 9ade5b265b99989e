// CPRI deframer bench signals

interface cpri_dfr_if;

  // link side
  wire lnk_clk;
  logic lnk_rst_n = 1;
  logic [63:0] lnk_data = '0;
  logic [7:0] lnk_kflag = '0;
  logic [31:0] ulk_rd_data;
  logic ulk_rd_valid;
  logic ulk_rd_ready = 1;
  logic ulk_hf_strobe = 0;
  logic ulk_lof;

  // local side
  wire loc_clk;
  logic loc_rst_n = 1;
  logic frm_strobe = 0;
  logic smp_valid;
  logic smp_sof;
  logic [1:0] smp_slot;
  logic [15:0] smp_i0;
  logic [15:0] smp_q0;
  logic [15:0] smp_i1;
  logic [15:0] smp_q1;

  // test
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

endinterface
