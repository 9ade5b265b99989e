// CPRI deframer parameters

package cpri_dfr_pkg;

  // interpolator taps per lane (3 to 5 accepted)
  localparam int TAPS = 3;

  // carriers, lanes and samples
  localparam int CARRIERS = 8;
  localparam int LANES = 2;
  localparam int CARRIERS_PER_LANE = CARRIERS / LANES;
  localparam int SAMPLES_PER_CONTAINER = 8;
  localparam int MAP_ENTRIES = CARRIERS * SAMPLES_PER_CONTAINER;

  // delay buffer and coefficient memory
  localparam int BUF_ADDR_BITS = 9;
  localparam int PTR_BITS = BUF_ADDR_BITS + 1;
  localparam int PHASES = 64;
  localparam int PHASE_BITS = 6;
  localparam int COEF_BITS = 12;

  // sample formats
  localparam int MANT_BITS = 9;
  localparam int EXP_BITS = 4;
  localparam int IQ_BITS = 16;

  // basic frame at line rate option 7
  localparam int WORDS_PER_BF = 32;
  localparam int BF_PER_HF = 256;
  localparam int HF_PER_FRAME = 150;

  // identification
  localparam logic [7:0] REVISION = 8'h01;

endpackage
