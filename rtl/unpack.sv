// Sample unpacker and decompressor

module unpack
  import cpri_dfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [63:0]        data,
  input  logic               locked,
  input  logic [2:0]         lane,
  input  logic [4:0]         word,
  input  logic [7:0]         bf,

  input  logic [63:0][5:0]   map_shadow,
  input  logic               map_swap_req,
  output logic               map_swap_done,
  output logic [63:0][5:0]   map_active,

  output logic [3:0]         sample_valid,
  output logic [3:0][2:0]    sample_carrier,
  output logic [3:0][2:0]    sample_index,
  output logic [3:0][15:0]   sample_i,
  output logic [3:0][15:0]   sample_q,
  output logic               position_locked,
  output logic [6:0]         position_bf,
  output logic [4:0]         position_word
);

  localparam int OUTPUTS = 4;

  typedef logic [OUTPUTS-1:0][10:0] pick_row_t;

  // Bit p of a basic frame is bit 8L + p of its words counted from word 0,
  // so the K28.5 lane enters every offset and the words are never rotated.
  // Output m takes the slot whose last bit lies in bits 18m to 18m + 17 of
  // the newest word. Slots are 18 bits apart, so an output never gets two,
  // and its first bit can only sit at one of nine even offsets of the window.
  // An empty output takes offset 15, which selects no bits, so that its
  // sample is 0. The zero fill of the write stages relies on it.
  function automatic pick_row_t [255:0] build_picks();
    pick_row_t [255:0] rows;
    int last_bit;
    int m;
    for (int lane_number = 0; lane_number < 8; lane_number++) begin
      for (int word_number = 0; word_number < 32; word_number++) begin
        rows[32 * lane_number + word_number] = {OUTPUTS{11'h00F}};
        for (int slot = 0; slot < MAP_ENTRIES; slot++) begin
          last_bit = 8 * lane_number + 177 + 18 * slot - 64 * word_number;
          if (last_bit >= 0 && last_bit < 64) begin
            m = last_bit / 18;
            rows[32 * lane_number + word_number][m] = {1'b1, 6'(slot), 4'((last_bit - 18 * m - 1) / 2)};
          end
        end
      end
    end
    return rows;
  endfunction

  localparam pick_row_t [255:0] PICKS = build_picks();

  // Capture exponents. Exponent c is nibble 2L + c counted from word 2.
  logic [CARRIERS-1:0][3:0] exponent;
  logic [CARRIERS-1:0][4:0] nibble;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      nibble[c] = {1'b0, lane, 1'b0} + 5'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (word == {4'b0001, nibble[c][4]}) begin
          exponent[c] <= data[{nibble[c][3:0], 2'b00} +: 4];
        end
      end
    end
  end

  // Swap the slot map at word 2 of the basic frame after the request.
  // The request is tagged with the basic frame it was first seen in, because
  // it can arrive after that frame's word 2 and must still wait a frame.
  logic       swap_armed;
  logic [7:0] swap_bf;
  logic       swap_now;

  assign swap_now = swap_armed && locked && word == 5'd2 && bf != swap_bf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_armed    <= 1'b0;
      swap_bf       <= '0;
      map_swap_done <= 1'b0;
    end else begin
      map_swap_done <= swap_now;
      // The control unit clears its request only in the cycle after the
      // done pulse, so a request in that cycle is the old one
      if (swap_now) begin
        swap_armed <= 1'b0;
      end else if (map_swap_req && !swap_armed && !map_swap_done) begin
        swap_armed <= 1'b1;
        swap_bf    <= bf;
      end
    end
  end

  // Copy the shadow map. The gate is also open during reset, because a
  // reset that is low from time zero has no falling edge, and a simulator
  // then applies it to this register only on a clock edge.
  logic map_clk;

  clk_gate u_map_gate (
    .clk     (clk),
    .en      (swap_now || !rst_n),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < MAP_ENTRIES; k++) begin
        map_active[k] <= 6'(k);
      end
    end else begin
      map_active <= map_shadow;
    end
  end

  // Hold the last two words
  logic [127:0] window;
  logic         window_locked;
  logic [2:0]   window_lane;
  logic [4:0]   window_word;
  logic [6:0]   window_bf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= '0;
      window_locked <= 1'b0;
      window_lane   <= '0;
      window_word   <= '0;
      window_bf     <= '0;
    end else begin
      window        <= {data, window[127:64]};
      window_locked <= locked;
      window_lane   <= lane;
      window_word   <= word;
      window_bf     <= bf[6:0];
    end
  end

  // Extract up to four slots
  pick_row_t                 pick;
  logic [OUTPUTS-1:0][17:0]  raw;
  logic [OUTPUTS-1:0]        extract_valid;
  logic [OUTPUTS-1:0][5:0]   extract_slot;
  logic [OUTPUTS-1:0][17:0]  extract_raw;
  logic                      extract_locked;
  logic [6:0]                extract_bf;
  logic [4:0]                extract_word;

  assign pick = PICKS[{window_lane, window_word}];

  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      raw[m] = '0;
      for (int offset = 0; offset < 9; offset++) begin
        if (48 + 18 * m + 2 * offset + 17 <= 127 && pick[m][3:0] == 4'(offset)) begin
          raw[m] = window[48 + 18 * m + 2 * offset +: 18];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid  <= '0;
      extract_slot   <= '0;
      extract_raw    <= '0;
      extract_locked <= 1'b0;
      extract_bf     <= '0;
      extract_word   <= '0;
    end else begin
      for (int m = 0; m < OUTPUTS; m++) begin
        extract_valid[m] <= pick[m][10] && window_locked;
        extract_slot[m]  <= pick[m][9:4];
      end
      extract_raw    <= raw;
      extract_locked <= window_locked;
      extract_bf     <= window_bf;
      extract_word   <= window_word;
    end
  end

  // Look up carrier and index
  logic [OUTPUTS-1:0]        mapped_valid;
  logic [OUTPUTS-1:0][2:0]   mapped_carrier;
  logic [OUTPUTS-1:0][2:0]   mapped_index;
  logic [OUTPUTS-1:0][17:0]  mapped_raw;
  logic                      mapped_locked;
  logic [6:0]                mapped_bf;
  logic [4:0]                mapped_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid   <= '0;
      mapped_carrier <= '0;
      mapped_index   <= '0;
      mapped_raw     <= '0;
      mapped_locked  <= 1'b0;
      mapped_bf      <= '0;
      mapped_word    <= '0;
    end else begin
      for (int m = 0; m < OUTPUTS; m++) begin
        mapped_carrier[m] <= map_active[extract_slot[m]][2:0];
        mapped_index[m]   <= map_active[extract_slot[m]][5:3];
      end
      mapped_valid  <= extract_valid;
      mapped_raw    <= extract_raw;
      mapped_locked <= extract_locked;
      mapped_bf     <= extract_bf;
      mapped_word   <= extract_word;
    end
  end

  // Decompress to 16 bits
  logic [OUTPUTS-1:0][3:0]   shift;
  logic [OUTPUTS-1:0][15:0]  wide_i;
  logic [OUTPUTS-1:0][15:0]  wide_q;

  always_comb begin
    for (int m = 0; m < OUTPUTS; m++) begin
      shift[m]  = exponent[mapped_carrier[m]];
      wide_i[m] = {{7{mapped_raw[m][8]}}, mapped_raw[m][8:0]};
      wide_q[m] = {{7{mapped_raw[m][17]}}, mapped_raw[m][17:9]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid    <= '0;
      sample_carrier  <= '0;
      sample_index    <= '0;
      sample_i        <= '0;
      sample_q        <= '0;
      position_locked <= 1'b0;
      position_bf     <= '0;
      position_word   <= '0;
    end else begin
      for (int m = 0; m < OUTPUTS; m++) begin
        if (shift[m][3]) begin
          sample_i[m] <= wide_i[m] << 7;
          sample_q[m] <= wide_q[m] << 7;
        end else begin
          sample_i[m] <= wide_i[m] << shift[m][2:0];
          sample_q[m] <= wide_q[m] << shift[m][2:0];
        end
      end
      sample_valid    <= mapped_valid;
      sample_carrier  <= mapped_carrier;
      sample_index    <= mapped_index;
      position_locked <= mapped_locked;
      position_bf     <= mapped_bf;
      position_word   <= mapped_word;
    end
  end

endmodule
