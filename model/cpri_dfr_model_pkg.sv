// CPRI deframer reference model

package cpri_dfr_model_pkg;

  // link format
  localparam int BF_BYTES = 256;
  localparam int BF_CYCLES = 32;
  localparam int HF_FRAMES = 256;
  localparam int HF_BYTES = BF_BYTES * HF_FRAMES;
  localparam int HF_CYCLES = HF_BYTES / 8;
  localparam int CW_BYTES = 16;
  localparam int SLOTS = 64;
  localparam int CARRIERS = 8;
  localparam int SAMPLES_PER_FRAME = 8;
  localparam int BUF_DEPTH = 512;
  localparam int PHASES = 64;
  localparam int MAX_TAPS = 5;
  localparam int FIRST_VENDOR_SUBCHANNEL = 16;

  // packet types
  localparam byte unsigned PKT_NONE = 8'h00;
  localparam byte unsigned PKT_WRITE = 8'h01;
  localparam byte unsigned PKT_READ = 8'h02;

  // link registers
  localparam int REG_ID = 'h0000;
  localparam int REG_LINK_STATUS = 'h0001;
  localparam int REG_STICKY = 'h0002;
  localparam int REG_CRC_ERRORS = 'h0003;
  localparam int REG_BAD_PACKETS = 'h0004;
  localparam int REG_READ_DROPS = 'h0005;
  localparam int REG_HF_RX_TIME = 'h0006;
  localparam int REG_HF_TX_TIME = 'h0007;
  localparam int REG_LOCAL_STATUS = 'h0008;
  localparam int REG_MAP_SWAP = 'h0009;
  localparam int REG_TIME = 'h000A;
  localparam int REG_MAP_SHADOW = 'h0100;
  localparam int REG_MAP_ACTIVE = 'h0140;

  // local registers
  localparam int REG_CARRIER_ENABLE = 'h0200;
  localparam int REG_REF_CARRIER = 'h0201;
  localparam int REG_READ_OFFSET = 'h0202;
  localparam int REG_FRAME_CYCLES = 'h0203;
  localparam int REG_LOOP_GAIN = 'h0204;

  // coefficients
  localparam int REG_COEF = 'h1000;

  // sticky bits
  localparam int STICKY_LOF_SEEN = 0;
  localparam int STICKY_MAP_CONFLICT = 1;
  localparam int STICKY_LOCAL_RESET_SEEN = 2;
  localparam int STICKY_STROBE_SLIP = 3;
  localparam int STICKY_STROBE_MISSING = 4;
  localparam int STICKY_FILL_OVERFLOW = 5;
  localparam int STICKY_FILL_UNDERFLOW = 6;

  // reset values
  localparam bit [31:0] FRAME_CYCLES_RESET = 32'd1228800;
  localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_030C;

  typedef byte unsigned control_word_t[CW_BYTES];
  typedef byte unsigned frame_bytes_t[BF_BYTES];
  typedef bit [5:0] slot_map_t[SLOTS];

  // Link format, decompression and interpolation
  class cpri_dfr_model;

    // CRC-16/CCITT-FALSE of a byte queue
    static function bit [15:0] crc16(input byte unsigned data[$]);
      bit [15:0] crc;
      crc = 16'hFFFF;
      foreach (data[i]) begin
        crc = crc ^ {data[i], 8'h00};
        for (int b = 0; b < 8; b++) begin
          if (crc[15])
            crc = (crc << 1) ^ 16'h1021;
          else
            crc = crc << 1;
        end
      end
      return crc;
    endfunction

    // Encode a configuration packet into a control word
    static function void encode_packet(output control_word_t word, input byte unsigned kind,
                                          input bit [15:0] address, input bit [31:0] data,
                                          input bit corrupt_crc, input bit [55:0] tail);
      byte unsigned head[$];
      bit [15:0] crc;
      head = {kind, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
      crc = crc16(head);
      if (corrupt_crc)
        crc = crc ^ 16'h0100;
      for (int i = 0; i < 7; i++)
        word[i] = head[i];
      word[7] = crc[15:8];
      word[8] = crc[7:0];
      for (int i = 9; i < CW_BYTES; i++)
        word[i] = tail[8 * (i - 9) +: 8];
    endfunction

    // Expand a block-floating mantissa
    static function int decompress(input bit [8:0] mantissa, input bit [3:0] exponent);
      int shift;
      int value;
      shift = (exponent > 7) ? 7 : int'(exponent);
      value = int'($signed(mantissa));
      return value * (1 << shift);
    endfunction

    // Default slot map entry: carrier k mod 8, index k div 8
    static function bit [5:0] default_map_entry(input int slot);
      return 6'(slot);
    endfunction

    // Link cycle of the basic frame in which a slot completes
    static function int slot_done_cycle(input int slot, input int k28_lane);
      return (k28_lane + (177 + 18 * slot) / 8) / 8;
    endfunction

    // Slots that reach their buffer under a map. Each carrier writes one sample a cycle, the waiting
    // one first, keeps the next in its wait register and drops any further one.
    static function bit [SLOTS-1:0] slots_written(input slot_map_t map, input int k28_lane,
                                                     output int waits, output int drops);
      bit [SLOTS-1:0] written;
      int waiting[CARRIERS];
      written = '0;
      waits = 0;
      drops = 0;
      for (int c = 0; c < CARRIERS; c++)
        waiting[c] = -1;
      for (int cycle = 0; cycle < BF_CYCLES; cycle++) begin
        int queue[CARRIERS][$];
        for (int c = 0; c < CARRIERS; c++) begin
          if (waiting[c] >= 0)
            queue[c].push_back(waiting[c]);
          waiting[c] = -1;
        end
        for (int k = 0; k < SLOTS; k++)
          if (slot_done_cycle(k, k28_lane) == cycle)
            queue[map[k][2:0]].push_back(k);
        for (int c = 0; c < CARRIERS; c++) begin
          if (queue[c].size() > 0)
            written[queue[c][0]] = 1;
          if (queue[c].size() > 1) begin
            waiting[c] = queue[c][1];
            waits++;
          end
          if (queue[c].size() > 2)
            drops += queue[c].size() - 2;
        end
      end
      return written;
    endfunction

    // Two slots of one carrier that complete in the same link cycle
    static function bit same_cycle_pair(input slot_map_t map, input int k28_lane);
      for (int k = 1; k < SLOTS; k++)
        for (int j = 0; j < k; j++)
          if (slot_done_cycle(j, k28_lane) == slot_done_cycle(k, k28_lane) && map[j][2:0] == map[k][2:0])
            return 1;
      return 0;
    endfunction

    // Put a field of a basic frame, least significant bit first
    static function void put_field(ref frame_bytes_t frame, input int position, input int width,
                                      input bit [31:0] value);
      for (int b = 0; b < width; b++) begin
        int bit_position;
        bit_position = position + b;
        frame[bit_position / 8][bit_position % 8] = value[b];
      end
    endfunction

    // Build a basic frame from its control word, exponents and slot contents
    static function void build_frame(output frame_bytes_t frame, input control_word_t word,
                                        input bit [3:0] exponent[CARRIERS], input bit [17:0] slot_iq[SLOTS],
                                        input byte unsigned spare[92]);
      for (int i = 0; i < BF_BYTES; i++)
        frame[i] = (i < CW_BYTES) ? word[i % CW_BYTES] : 8'h00;
      for (int c = 0; c < CARRIERS; c++)
        put_field(frame, 128 + 4 * c, 4, 32'(exponent[c]));
      for (int k = 0; k < SLOTS; k++)
        put_field(frame, 160 + 18 * k, 18, 32'(slot_iq[k]));
      for (int i = 0; i < 92; i++)
        frame[164 + i] = spare[i];
    endfunction

    // Tap t of a coefficient word
    static function int coef_tap(input bit [63:0] word, input int tap);
      bit [11:0] field;
      field = word[12 * tap +: 12];
      return int'($signed(field));
    endfunction

    // Interpolator output for one component
    static function int interpolate(input int taps, input bit [63:0] word, input int window[MAX_TAPS]);
      longint acc;
      acc = 0;
      for (int t = 0; t < taps; t++)
        acc += longint'(coef_tap(word, t)) * longint'(window[t]);
      acc = (acc + 512) >>> 10;
      if (acc > 32767)
        acc = 32767;
      if (acc < -32768)
        acc = -32768;
      return int'(acc);
    endfunction

  endclass

  // Link-side register file as seen through packets
  class cpri_dfr_regs;
    int taps;
    int revision;
    bit [15:0] crc_errors;
    bit [15:0] bad_packets;
    slot_map_t map_shadow;
    slot_map_t map_active;
    bit swap_pending;
    bit [7:0] carrier_enable;
    bit [2:0] ref_carrier;
    bit [15:0] read_offset;
    bit [20:0] frame_cycles;
    bit [3:0] loop_kp;
    bit [3:0] loop_ki;
    bit [31:0] coef_low;
    bit coef_written;
    int coef_phase;
    bit [63:0] coef_word;

    function new(int taps, int revision);
      this.taps = taps;
      this.revision = revision;
      reset_link();
    endfunction

    function void reset_link();
      crc_errors = 0;
      bad_packets = 0;
      swap_pending = 0;
      for (int k = 0; k < SLOTS; k++) begin
        map_shadow[k] = cpri_dfr_model::default_map_entry(k);
        map_active[k] = cpri_dfr_model::default_map_entry(k);
      end
      carrier_enable = 8'hFF;
      ref_carrier = 0;
      read_offset = 0;
      frame_cycles = FRAME_CYCLES_RESET[20:0];
      loop_kp = LOOP_GAIN_RESET[3:0];
      loop_ki = LOOP_GAIN_RESET[11:8];
      coef_low = 0;
      coef_written = 0;
    endfunction

    // Apply a map swap at a basic frame boundary
    function void frame_boundary();
      if (swap_pending) begin
        map_active = map_shadow;
        swap_pending = 0;
      end
    endfunction

    // Take one packet in arrival order
    function void take_packet(byte unsigned kind, bit [15:0] address, bit [31:0] data, bit crc_ok);
      coef_written = 0;
      if (kind == PKT_NONE)
        return;
      if (!crc_ok) begin
        if (crc_errors != 16'hFFFF)
          crc_errors++;
        return;
      end
      if (kind != PKT_WRITE && kind != PKT_READ) begin
        if (bad_packets != 16'hFFFF)
          bad_packets++;
        return;
      end
      if (kind == PKT_READ)
        return;
      write(address, data);
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      if (address >= REG_MAP_SHADOW && address < REG_MAP_SHADOW + SLOTS)
        map_shadow[address - REG_MAP_SHADOW] = data[5:0];
      else if (address >= REG_COEF && address < REG_COEF + 2 * PHASES) begin
        if (address[0] == 0)
          coef_low = data;
        else begin
          coef_written = 1;
          coef_phase = (address - REG_COEF) / 2;
          coef_word = {data, coef_low};
        end
      end
      else begin
        case (int'(address))
          REG_CRC_ERRORS: crc_errors = 0;
          REG_BAD_PACKETS: bad_packets = 0;
          REG_MAP_SWAP: if (data[0]) swap_pending = 1;
          REG_CARRIER_ENABLE: carrier_enable = data[7:0];
          REG_REF_CARRIER: ref_carrier = data[2:0];
          REG_READ_OFFSET: read_offset = data[15:0];
          REG_FRAME_CYCLES: frame_cycles = data[20:0];
          REG_LOOP_GAIN: begin
            loop_kp = data[3:0];
            loop_ki = data[11:8];
          end
          default: ;
        endcase
      end
    endfunction

    // Registers whose read value follows from the packets alone
    function bit static_read(bit [15:0] address);
      if (address >= REG_MAP_SHADOW && address < REG_MAP_ACTIVE + SLOTS)
        return 1;
      if (address >= REG_CARRIER_ENABLE && address <= REG_LOOP_GAIN)
        return 1;
      if (address >= REG_COEF && address < REG_COEF + 2 * PHASES)
        return 1;
      case (int'(address))
        REG_ID: return taps != 0;
        REG_CRC_ERRORS, REG_BAD_PACKETS: return 1;
        default: return 0;
      endcase
    endfunction

    function bit [31:0] read(bit [15:0] address);
      if (address >= REG_MAP_SHADOW && address < REG_MAP_SHADOW + SLOTS)
        return 32'(map_shadow[address - REG_MAP_SHADOW]);
      if (address >= REG_MAP_ACTIVE && address < REG_MAP_ACTIVE + SLOTS)
        return 32'(map_active[address - REG_MAP_ACTIVE]);
      case (int'(address))
        REG_ID: return {16'hCDF0, 8'(revision), 8'(taps)};
        REG_CRC_ERRORS: return 32'(crc_errors);
        REG_BAD_PACKETS: return 32'(bad_packets);
        REG_CARRIER_ENABLE: return 32'(carrier_enable);
        REG_REF_CARRIER: return 32'(ref_carrier);
        REG_READ_OFFSET: return 32'(read_offset);
        REG_FRAME_CYCLES: return 32'(frame_cycles);
        REG_LOOP_GAIN: return {20'h0, loop_ki, 4'h0, loop_kp};
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
