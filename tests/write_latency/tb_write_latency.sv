// Write latency bench

`timescale 1ns/1ps

module tb_write_latency;

  localparam real PERIOD_NS = 8.138;
  localparam int LOCK_BF = 256;
  localparam int MEASURED_BF = 6;
  localparam int SWAP_BF = 276;
  localparam int CLOSE_BF = SWAP_BF + 2;
  localparam int STICKY_BF = CLOSE_BF + MEASURED_BF + 1;
  localparam int LAST_BF = STICKY_BF + 3;

  logic        lnk_clk = 1'b0;
  logic        loc_clk = 1'b0;
  logic        lnk_rst_n = 1'b0;
  logic        loc_rst_n = 1'b0;
  logic [63:0] lnk_data = '0;
  logic [7:0]  lnk_kflag = '0;
  logic [31:0] ulk_rd_data;
  logic        ulk_rd_valid;
  logic        ulk_lof;
  logic        smp_valid;
  logic        smp_sof;
  logic [1:0]  smp_slot;
  logic [15:0] smp_i0;
  logic [15:0] smp_q0;
  logic [15:0] smp_i1;
  logic [15:0] smp_q1;
  logic [15:0] scan_out;

  always #(PERIOD_NS / 2) lnk_clk = ~lnk_clk;
  always #(PERIOD_NS / 2 + 0.003) loc_clk = ~loc_clk;

  cpri_dfr dut (
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .lnk_data      (lnk_data),
    .lnk_kflag     (lnk_kflag),
    .ulk_rd_data   (ulk_rd_data),
    .ulk_rd_valid  (ulk_rd_valid),
    .ulk_rd_ready  (1'b1),
    .ulk_hf_strobe (1'b0),
    .ulk_lof       (ulk_lof),
    .loc_clk       (loc_clk),
    .loc_rst_n     (loc_rst_n),
    .frm_strobe    (1'b0),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_slot      (smp_slot),
    .smp_i0        (smp_i0),
    .smp_q0        (smp_q0),
    .smp_i1        (smp_i1),
    .smp_q1        (smp_q1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int lane;
  int limit;
  int edge_count;
  int errors;
  int measured;
  int waited;
  int worst;
  int word_order;
  bit watching;
  int capture_edge [int];
  logic [2047:0] frames [int];
  logic [5:0] default_map [64];
  logic [5:0] close_map [64];
  int slot_of [2][8][8];
  bit waits [2][64];
  int write_count [int];
  logic [31:0] sticky_word;
  int sticky_reads;

  // Count link edges
  always @(posedge lnk_clk) begin
    edge_count <= edge_count + 1;
  end

  // Take read words from the uplink port
  always @(posedge lnk_clk) begin
    if (ulk_rd_valid === 1'b1) begin
      sticky_word <= ulk_rd_data;
      sticky_reads <= sticky_reads + 1;
    end
  end

  function automatic logic [15:0] crc16(input logic [55:0] head);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 55; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ head[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Packet of type kind at the start of a control word, most significant byte first
  function automatic logic [127:0] packet(input logic [7:0] kind, input logic [15:0] address, input logic [31:0] data);
    logic [55:0] head;
    logic [71:0] bytes;
    logic [127:0] word;
    head = {kind, address, data};
    bytes = {head, crc16(head)};
    word = '0;
    for (int b = 0; b < 9; b++) begin
      word[8 * b +: 8] = bytes[8 * (8 - b) +: 8];
    end
    return word;
  endfunction

  // Map entries that differ from the default, written one per vendor control word, then the swap and a read
  // of STICKY
  function automatic logic [127:0] control_word(input int bf);
    int changed [$];
    for (int k = 0; k < 64; k++) begin
      if (close_map[k] != default_map[k]) begin
        changed.push_back(k);
      end
    end
    if (bf >= SWAP_BF - changed.size() && bf < SWAP_BF) begin
      return packet(8'h01, 16'(16'h0100 + changed[bf - SWAP_BF + changed.size()]),
                    32'(close_map[changed[bf - SWAP_BF + changed.size()]]));
    end
    if (bf == SWAP_BF) begin
      return packet(8'h01, 16'h0009, 32'h1);
    end
    if (bf == STICKY_BF) begin
      return packet(8'h02, 16'h0002, 32'h0);
    end
    return '0;
  endfunction

  // Fill one basic frame: K28.5 at a hyperframe start, packets in the control word, random exponents and
  // samples
  function automatic logic [2047:0] frame_bits(input int bf);
    logic [2047:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[32 * i +: 32] = $urandom;
    end
    bits[127:0] = control_word(bf);
    if (bf % 256 == 0) begin
      bits[7:0] = 8'hBC;
    end
    return bits;
  endfunction

  // Samples wait where two slots of one carrier complete in one cycle
  task automatic plan_waits(input int map_number, input logic [5:0] map [64]);
    int pending [8];
    for (int c = 0; c < 8; c++) begin
      pending[c] = -1;
    end
    for (int k = 0; k < 64; k++) begin
      waits[map_number][k] = 1'b0;
      slot_of[map_number][map[k][2:0]][map[k][5:3]] = k;
    end
    for (int cycle = 0; cycle < 32; cycle++) begin
      int count [8];
      for (int c = 0; c < 8; c++) begin
        count[c] = (pending[c] >= 0) ? 1 : 0;
        pending[c] = -1;
      end
      for (int k = 0; k < 64; k++) begin
        if ((lane + (177 + 18 * k) / 8) / 8 == cycle) begin
          count[map[k][2:0]]++;
          if (count[map[k][2:0]] == 2) begin
            pending[map[k][2:0]] = k;
            waits[map_number][k] = 1'b1;
          end else if (count[map[k][2:0]] > 2) begin
            $error("lane %0d: map %0d drops slot %0d, which this bench does not expect", lane, map_number, k);
            errors++;
          end
        end
      end
    end
  endtask

  function automatic logic [15:0] decompress(input logic [8:0] mantissa, input logic [3:0] exponent);
    int shift;
    shift = (exponent > 7) ? 7 : int'(exponent);
    return 16'($signed(mantissa) * (1 << shift));
  endfunction

  // Find the frame and slot whose sample a write carries, and check its latency and data
  task automatic check_write(input int carrier, input logic [8:0] address, input logic [31:0] data,
                             input int write_edge);
    int found;
    int slot;
    int map_number;
    int latency;
    int expected;
    logic [15:0] value_i;
    logic [15:0] value_q;
    found = -1;
    for (int bf = LAST_BF + 4; bf >= 0 && found < 0; bf--) begin
      map_number = (bf > SWAP_BF) ? 1 : 0;
      slot = slot_of[map_number][carrier][address[2:0]];
      if (bf % 64 == int'(address[8:3]) && capture_edge.exists(32 * bf + (8 * lane + 177 + 18 * slot) / 64)
          && capture_edge[32 * bf + (8 * lane + 177 + 18 * slot) / 64] < write_edge) begin
        found = bf;
      end
    end
    if (found < 0) begin
      $error("lane %0d buffer %0d address %0d: write with no captured sample", lane, carrier, address);
      errors++;
      return;
    end
    latency = write_edge - capture_edge[32 * found + (8 * lane + 177 + 18 * slot) / 64];
    expected = waits[map_number][slot] ? 8 : 7;
    measured++;
    if (waits[map_number][slot]) begin
      waited++;
    end
    if (latency > worst) begin
      worst = latency;
    end
    if (latency != expected) begin
      $error("lane %0d frame %0d slot %0d: written after %0d link cycles, expected %0d", lane, found, slot, latency,
             expected);
      errors++;
    end

    // Take the half order of the first write and hold every later one to it
    value_i = decompress(frames[found][160 + 18 * slot +: 9], frames[found][128 + 4 * carrier +: 4]);
    value_q = decompress(frames[found][169 + 18 * slot +: 9], frames[found][128 + 4 * carrier +: 4]);
    if (word_order < 0) begin
      word_order = (data == {value_q, value_i}) ? 0 : 1;
    end
    if (data != ((word_order == 0) ? {value_q, value_i} : {value_i, value_q})) begin
      $error("lane %0d frame %0d slot %0d: buffer %0d address %0d written with %h, sample I %h Q %h", lane, found,
             slot, carrier, address, data, value_i, value_q);
      errors++;
    end
    if (!write_count.exists(512 * found + 8 * carrier + int'(address[2:0]))) begin
      write_count[512 * found + 8 * carrier + int'(address[2:0])] = 0;
    end
    write_count[512 * found + 8 * carrier + int'(address[2:0])]++;
  endtask

  // Watch every buffer's write port
  for (genvar k = 0; k < 8; k++) begin : g_watch
    always @(posedge lnk_clk) begin
      if (watching && dut.g_buf[k].u_buf.u_mem.u_ram.A_MEN === 1'b1) begin
        check_write(k, dut.g_buf[k].u_buf.u_mem.u_ram.A_ADDR, dut.g_buf[k].u_buf.u_mem.u_ram.A_DIN,
                    edge_count + 1);
      end
    end
  end

  // Every sample of the frames from first on is written exactly once
  task automatic check_counts(input int first, input string name);
    for (int bf = first; bf < first + MEASURED_BF; bf++) begin
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 8; i++) begin
          int count;
          count = write_count.exists(512 * bf + 8 * c + i) ? write_count[512 * bf + 8 * c + i] : 0;
          if (count != 1) begin
            $error("lane %0d, %s: frame %0d carrier %0d index %0d written %0d times", lane, name, bf, c, i, count);
            errors++;
          end
        end
      end
    end
  endtask

  // Drive one lane's stream and record the edge that captures each word.
  // Writes are watched until one basic frame before the stream ends, so
  // that the stale words after it are never taken for samples.
  task automatic run_lane();
    int words_total;
    int byte_number;
    logic [63:0] word_value;
    logic [7:0]  kflag_value;

    lnk_rst_n = 1'b0;
    loc_rst_n = 1'b0;
    capture_edge.delete();
    frames.delete();
    write_count.delete();
    measured = 0;
    waited = 0;
    worst = 0;
    sticky_reads = 0;
    plan_waits(0, default_map);
    plan_waits(1, close_map);
    repeat (4) @(posedge lnk_clk);
    lnk_rst_n <= 1'b1;
    loc_rst_n <= 1'b1;
    repeat (4) @(posedge lnk_clk);
    watching = 1'b1;

    words_total = 32 * (LAST_BF + 1) + 64;
    for (int t = 0; t < words_total; t++) begin
      for (int i = 0; i < 8; i++) begin
        byte_number = 8 * t + i - lane;
        kflag_value[i] = 1'b0;
        if (byte_number < 0) begin
          word_value[8 * i +: 8] = 8'h00;
        end else begin
          if (!frames.exists(byte_number / 256)) begin
            frames[byte_number / 256] = frame_bits(byte_number / 256);
          end
          word_value[8 * i +: 8] = frames[byte_number / 256][8 * (byte_number % 256) +: 8];
          kflag_value[i] = (byte_number % 65536 == 0);
        end
      end
      lnk_data  <= word_value;
      lnk_kflag <= kflag_value;
      @(posedge lnk_clk);
      capture_edge[t] = edge_count + 1;
      #1;
      if (dut.u_lnk_in.data !== word_value) begin
        $error("lane %0d: input register missed word %0d", lane, t);
        errors++;
      end
      if (t == words_total - 32) begin
        watching = 1'b0;
      end
      if (t % 2048 == 0) begin
        $display("lane %0d: word %0d, lof %0b, %0d samples measured", lane, t, ulk_lof, measured);
      end
    end
    repeat (16) @(posedge lnk_clk);
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    word_order = -1;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 8;
    end
    $display("write latency limit %0d link cycles", limit);

    // Slots 8 and 15, 19 and 48 trade places, so that two slots of one carrier complete in one cycle with
    // K28.5 in lanes 1 to 7 but never in lane 0
    for (int k = 0; k < 64; k++) begin
      default_map[k] = 6'(k);
      close_map[k] = 6'(k);
    end
    close_map[8] = 6'd15;
    close_map[15] = 6'd8;
    close_map[19] = 6'd48;
    close_map[48] = 6'd19;

    for (lane = 0; lane < 8; lane++) begin
      run_lane();
      check_counts(LOCK_BF + 1, "default map");
      check_counts(CLOSE_BF, "map with close slots");
      $display("lane %0d: %0d samples measured, %0d of them waited, STICKY %h", lane, measured, waited,
               sticky_word);
      $display("FIGURE write_latency_cycles_lane%0d %0d", lane, worst);
      if (measured < 2 * 64 * MEASURED_BF) begin
        $error("lane %0d: only %0d samples measured", lane, measured);
        errors++;
      end
      if (worst > limit) begin
        $error("lane %0d: write latency %0d exceeds %0d link cycles", lane, worst, limit);
        errors++;
      end
      if (sticky_reads != 1 || sticky_word[1] !== 1'b0) begin
        $error("lane %0d: %0d reads of STICKY, which reads %h; MAP_CONFLICT must stay 0", lane, sticky_reads,
               sticky_word);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("WRITE LATENCY PASS");
    end else begin
      $display("WRITE LATENCY FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 8.0 * (32.0 * (LAST_BF + 1) + 200.0));
    $fatal(1, "watchdog expired");
  end

endmodule
