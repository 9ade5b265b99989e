// CPRI deframer bench classes

`timescale 1ns / 1ps

package cpri_dfr_tb_pkg;

  import cpri_dfr_model_pkg::*;

  // Basic frame as sent, kept until the link's lock state over its writes is known
  class sent_frame;
    longint number;
    longint start_edge;
    slot_map_t map;
    bit [3:0] exponent[CARRIERS];
    bit [17:0] slot_iq[SLOTS];
  endclass

  class cpri_dfr_bench;

    localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
    localparam int HISTORY = 8192;

    // carrier states in a slot
    localparam int CARRIER_ON = 0;
    localparam int CARRIER_OFF = 1;
    localparam int CARRIER_EITHER = 2;
    localparam int CARRIER_SKIP = 3;

    virtual cpri_dfr_if vif;

    function new(virtual cpri_dfr_if vif);
      this.vif = vif;
    endfunction

    // edge counts
    longint lnk_edges = 0;
    longint loc_edges = 0;

    // run settings
    string test_name = "workload";
    int unsigned seed = 1;
    real period_ns = 8.138;
    real lnk_period_ns = 8.138;
    real watchdog_ns = 2.0e6;
    bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

    // results
    int errors = 0;
    bit finished = 0;
    int taps = 4;
    int revision = 1;
    cpri_dfr_regs regs;

    function bit [31:0] random32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function void note(string message);
      $display("[bench %0.1f ns] %s", $realtime, message);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      if (errors >= 10)
        finish_run();
    endfunction

    // Link stream

    typedef struct {
      byte unsigned value;
      bit k;
      bit hf_start;
      bit cw_end;
      bit frame_end;
      int packet;
      longint frame;
    } link_byte_t;

    typedef struct {
      byte unsigned kind;
      bit [15:0] address;
      bit [31:0] data;
      bit corrupt;
      bit expect_known;
      bit [31:0] expect_value;
      longint frame;
      longint lnk_edge;
      longint loc_edge;
    } packet_t;

    typedef struct {
      bit [63:0] value;
      int packet;
      longint from;
    } version_t;

    link_byte_t byte_queue[$];
    packet_t packets[$];
    int packet_queue[$];
    bit stream_request = 0;
    bit stream_on = 0;
    int k28_lane = 0;
    longint next_frame = 0;
    longint stream_bytes = 0;
    longint samples_sent = -1;
    bit omit_k28[longint];
    longint hf_edge[longint];
    longint hf_loc_edge[longint];
    longint last_hf = -1;

    // samples as they sit in the buffers, by sample number
    int hist_i[CARRIERS][HISTORY];
    int hist_q[CARRIERS][HISTORY];
    longint hist_tag[CARRIERS][HISTORY];
    sent_frame unsettled[$];
    longint forget_before = -1;
    bit forget_pending = 0;
    longint lof_change_edges[$];
    bit lof_change_levels[$];

    // coefficient words and carrier enables with the time their packet was taken
    version_t coef_versions[PHASES][$];
    version_t enable_versions[$];

    // reset intervals in local edges
    longint reset_from[$];
    longint reset_to[$];

    function longint possible_edge(version_t version);
      if (version.packet < 0)
        return version.from;
      if (packets[version.packet].loc_edge < 0)
        return NEVER;
      return packets[version.packet].loc_edge;
    endfunction

    // Local edge by which a configuration value taken at edge t must have arrived
    function longint settle_edge(longint t);
      longint limit;
      if (t == NEVER)
        return NEVER;
      limit = t + 100;
      foreach (reset_from[i]) begin
        if (reset_from[i] <= limit && reset_to[i] >= t - 300) begin
          if (reset_to[i] == NEVER)
            return NEVER;
          if (reset_to[i] + 300 > limit)
            limit = reset_to[i] + 300;
        end
      end
      return limit;
    endfunction

    function longint certain_edge(version_t version);
      return settle_edge(possible_edge(version));
    endfunction

    function int send_packet(byte unsigned kind, bit [15:0] address, bit [31:0] data, bit corrupt);
      packet_t packet;
      packet.kind = kind;
      packet.address = address;
      packet.data = data;
      packet.corrupt = corrupt;
      packet.expect_known = 0;
      packet.expect_value = 0;
      packet.frame = -1;
      packet.lnk_edge = -1;
      packet.loc_edge = -1;
      packets.push_back(packet);
      packet_queue.push_back(packets.size() - 1);
      return packets.size() - 1;
    endfunction

    // Fill the control word of a vendor subchannel
    function void fill_control_word(output control_word_t word, input longint frame);
      int id;
      bit [55:0] tail;
      bit [31:0] head;
      tail = {random32(), random32()};
      if (packet_queue.size() == 0) begin
        head = random32();
        cpri_dfr_model::encode_packet(word, PKT_NONE, head[15:0], random32(), head[16], tail);
        return;
      end
      id = packet_queue.pop_front();
      cpri_dfr_model::encode_packet(word, packets[id].kind, packets[id].address, packets[id].data, packets[id].corrupt, tail);
      if (packets[id].kind == PKT_READ && !packets[id].corrupt) begin
        packets[id].expect_known = regs.static_read(packets[id].address);
        packets[id].expect_value = regs.read(packets[id].address);
      end
      regs.take_packet(packets[id].kind, packets[id].address, packets[id].data, !packets[id].corrupt);
      if (regs.coef_written)
        coef_versions[regs.coef_phase].push_back('{regs.coef_word, id, 0});
      if (packets[id].kind == PKT_WRITE && !packets[id].corrupt && packets[id].address == REG_CARRIER_ENABLE)
        enable_versions.push_back('{64'(packets[id].data[7:0]), id, 0});
      packets[id].frame = frame;
    endfunction

    function void build_next_frame();
      longint frame;
      longint hyperframe;
      int position;
      int packet_slot;
      control_word_t word;
      frame_bytes_t bytes;
      byte unsigned spare[92];
      bit k28;
      bit [31:0] draw;
      link_byte_t entry;
      sent_frame record;

      frame = next_frame;
      next_frame++;
      hyperframe = frame / HF_FRAMES;
      position = int'(frame % HF_FRAMES);
      regs.frame_boundary();
      record = new();
      record.number = frame;
      record.start_edge = lnk_edges + 1;
      record.map = regs.map_active;

      // control word
      packet_slot = -1;
      for (int i = 0; i < CW_BYTES; i++)
        word[i] = 8'(random32());
      k28 = 0;
      if (position == 0) begin
        word[0] = 8'hBC;
        k28 = !omit_k28.exists(hyperframe);
      end
      else if (position % 64 >= FIRST_VENDOR_SUBCHANNEL) begin
        if (packet_queue.size() > 0)
          packet_slot = packet_queue[0];
        fill_control_word(word, frame);
      end

      // Draw every slot apart, so that a map that names one sample twice shows which slot was written last
      for (int c = 0; c < CARRIERS; c++)
        record.exponent[c] = 4'(random32());
      for (int k = 0; k < SLOTS; k++) begin
        draw = random32();
        record.slot_iq[k] = {draw[24:16], draw[8:0]};
      end
      for (int i = 0; i < 92; i++)
        spare[i] = 8'(random32());
      cpri_dfr_model::build_frame(bytes, word, record.exponent, record.slot_iq, spare);
      unsettled.push_back(record);

      // queue the bytes
      for (int b = 0; b < BF_BYTES; b++) begin
        entry.value = bytes[b];
        entry.k = (b == 0) && k28;
        entry.hf_start = (b == 0) && (position == 0);
        entry.cw_end = (b == CW_BYTES - 1);
        entry.frame_end = (b == BF_BYTES - 1);
        entry.packet = (b == CW_BYTES - 1) ? packet_slot : -1;
        entry.frame = frame;
        byte_queue.push_back(entry);
      end
    endfunction

    // Lock seen at ulk_lof between two link edges: 0 never, 1 throughout, 2 changing
    function int lock_over(longint from, longint to);
      bit level;
      level = 1;
      foreach (lof_change_edges[i]) begin
        if (lof_change_edges[i] <= from)
          level = lof_change_levels[i];
        else if (lof_change_edges[i] <= to)
          return 2;
      end
      return level ? 0 : 1;
    endfunction

    // Put a frame into the buffers once the lock over its writes is known. Locked, every address of the
    // frame is written, with 0 where no slot wrote it. Unlocked, nothing is written.
    function void settle_frame(sent_frame record);
      int state;
      bit [SLOTS-1:0] written;
      int waits;
      int drops;
      state = (record.start_edge < forget_before) ? 2 : lock_over(record.start_edge + 4, record.start_edge + 40);
      for (int c = 0; c < CARRIERS; c++) begin
        for (int i = 0; i < SAMPLES_PER_FRAME; i++) begin
          longint sample;
          longint older;
          int index;
          int older_index;
          sample = 8 * record.number + i;
          older = sample - BUF_DEPTH;
          index = int'(sample % HISTORY);
          older_index = int'((older + HISTORY) % HISTORY);
          hist_tag[c][index] = -1;
          if (state == 1) begin
            hist_i[c][index] = 0;
            hist_q[c][index] = 0;
            hist_tag[c][index] = sample;
          end
          else if (state == 0 && older >= 0 && hist_tag[c][older_index] == older) begin
            hist_i[c][index] = hist_i[c][older_index];
            hist_q[c][index] = hist_q[c][older_index];
            hist_tag[c][index] = sample;
          end
        end
      end
      if (state != 1)
        return;

      // slots in write order, so the last write of an address stays
      written = cpri_dfr_model::slots_written(record.map, k28_lane, waits, drops);
      for (int k = 0; k < SLOTS; k++) begin
        if (written[k]) begin
          int c;
          int index;
          c = record.map[k][2:0];
          index = int'((8 * record.number + record.map[k][5:3]) % HISTORY);
          hist_i[c][index] = cpri_dfr_model::decompress(record.slot_iq[k][8:0], record.exponent[c]);
          hist_q[c][index] = cpri_dfr_model::decompress(record.slot_iq[k][17:9], record.exponent[c]);
        end
      end
    endfunction

    // Take nothing that the buffers held before now as a known sample, once the read side has stopped
    function void forget_samples();
      forget_before = lnk_edges + 1;
      forget_pending = 1;
    endfunction

    function void settle_frames();
      while (unsettled.size() > 0 && unsettled[0].start_edge + 48 < lnk_edges)
        settle_frame(unsettled.pop_front());
    endfunction

    // Drive the bytes that the next rising edge samples
    function void link_drive();
      longint sample_edge;
      link_byte_t entry;
      sample_edge = lnk_edges + 1;
      if (stream_request && !stream_on) begin
        for (int i = 0; i < k28_lane; i++) begin
          entry.value = 8'(random32());
          entry.k = 0;
          entry.hf_start = 0;
          entry.cw_end = 0;
          entry.frame_end = 0;
          entry.packet = -1;
          entry.frame = -1;
          byte_queue.push_back(entry);
        end
        stream_on = 1;
      end
      for (int i = 0; i < 8; i++) begin
        if (!stream_on) begin
          vif.lnk_data[8 * i +: 8] = 8'(random32());
          vif.lnk_kflag[i] = 0;
          continue;
        end
        if (byte_queue.size() == 0)
          build_next_frame();
        entry = byte_queue.pop_front();
        vif.lnk_data[8 * i +: 8] = entry.value;
        vif.lnk_kflag[i] = entry.k;
        if (entry.frame >= 0)
          stream_bytes++;
        if (entry.hf_start) begin
          last_hf = entry.frame / HF_FRAMES;
          hf_edge[last_hf] = sample_edge;
          hf_loc_edge[last_hf] = loc_edges;
        end
        if (entry.cw_end && entry.packet >= 0) begin
          packets[entry.packet].lnk_edge = sample_edge;
          packets[entry.packet].loc_edge = loc_edges;
        end
        if (entry.frame_end)
          samples_sent = 8 * entry.frame + 7;
      end
    endfunction

    // Uplink read return and loss of frame

    bit lnk_checks = 0;
    bit ready_random = 0;
    bit ready_level = 1;
    bit held_valid = 0;
    bit [31:0] held_data = 0;
    longint word_edge = -1;
    bit [31:0] rd_words[$];
    longint rd_word_edges[$];
    bit lof_level = 1;
    int lock_count = 0;
    int loss_count = 0;
    longint lock_edge = -1;
    longint lock_loc_edge = -1;
    longint loss_edge = -1;

    function void link_monitor();
      bit ready;
      bit [31:0] draw;
      draw = random32();
      ready = ready_random ? draw[0] : ready_level;
      vif.ulk_rd_ready = ready;
      if (!lnk_checks)
        return;

      // outputs known
      if ($isunknown({vif.ulk_rd_valid, vif.ulk_lof}) || (vif.ulk_rd_valid === 1'b1 && $isunknown(vif.ulk_rd_data))) begin
        fail($sformatf("unknown uplink output: valid %b lof %b data %h", vif.ulk_rd_valid, vif.ulk_lof, vif.ulk_rd_data));
        return;
      end

      // nothing offered during a link reset
      if (vif.lnk_rst_n === 1'b0) begin
        if (vif.ulk_rd_valid)
          fail("ulk_rd_valid is 1 during the link reset");
        if (!vif.ulk_lof)
          fail("ulk_lof is 0 during the link reset");
        held_valid = 0;
      end

      // valid and ready rule
      if (!vif.ulk_rd_valid && vif.ulk_rd_data != 0)
        fail($sformatf("ulk_rd_data is %h while ulk_rd_valid is 0", vif.ulk_rd_data));
      if (held_valid && (!vif.ulk_rd_valid || vif.ulk_rd_data != held_data))
        fail($sformatf("read word changed before it was taken: held %h, now valid %b data %h",
                       held_data, vif.ulk_rd_valid, vif.ulk_rd_data));
      if (vif.ulk_rd_valid && !held_valid)
        word_edge = lnk_edges;
      if (vif.ulk_rd_valid && ready) begin
        rd_words.push_back(vif.ulk_rd_data);
        rd_word_edges.push_back(word_edge);
        held_valid = 0;
      end
      else begin
        held_valid = vif.ulk_rd_valid;
        held_data = vif.ulk_rd_data;
      end

      // lock changes
      if (vif.ulk_lof != lof_level) begin
        lof_level = vif.ulk_lof;
        lof_change_edges.push_back(lnk_edges);
        lof_change_levels.push_back(vif.ulk_lof);
        if (vif.ulk_lof) begin
          loss_count++;
          loss_edge = lnk_edges;
          note($sformatf("ulk_lof rose after link edge %0d", lnk_edges));
        end
        else begin
          lock_count++;
          lock_edge = lnk_edges;
          lock_loc_edge = loc_edges;
          note($sformatf("ulk_lof fell after link edge %0d", lnk_edges));
        end
      end
    endfunction


    // Frame strobe

    bit strobe_on = 0;
    int strobe_skip = 0;
    longint strobe_next = NEVER;
    longint strobe_extra = NEVER;
    longint strobe_grid = 0;
    longint strobes[$];
    int read_offset_cfg = 100;
    int frame_cycles_cfg = 2048;
    int offset_choice = -1;
    int frame_choice = 2048;
    int start_position = 240;
    longint sof_count = 0;

    function void local_drive();
      longint sample_edge;
      bit strobe;
      sample_edge = loc_edges + 1;
      strobe = 0;
      if (strobe_on && sample_edge == strobe_next) begin
        if (strobe_skip > 0)
          strobe_skip--;
        else
          strobe = 1;
        strobe_next = strobe_next + frame_cycles_cfg;
      end
      if (sample_edge == strobe_extra)
        strobe = 1;
      vif.frm_strobe = strobe;
      if (strobe)
        strobes.push_back(sample_edge);
    endfunction

    // Read-side model and sample checks

    typedef struct {
      longint base;
      longint n;
      int p;
    } track_t;

    bit loc_checks = 0;
    bit running = 0;
    bit ignore_valid = 0;
    longint latency = -1;
    longint origin = 0;
    longint last_point = 0;
    longint sof_edge = 0;
    longint old_origin = 0;
    longint old_end = -1;
    int epoch = 0;
    int old_epoch = 0;
    int strobe_index = 0;
    longint align_from = NEVER;
    longint align_until = NEVER;
    bit stop_armed = 0;
    longint stop_from = 0;
    longint stop_until = 0;
    int alignments = 0;
    bit loop_fresh = 1;
    int fresh_epoch = -1;
    int slips_seen = 0;
    int missing_seen = 0;

    // throughput window
    bit count_on = 0;
    longint count_cycles = 0;
    longint count_valid = 0;

    // slot being collected
    int slot_fill = 0;
    int slot_epoch = 0;
    longint slot_read_edge = 0;
    longint slot_edges[4];
    int got_i[CARRIERS];
    int got_q[CARRIERS];
    int slot_status[CARRIERS];
    int allowed[PHASES][$];

    // fitted read positions
    track_t tracks[$];
    int data_epoch = -1;
    bit data_lost = 0;
    bit unchecked_epochs[int];
    longint fill_start = 0;
    longint fill_last = 0;
    longint fill_deviation = 0;
    longint slots_checked = 0;
    longint ambiguous_slots = 0;
    longint steps[3];
    longint latency_min = NEVER;
    longint latency_max = -1;
    bit [PHASES-1:0] phases_used = '0;
    int zero_carrier = -1;
    int last_fill = -1;
    longint zero_slots = 0;

    function int s16(bit [15:0] value);
      return int'($signed(value));
    endfunction

    // Allowed coefficient versions of every phase for a slot read at edge t
    function void find_allowed(longint t);
      for (int p = 0; p < PHASES; p++) begin
        int first;
        allowed[p].delete();
        first = 0;
        for (int v = 0; v < coef_versions[p].size(); v++)
          if (certain_edge(coef_versions[p][v]) <= t)
            first = v;
        for (int v = first; v < coef_versions[p].size(); v++)
          if (possible_edge(coef_versions[p][v]) <= t + 3)
            allowed[p].push_back(v);
      end
    endfunction

    function int carrier_status(int c, longint t);
      int first;
      int ones;
      int zeros;
      first = 0;
      ones = 0;
      zeros = 0;
      foreach (enable_versions[v])
        if (certain_edge(enable_versions[v]) <= t)
          first = v;
      foreach (enable_versions[v]) begin
        if (v >= first && possible_edge(enable_versions[v]) <= t + 3) begin
          if (enable_versions[v].value[c])
            ones++;
          else
            zeros++;
        end
      end
      if (ones == 0)
        return CARRIER_OFF;

      // A carrier that was just enabled again may hold old window entries, so it is not judged for a few slots
      for (int v = 1; v < enable_versions.size(); v++) begin
        if (enable_versions[v].value[c] && !enable_versions[v - 1].value[c] &&
            possible_edge(enable_versions[v]) <= t + 3 &&
            t < certain_edge(enable_versions[v]) + 4 * (taps + 2))
          return CARRIER_SKIP;
      end
      return (zeros == 0) ? CARRIER_ON : CARRIER_EITHER;
    endfunction

    // Model output of carrier c at read position n; 0 when a sample is not known
    function bit carrier_value(int c, longint base, longint n, bit [63:0] word,
                                         output int value_i, output int value_q);
      int window_i[MAX_TAPS];
      int window_q[MAX_TAPS];
      for (int t = 0; t < MAX_TAPS; t++) begin
        window_i[t] = 0;
        window_q[t] = 0;
      end
      for (int t = 0; t < taps; t++) begin
        longint sample;
        int index;
        if (n - t < 0)
          continue;
        sample = base + n - t;
        index = int'(sample % HISTORY);
        if (hist_tag[c][index] != sample)
          return 0;
        window_i[t] = hist_i[c][index];
        window_q[t] = hist_q[c][index];
      end
      value_i = cpri_dfr_model::interpolate(taps, word, window_i);
      value_q = cpri_dfr_model::interpolate(taps, word, window_q);
      return 1;
    endfunction

    function bit slot_fits(longint base, longint n, int p);
      for (int lane = 0; lane < 2; lane++) begin
        bit lane_ok;
        lane_ok = 0;
        for (int a = 0; a < allowed[p].size(); a++) begin
          bit ok;
          bit [63:0] word;
          word = coef_versions[p][allowed[p][a]].value;
          ok = 1;
          for (int j = 0; j < 4 && ok; j++) begin
            int c;
            int value_i;
            int value_q;
            bit match;
            c = 4 * lane + j;
            if (slot_status[c] == CARRIER_OFF || slot_status[c] == CARRIER_SKIP)
              continue;
            if (!carrier_value(c, base, n, word, value_i, value_q)) begin
              ok = 0;
              break;
            end
            match = (value_i == got_i[c]) && (value_q == got_q[c]);
            if (slot_status[c] == CARRIER_EITHER)
              match = match || (got_i[c] == 0 && got_q[c] == 0);
            ok = match;
          end
          if (ok) begin
            lane_ok = 1;
            break;
          end
        end
        if (!lane_ok)
          return 0;
      end
      return 1;
    endfunction

    function void add_track(ref track_t list[$], input track_t entry);
      foreach (list[i])
        if (list[i].base == entry.base && list[i].n == entry.n && list[i].p == entry.p)
          return;
      list.push_back(entry);
    endfunction

    function void report_mismatch(bit first);
      track_t guess;
      int p;
      longint n;
      $display("  slot read at local edge %0d, output from edge %0d; carriers got (I,Q) and model (I,Q):",
               slot_read_edge, slot_edges[0]);
      if (tracks.size() == 0) begin
        $display("  no read position to compare with (samples sent up to %0d)", samples_sent);
        return;
      end
      guess = tracks[0];
      p = first ? 0 : guess.p;
      n = first ? 0 : guess.n + 1;
      $display("  model at base %0d, n %0d, phase %0d (previous n %0d, phase %0d), %0d phase versions",
               guess.base, n, p, guess.n, guess.p, allowed[p].size());
      for (int c = 0; c < CARRIERS; c++) begin
        int value_i;
        int value_q;
        value_i = 0;
        value_q = 0;
        if (allowed[p].size() > 0)
          void'(carrier_value(c, guess.base, n, coef_versions[p][allowed[p][allowed[p].size() - 1]].value,
                              value_i, value_q));
        $display("  carrier %0d state %0d: got (%0d,%0d) model (%0d,%0d)", c, slot_status[c],
                 got_i[c], got_q[c], value_i, value_q);
      end
    endfunction

    function void check_slot();
      track_t next[$];
      track_t entry;
      bit first;
      longint fill;

      first = (slot_epoch != data_epoch);

      // Reads and writes may meet while the fill is out of its normal range
      if (unchecked_epochs.exists(slot_epoch)) begin
        data_epoch = slot_epoch;
        data_lost = 1;
        return;
      end
      if (first) begin
        data_epoch = slot_epoch;
        data_lost = 0;
        tracks.delete();
        for (longint base = (samples_sent / BUF_DEPTH) * BUF_DEPTH; base >= 0 && base >= samples_sent - 600;
             base -= BUF_DEPTH) begin
          entry.base = base;
          entry.n = 0;
          entry.p = 0;
          tracks.push_back(entry);
        end
      end
      if (data_lost)
        return;

      // disabled carriers give zero
      find_allowed(slot_read_edge);
      for (int c = 0; c < CARRIERS; c++) begin
        slot_status[c] = carrier_status(c, slot_read_edge);
        if (slot_status[c] == CARRIER_OFF && (got_i[c] != 0 || got_q[c] != 0))
          fail($sformatf("disabled carrier %0d gives (%0d,%0d) in the slot read at local edge %0d",
                         c, got_i[c], got_q[c], slot_read_edge));
      end

      // search step and phase
      foreach (tracks[t]) begin
        if (first) begin
          if (slot_fits(tracks[t].base, 0, 0))
            add_track(next, tracks[t]);
          continue;
        end
        for (int s = 0; s <= 2; s++) begin
          for (int p = 0; p < PHASES; p++) begin
            int advance;
            advance = 64 * s + p - tracks[t].p;
            if (advance < 0 || advance > 128)
              continue;
            if (slot_fits(tracks[t].base, tracks[t].n + s, p)) begin
              entry.base = tracks[t].base;
              entry.n = tracks[t].n + s;
              entry.p = p;
              add_track(next, entry);
            end
          end
        end
      end
      if (next.size() == 0) begin
        fail($sformatf("%s slot read at local edge %0d matches no step and phase of the model",
                       first ? "first" : "a", slot_read_edge));
        report_mismatch(first);
        data_lost = 1;
        return;
      end
      if (!first && tracks.size() == 1 && next.size() == 1)
        steps[next[0].n - tracks[0].n]++;

      // Check the phase in the first slots after an alignment with a cleared loop. The integral is 0
      // after a local reset and the error starts at 0, so with the fill within 2 of its target the
      // phase moves by less than a quarter step in eight slots.
      if (!first && slot_epoch == fresh_epoch && slot_epoch == epoch) begin
        longint slot_number;
        bit near;
        slot_number = (slot_read_edge - origin - 4) / 4;
        near = 0;
        foreach (next[i]) begin
          longint deviation;
          deviation = 64 * next[i].n + next[i].p - 64 * slot_number;
          if (deviation >= -1 && deviation <= 1)
            near = 1;
        end
        if (slot_number <= 8 && !near)
          fail($sformatf("slot %0d after an alignment with a cleared loop is at n %0d, phase %0d", slot_number,
                         next[0].n, next[0].p));
      end
      if (next.size() > 1)
        ambiguous_slots++;
      while (next.size() > 8)
        void'(next.pop_back());
      tracks = next;
      slots_checked++;
      if (zero_carrier >= 0 && slot_status[zero_carrier] == CARRIER_ON && got_i[zero_carrier] == 0 &&
          got_q[zero_carrier] == 0)
        zero_slots++;
      phases_used[tracks[0].p] = 1;

      // read latency of every carrier after an alignment
      if (first) begin
        for (int c = 0; c < CARRIERS; c++) begin
          longint carrier_latency;
          if (slot_status[c] != CARRIER_ON)
            continue;
          carrier_latency = slot_edges[c % 4] - (slot_read_edge + c % 4);
          if (carrier_latency < latency_min)
            latency_min = carrier_latency;
          if (carrier_latency > latency_max)
            latency_max = carrier_latency;
        end
      end

      // the read position follows the writes
      fill = samples_sent - (tracks[0].base + tracks[0].n);
      if (first)
        fill_start = fill;
      fill_last = fill;
      if (fill - fill_start > fill_deviation)
        fill_deviation = fill - fill_start;
      if (fill_start - fill > fill_deviation)
        fill_deviation = fill_start - fill;
      if (fill < 1 || fill > 511 || fill - fill_start > 64 || fill_start - fill > 64) begin
        fail($sformatf("read position %0d is %0d samples behind the link (%0d at alignment)",
                       tracks[0].n, fill, fill_start));
        data_lost = 1;
      end
    endfunction

    // Read-side state for the reads at edge t
    function void model_step(longint t, output bit valid, output bit sof, output int pos,
                                       output int read_epoch);
      bit point;
      point = 0;
      while (strobe_index < strobes.size() && strobes[strobe_index] + read_offset_cfg <= t) begin
        if (strobes[strobe_index] + read_offset_cfg == t)
          point = 1;
        strobe_index++;
      end
      if (point) begin
        if (t == last_point + frame_cycles_cfg) begin
          last_point = t;
          sof_edge = t + 4;
        end
        else begin
          longint into_slot;
          slips_seen++;
          into_slot = t - origin - 4;
          if (into_slot >= 0)
            old_end = origin + 4 + (into_slot / 4) * 4 + 3;
          else
            old_end = t - 1;
          old_origin = origin;
          old_epoch = epoch;
          epoch++;
          origin = t;
          last_point = t;
          sof_edge = t + 4;
          note($sformatf("strobe slip: frame point at local edge %0d", t));
        end
      end
      else if (t == last_point + frame_cycles_cfg) begin
        missing_seen++;
        last_point = t;
        sof_edge = t + 4;
        note($sformatf("strobe missing: flywheel frame point at local edge %0d", t));
      end

      if (t <= old_end) begin
        valid = 1;
        sof = 0;
        pos = int'((t - old_origin - 4) % 4);
        read_epoch = old_epoch;
      end
      else if (t >= origin + 4) begin
        valid = 1;
        sof = (t == sof_edge);
        pos = int'((t - origin - 4) % 4);
        read_epoch = epoch;
      end
      else begin
        valid = 0;
        sof = 0;
        pos = 0;
        read_epoch = epoch;
      end
    endfunction

    function longint first_strobe_after(longint t);
      foreach (strobes[i])
        if (strobes[i] > t)
          return strobes[i];
      return NEVER;
    endfunction

    // Take the first valid output after a stop as an alignment
    function bit begin_alignment(longint e);
      int index;
      longint latest;
      index = -1;
      if (latency < 0) begin
        for (int i = strobes.size() - 1; i >= 0; i--) begin
          if (strobes[i] >= align_from && strobes[i] + read_offset_cfg + 4 <= e) begin
            index = i;
            break;
          end
        end
        if (index >= 0) begin
          latency = e - (strobes[index] + read_offset_cfg + 4);
          note($sformatf("first output after local edge %0d, read latency %0d cycles", e, latency));
          if (latency < 1 || latency > 40) begin
            fail($sformatf("read latency of %0d cycles is not plausible", latency));
            return 0;
          end
        end
      end
      else begin
        foreach (strobes[i])
          if (strobes[i] + read_offset_cfg + 4 + latency == e)
            index = i;
      end
      if (index < 0) begin
        fail($sformatf("smp_valid rose after local edge %0d, which is no frame point of a strobe", e));
        return 0;
      end
      if (strobes[index] < align_from) begin
        fail($sformatf("aligned to the strobe at local edge %0d, before alignment was allowed (from %0d)",
                       strobes[index], align_from));
        return 0;
      end
      latest = first_strobe_after(align_until);
      if (align_until != NEVER && strobes[index] > latest) begin
        fail($sformatf("aligned to the strobe at local edge %0d, later than the strobe at %0d",
                       strobes[index], latest));
      end
      origin = strobes[index] + read_offset_cfg;
      last_point = origin;
      sof_edge = origin + 4;
      old_end = -1;
      epoch++;
      fresh_epoch = loop_fresh ? epoch : -1;
      loop_fresh = 0;
      strobe_index = index + 1;
      running = 1;
      align_from = NEVER;
      align_until = NEVER;
      alignments++;
      note($sformatf("aligned: strobe at local edge %0d, frame point %0d", strobes[index], origin));
      return 1;
    endfunction

    function void check_deadline(longint e);
      longint limit;
      if (align_until == NEVER)
        return;
      limit = first_strobe_after(align_until);
      if (limit == NEVER)
        return;
      if (e > limit + read_offset_cfg + 4 + ((latency < 0) ? 40 : latency)) begin
        fail($sformatf("no alignment at the frame point of the strobe at local edge %0d", limit));
        align_until = NEVER;
      end
    endfunction

    function void stop_read_side(string why);
      if (forget_pending) begin
        for (int c = 0; c < CARRIERS; c++)
          for (int i = 0; i < HISTORY; i++)
            hist_tag[c][i] = -1;
        forget_pending = 0;
      end
      running = 0;
      stop_armed = 0;
      slot_fill = 0;
      note($sformatf("read side stopped (%s)", why));
    endfunction

    function void local_check();
      longint e;
      longint t;
      bit expect_valid;
      bit expect_sof;
      int expect_pos;
      int expect_epoch;

      e = loc_edges;
      if (!loc_checks)
        return;
      if ($isunknown({vif.smp_valid, vif.smp_sof, vif.smp_slot, vif.smp_i0, vif.smp_q0, vif.smp_i1, vif.smp_q1})) begin
        fail("unknown sample output");
        return;
      end
      if (!vif.smp_valid && (vif.smp_sof || vif.smp_slot != 0 || vif.smp_i0 != 0 || vif.smp_q0 != 0 || vif.smp_i1 != 0 || vif.smp_q1 != 0))
        fail($sformatf("sample outputs not zero while smp_valid is 0 (sof %b slot %0d %h %h %h %h)",
                       vif.smp_sof, vif.smp_slot, vif.smp_i0, vif.smp_q0, vif.smp_i1, vif.smp_q1));
      if (count_on) begin
        count_cycles++;
        if (vif.smp_valid)
          count_valid++;
      end

      // local reset
      if (vif.loc_rst_n === 1'b0) begin
        if (vif.smp_valid)
          fail("smp_valid is 1 during the local reset");
        if (running)
          stop_read_side("local reset");
        loop_fresh = 1;
        ignore_valid = 0;
        return;
      end

      // waiting for an alignment
      if (ignore_valid) begin
        if (!vif.smp_valid)
          ignore_valid = 0;
        return;
      end
      if (!running) begin
        if (!vif.smp_valid) begin
          check_deadline(e);
          return;
        end
        if (!begin_alignment(e)) begin
          ignore_valid = 1;
          return;
        end
      end

      // compare with the model
      t = e - latency;
      model_step(t, expect_valid, expect_sof, expect_pos, expect_epoch);
      if (stop_armed && e >= stop_from) begin
        if (!vif.smp_valid) begin
          stop_read_side("write-valid flag dropped");
          return;
        end
        if (e > stop_until) begin
          fail($sformatf("smp_valid still 1 at local edge %0d, %0d edges after the link lost its frame",
                         e, e - stop_from));
          stop_armed = 0;
        end
      end
      if (vif.smp_valid != expect_valid) begin
        fail($sformatf("smp_valid is %b after local edge %0d, model %b (reads at %0d, origin %0d)",
                       vif.smp_valid, e, expect_valid, t, origin));
        slot_fill = 0;
        return;
      end
      if (!vif.smp_valid)
        return;
      if (vif.smp_sof != expect_sof)
        fail($sformatf("smp_sof is %b after local edge %0d, model %b (frame point %0d)", vif.smp_sof, e,
                       expect_sof, last_point));
      else if (expect_sof)
        sof_count++;
      if (vif.smp_slot != expect_pos)
        fail($sformatf("smp_slot is %0d after local edge %0d, model %0d", vif.smp_slot, e, expect_pos));

      // collect a slot
      if (expect_pos == 0) begin
        slot_fill = 0;
        slot_epoch = expect_epoch;
        slot_read_edge = t;
      end
      if (slot_fill == expect_pos && slot_epoch == expect_epoch) begin
        got_i[expect_pos] = s16(vif.smp_i0);
        got_q[expect_pos] = s16(vif.smp_q0);
        got_i[expect_pos + 4] = s16(vif.smp_i1);
        got_q[expect_pos + 4] = s16(vif.smp_q1);
        slot_edges[expect_pos] = e;
        slot_fill++;
        if (slot_fill == 4) begin
          check_slot();
          slot_fill = 0;
        end
      end
      else
        slot_fill = 0;
    endfunction


    // Register access

    task lnk_cycles(int count);
      repeat (count) @(negedge vif.lnk_clk);
    endtask

    task loc_cycles(int count);
      repeat (count) @(negedge vif.loc_clk);
    endtask

    task reg_write(bit [15:0] address, bit [31:0] data);
      void'(send_packet(PKT_WRITE, address, data, 0));
    endtask

    task wait_sent(int id);
      while (packets[id].lnk_edge < 0)
        @(negedge vif.lnk_clk);
    endtask

    task wait_queue_empty();
      while (packet_queue.size() > 0)
        @(negedge vif.lnk_clk);
      if (packets.size() > 0)
        wait_sent(packets.size() - 1);
    endtask

    int last_read = -1;

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      int index;
      int id;
      int waited;
      index = rd_words.size();
      id = send_packet(PKT_READ, address, 0, 0);
      last_read = id;
      wait_sent(id);
      waited = 0;
      while (rd_words.size() <= index && waited < 2000) begin
        @(negedge vif.lnk_clk);
        waited++;
      end
      if (rd_words.size() <= index) begin
        fail($sformatf("no read data for address %h", address));
        data = 0;
        return;
      end
      data = rd_words[index];
      if (!ready_random && ready_level && rd_word_edges[index] - packets[id].lnk_edge > 8)
        fail($sformatf("read of %h returned %0d link cycles after its control word, limit 8",
                       address, rd_word_edges[index] - packets[id].lnk_edge));
      if (packets[id].expect_known && data != packets[id].expect_value)
        fail($sformatf("read of %h gave %h, expected %h", address, data, packets[id].expect_value));
    endtask

    task expect_read(bit [15:0] address, bit [31:0] value, bit [31:0] mask, string name);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, value, mask));
    endtask

    task expect_sticky(bit [6:0] value);
      bit [31:0] data;
      reg_read(REG_STICKY, data);
      if (data != 32'(value))
        fail($sformatf("STICKY reads %h, expected %h", data, value));
      else
        note($sformatf("STICKY reads %h as expected", data));
    endtask

    task check_local_status();
      bit [31:0] data;
      reg_read(REG_LOCAL_STATUS, data);
      note($sformatf("LOCAL_STATUS %h: fill %0d, running %b, configuration valid %b, coefficients %b", data,
                     data[9:0], data[16], data[17], data[18]));
      if (!data[16] || !data[17] || !data[18])
        fail("LOCAL_STATUS does not show the read side running with a valid configuration and every phase written");
      if (data[9:0] < 8 || data[9:0] > 504)
        fail($sformatf("reference fill %0d outside 8 to 504", data[9:0]));
      if (data[31:19] != 0 || data[15:10] != 0)
        fail("LOCAL_STATUS has unlisted bits set");
      last_fill = data[9:0];
    endtask

    // Read side stopped, with the phase mask as given
    task expect_stopped(bit coefficients, string when);
      bit [31:0] data;
      reg_read(REG_LOCAL_STATUS, data);
      note($sformatf("LOCAL_STATUS %h %s", data, when));
      if (data[16] || data[18] != coefficients || data[31:19] != 0 || data[15:10] != 0)
        fail($sformatf("LOCAL_STATUS %h %s, expected running 0 and coefficient bit %b", data, when, coefficients));
    endtask

    function bit [63:0] random_coef_word();
      bit [63:0] word;
      word = {random32(), random32()};
      for (int t = 0; t < MAX_TAPS; t++) begin
        int value;
        if (t >= taps)
          continue;
        if (random_below(16) == 0)
          value = random_below(2) ? 2047 : -2048;
        else if (t == 0)
          value = (256 + random_below(768)) * (random_below(2) ? 1 : -1);
        else
          value = random_below(1401) - 700;
        word[12 * t +: 12] = 12'(value);
      end
      return word;
    endfunction

    // Queue a coefficient load of some phases, first phase first
    task load_phases(int first_phase, int count);
      for (int i = 0; i < count; i++) begin
        int p;
        bit [63:0] word;
        p = (first_phase + i) % PHASES;
        word = random_coef_word();
        reg_write(16'(REG_COEF + 2 * p), word[31:0]);
        reg_write(16'(REG_COEF + 2 * p + 1), word[63:32]);
      end
    endtask

    task load_coefficients(int first_phase);
      load_phases(first_phase, PHASES);
    endtask

    // Run steps

    longint time_origin = 0;

    task wait_hyperframe(longint number);
      while (!hf_edge.exists(number))
        @(negedge vif.lnk_clk);
    endtask

    task wait_lock(longint expect_edge, int count);
      int waited;
      waited = 0;
      while (lock_count == count && waited < 3 * HF_CYCLES) begin
        @(negedge vif.lnk_clk);
        waited++;
      end
      if (lock_count == count) begin
        fail("the aligner did not lock");
        finish_run();
      end
      if (lock_edge < expect_edge || lock_edge > expect_edge + 16)
        fail($sformatf("locked after link edge %0d, expected within 16 cycles of the K28.5 at %0d",
                       lock_edge, expect_edge));
    endtask

    task wait_running(int limit);
      int waited;
      waited = 0;
      while (!running && waited < limit) begin
        @(negedge vif.loc_clk);
        waited++;
      end
      if (!running) begin
        fail("the read side did not align");
        finish_run();
      end
    endtask

    // Start strobes so that the frame point finds the write position at start_position
    task start_strobes();
      forever begin
        longint position;
        @(negedge vif.loc_clk);
        position = (stream_bytes / 32 + (read_offset_cfg + 8) / 4) % BUF_DEPTH;
        if (position >= start_position && position < start_position + 4)
          break;
      end
      strobe_next = loc_edges + 2;
      strobe_grid = strobe_next;
      align_from = strobe_next;
      align_until = strobe_next;
      strobe_on = 1;
      note($sformatf("first frame strobe at local edge %0d", strobe_next));
    endtask

    // Resume strobes on their old grid
    task resume_strobes(bit exact);
      longint next;
      next = strobe_grid;
      while (next < loc_edges + 20)
        next += frame_cycles_cfg;
      @(negedge vif.loc_clk);
      strobe_next = next;
      strobe_on = 1;
      if (exact) begin
        align_from = next;
        align_until = next;
      end
    endtask

    task check_id();
      bit [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:16] != 16'hCDF0 || (id[15:8] != 1 && id[15:8] != 2) || id[7:0] < 3 || id[7:0] > 5)
        fail($sformatf("ID reads %h", id));
      else begin
        revision = id[15:8];
        taps = id[7:0];
        regs.revision = revision;
        regs.taps = taps;
        note($sformatf("ID %h: revision %0d, %0d taps", id, revision, taps));
      end
    endtask

    task reset_both();

      // Run both clocks with the resets released for a few cycles, then assert them, so that the
      // synchronized resets also fall and two-state simulation resets every asynchronous flop
      repeat (4)
        @(negedge vif.lnk_clk);
      repeat (4)
        @(negedge vif.loc_clk);
      #1;
      vif.lnk_rst_n = 0;
      vif.loc_rst_n = 0;
      lnk_cycles(10);
      @(negedge vif.lnk_clk);
      #1;
      vif.lnk_rst_n = 1;
      time_origin = lnk_edges + 3;
      lnk_checks = 1;
      @(negedge vif.loc_clk);
      #1;
      vif.loc_rst_n = 1;
      loc_checks = 1;
      note("resets released");
    endtask

    task bring_up(int lane, int ref_carrier);
      bit [31:0] data;
      k28_lane = lane;
      read_offset_cfg = 64 + random_below(128);
      if (offset_choice >= 0)
        read_offset_cfg = offset_choice;
      frame_cycles_cfg = frame_choice;
      reset_both();
      lnk_cycles(8);
      stream_request = 1;
      note($sformatf("link stream started, K28.5 in lane %0d", lane));
      wait_hyperframe(1);
      wait_lock(hf_edge[1], lock_count);

      // configure
      check_id();
      reg_read(REG_STICKY, data);
      note($sformatf("STICKY after start %h", data));
      reg_write(REG_STICKY, 32'h7F);
      reg_write(REG_READ_OFFSET, 32'(read_offset_cfg));
      reg_write(REG_FRAME_CYCLES, 32'(frame_cycles_cfg));
      if (ref_carrier != 0)
        reg_write(REG_REF_CARRIER, 32'(ref_carrier));
      expect_stopped(0, "before the coefficients");
      load_coefficients(0);
      expect_sticky(0);
      expect_read(REG_LOOP_GAIN, LOOP_GAIN_RESET, '1, "LOOP_GAIN");
      expect_read(REG_READ_OFFSET, 32'(read_offset_cfg), '1, "READ_OFFSET");
      expect_read(REG_FRAME_CYCLES, 32'(frame_cycles_cfg), '1, "FRAME_CYCLES");
      expect_read(REG_CARRIER_ENABLE, 32'hFF, '1, "CARRIER_ENABLE");
      note("configuration and coefficients loaded");
      lnk_cycles(300);
      expect_stopped(1, "after the coefficients");

      // align
      start_strobes();
      wait_running(4096 + read_offset_cfg);
    endtask

    task run_local(int cycles);
      for (int i = 0; i < cycles; i += 1000) begin
        loc_cycles((cycles - i < 1000) ? cycles - i : 1000);
        if ((i / 1000) % 10 == 9)
          note($sformatf("%0d slots checked, steps 0/1/2: %0d/%0d/%0d", slots_checked, steps[0], steps[1], steps[2]));
      end
    endtask

    // Locked, lane and hyperframe number counted from the frame where the aligner started
    task check_link_status(longint start_frame);
      bit [31:0] data;
      longint number;
      reg_read(REG_LINK_STATUS, data);
      number = ((packets[last_read].frame - start_frame) / HF_FRAMES) % 150;
      if (data[0] != 1 || data[3:1] != 3'(k28_lane) || data[15:8] != 8'(number) || data[31:16] != 0 || data[7:4] != 0)
        fail($sformatf("LINK_STATUS %h, expected locked, lane %0d and hyperframe %0d", data, k28_lane, number));
    endtask

    task check_rx_time();
      bit [31:0] data;
      longint k28_edge;
      reg_read(REG_HF_RX_TIME, data);
      k28_edge = hf_edge[packets[last_read].frame / HF_FRAMES];
      if (data != 32'(k28_edge - time_origin))
        fail($sformatf("HF_RX_TIME %0d, expected %0d (K28.5 at link edge %0d, TIME 0 at edge %0d)", data,
                       k28_edge - time_origin, k28_edge, time_origin));
    endtask

    // Read every slot map entry, which the model knows
    task check_maps(string when);
      bit [31:0] data;
      int earlier_errors;
      earlier_errors = errors;
      for (int k = 0; k < SLOTS; k++) begin
        reg_read(16'(REG_MAP_SHADOW + k), data);
        reg_read(16'(REG_MAP_ACTIVE + k), data);
      end
      if (errors == earlier_errors)
        note($sformatf("all MAP_SHADOW and MAP_ACTIVE entries read as expected %s", when));
    endtask

    task final_counters();
      expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS");
      expect_read(REG_BAD_PACKETS, 0, '1, "BAD_PACKETS");
      expect_read(REG_READ_DROPS, 0, '1, "READ_DROPS");
    endtask

    // Next hyperframe start that lies at least some cycles ahead
    function longint hyperframe_after(int cycles, output longint number);
      longint k28_edge;
      number = last_hf;
      k28_edge = hf_edge[last_hf];
      while (k28_edge < lnk_edges + cycles) begin
        k28_edge += HF_CYCLES;
        number++;
      end
      return k28_edge;
    endfunction

    // Runs

    task run_workload();
      bring_up(5, 0);
      loc_cycles(64);
      count_on = 1;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      for (int i = 0; i < 6; i++) begin
        run_local(5000);
        check_local_status();
      end
      count_on = 0;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      expect_sticky(0);
      final_counters();
      $display("FIGURE samples_per_kcycle %0d", (2000 * count_valid + count_cycles / 2) / count_cycles);
    endtask

    // Middle of three reads of the reference fill
    task measure_fill(output int level);
      int values[3];
      bit [31:0] data;
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_LOCAL_STATUS, data);
        values[i] = data[9:0];
      end
      values.sort();
      level = values[1];
    endtask

    // Move the frame point with READ_OFFSET until the loop holds the reference fill at a level. A shift
    // moves the frame point by that many cycles within a write pointer step first.
    task move_fill(int level, bit normal, int shift = 0);
      int fill;
      int offset;
      for (int attempt = 0; attempt < 4; attempt++) begin
        measure_fill(fill);
        if (fill == level && (attempt > 0 || shift == 0))
          break;
        if (attempt == 3) begin
          fail($sformatf("reference fill %0d after three moves towards %0d", fill, level));
          break;
        end
        offset = read_offset_cfg + 4 * ((level - fill + 256 + 2 * BUF_DEPTH) % BUF_DEPTH - 256);
        if (attempt == 0)
          offset += shift;
        while (offset < 0)
          offset += frame_cycles_cfg;
        offset = offset % frame_cycles_cfg;
        if (offset > frame_cycles_cfg - 600) begin
          fail($sformatf("no READ_OFFSET before the next strobe gives a fill of %0d", level));
          break;
        end
        if (!normal)
          unchecked_epochs[epoch + 1] = 1;
        change_read_offset(offset);
        wait_local_edge(strobe_next + read_offset_cfg + 300);
      end
      note($sformatf("reference fill held at %0d with READ_OFFSET %0d", fill, read_offset_cfg));
    endtask

    // Hold a fill out of the normal range for a frame and expect its sticky bit alone
    task hold_bad_fill(int low, int high, int bit_number);
      bit [31:0] data;
      reg_write(REG_STICKY, 32'h7F);
      for (int i = 0; i < 2; i++) begin
        loc_cycles(frame_cycles_cfg / 2 - 200);
        reg_read(REG_LOCAL_STATUS, data);
        if (!data[16] || data[9:0] < low || data[9:0] > high)
          fail($sformatf("LOCAL_STATUS %h, expected the read side running with a fill from %0d to %0d", data,
                         low, high));
      end
      expect_sticky(7'(1 << bit_number));
    endtask

    // Hold the fill just inside and just outside each end of its normal range
    task fill_limits();
      int level;
      int start;
      measure_fill(start);

      // Hold 10, two above the lowest normal fill, then 6 below the normal range
      move_fill(10, 1);
      reg_write(REG_STICKY, 32'h7F);
      hold_fill(1, "fill_10", level);
      expect_sticky(0);
      move_fill(6, 0);
      hold_bad_fill(0, 7, STICKY_FILL_UNDERFLOW);

      // Hold 504, the highest normal fill, at which FILL_OVERFLOW must still stay 0, with the frame point
      // in each cycle of a write pointer step
      for (int shift = 0; shift < 4; shift++) begin
        move_fill(504, 1, shift > 0);
        reg_write(REG_STICKY, 32'h7F);
        hold_fill(1, $sformatf("fill_504_%0d", shift), level);
        expect_sticky(0);
      end

      // Hold 506 above the normal range, then return to the fill of the alignment
      move_fill(506, 0);
      hold_bad_fill(505, 767, STICKY_FILL_OVERFLOW);
      move_fill(start, 1);
      reg_write(REG_STICKY, 32'h7F);
      hold_fill(1, "fill_back", level);
      expect_sticky(0);
    endtask

    // Write two coefficient words while the local domain is in reset, so that the second waits
    task coefficients_in_reset();
      int id;
      int phase;
      bit [63:0] word;
      phase = random_below(PHASES);
      note($sformatf("writing phases %0d and %0d during a local reset", phase, (phase + 17) % PHASES));
      for (int i = 0; i < 2; i++) begin
        word = random_coef_word();
        reg_write(16'(REG_COEF + 2 * ((phase + 17 * i) % PHASES)), word[31:0]);
        id = send_packet(PKT_WRITE, 16'(REG_COEF + 2 * ((phase + 17 * i) % PHASES) + 1), word[63:32], 0);
      end
      pulse_local_reset(16, 1, id);

      // Reload every other phase, so that the read side aligns only if both words were written after the reset
      note("loading the other 62 coefficient phases again");
      for (int i = 1; i < PHASES; i++)
        if (i != 17)
          load_phases((phase + i) % PHASES, 1);
      align_after_load();
    endtask

    task run_link_rate(bit fast);
      bring_up(fast ? 7 : 0, 0);
      for (int i = 0; i < 5; i++) begin
        run_local(8000);
        check_local_status();

        // Load new coefficients while the phase sweeps, so that every phase is checked
        if (i == 0 && fast) begin
          note("loading new coefficients in traffic");
          load_coefficients(random_below(PHASES));
        end
        if (i == 0 && !fast)
          coefficients_in_reset();
      end
      note($sformatf("steps 0/1/2: %0d/%0d/%0d, phases used %0d, fill deviation %0d",
                     steps[0], steps[1], steps[2], $countones(phases_used), fill_deviation));
      if (fast && steps[2] < 3)
        fail($sformatf("only %0d steps of 2 with the link clock fast", steps[2]));
      if (!fast && steps[0] < 3)
        fail($sformatf("only %0d steps of 0 with the link clock slow", steps[0]));
      expect_sticky(fast ? 7'h00 : 7'h04);
      final_counters();
    endtask

    task run_loss_of_frame();
      longint first_miss;
      bit [31:0] data;
      int count;
      bring_up(3, 0);
      run_local(1500);

      // leave out two K28.5 in a row
      first_miss = last_hf + 1;
      omit_k28[first_miss] = 1;
      omit_k28[first_miss + 1] = 1;
      note($sformatf("leaving out K28.5 of hyperframes %0d and %0d", first_miss, first_miss + 1));
      while (!hf_edge.exists(first_miss))
        @(negedge vif.lnk_clk);
      lnk_cycles(20);
      if (vif.ulk_lof)
        fail("ulk_lof rose after a single missing K28.5");
      while (!hf_edge.exists(first_miss + 1))
        @(negedge vif.lnk_clk);
      stop_from = hf_loc_edge[first_miss + 1];
      stop_until = stop_from + latency + 24;
      stop_armed = 1;
      lnk_cycles(20);
      if (!vif.ulk_lof || loss_edge < hf_edge[first_miss + 1] || loss_edge > hf_edge[first_miss + 1] + 16)
        fail($sformatf("ulk_lof %b, rose after edge %0d; the second missing K28.5 was at %0d",
                       vif.ulk_lof, loss_edge, hf_edge[first_miss + 1]));

      // lock again on the next two
      count = lock_count;
      wait_hyperframe(first_miss + 3);
      wait_lock(hf_edge[first_miss + 3], count);
      align_from = lock_loc_edge - 20;
      align_until = lock_loc_edge + 24;
      wait_running(4 * frame_cycles_cfg);
      run_local(3000);
      expect_sticky(7'h01);
      check_link_status((first_miss + 2) * HF_FRAMES);
      final_counters();
    endtask

    task run_link_reset();
      longint first_new_slot;
      longint start_edge;
      longint hyperframe;
      longint stale_words;
      int count;
      bring_up(1, 0);
      run_local(1500);

      // Swap in a permuted map that leaves carrier 2 out, then leave a different shadow map behind
      for (int k = 0; k < SLOTS; k++)
        reg_write(16'(REG_MAP_SHADOW + k), 32'({3'((5 * (k / 8) + 2) % 8), 3'((3 * k + 5) % 8 == 2 ? 3 : (3 * k + 5) % 8)}));
      reg_write(REG_MAP_SWAP, 1);
      wait_queue_empty();
      lnk_cycles(2 * BF_CYCLES);
      for (int k = 0; k < SLOTS; k++)
        reg_write(16'(REG_MAP_SHADOW + k), 32'(63 - k));
      expect_read(REG_MAP_ACTIVE + 50, 32'({3'((5 * 6 + 2) % 8), 3'((3 * 50 + 5) % 8)}), '1, "MAP_ACTIVE 50 after the swap");
      run_local(1000);

      // leave counts, a shadow entry and a waiting read behind
      void'(send_packet(PKT_WRITE, REG_MAP_SHADOW + 3, 32'h2A, 1));
      reg_write(REG_MAP_SHADOW + 3, 32'h2A);
      expect_read(REG_CRC_ERRORS, 1, '1, "CRC_ERRORS");
      ready_level = 0;
      void'(send_packet(PKT_READ, REG_ID, 0, 0));
      wait_queue_empty();
      lnk_cycles(20);
      if (!vif.ulk_rd_valid)
        fail("read word not offered while ulk_rd_ready is 0");

      // reset so that the first cycle after it carries a K28.5
      start_edge = hyperframe_after(100, hyperframe);
      while (lnk_edges < start_edge - 41)
        @(negedge vif.lnk_clk);
      #1;
      vif.lnk_rst_n = 0;
      reset_from.push_back(loc_edges);
      reset_to.push_back(NEVER);
      stop_from = loc_edges;
      stop_until = loc_edges + latency + 16;
      stop_armed = 1;
      forget_samples();
      strobe_on = 0;
      regs.reset_link();
      enable_versions.push_back('{64'hFF, -1, loc_edges});
      note($sformatf("link reset until the K28.5 at link edge %0d", start_edge));
      count = lock_count;
      while (lnk_edges < start_edge - 1)
        @(negedge vif.lnk_clk);
      #1;
      vif.lnk_rst_n = 1;
      time_origin = start_edge + 2;
      reset_to[reset_to.size() - 1] = loc_edges;
      @(negedge vif.lnk_clk);
      ready_level = 1;
      stale_words = rd_words.size();

      // ignore that K28.5, which arrives while the internal reset still holds,
      // and lock on the next two
      wait_lock(start_edge + 2 * HF_CYCLES, count);
      if (rd_words.size() != stale_words)
        fail("a read word from before the link reset was returned");
      expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after link reset");
      expect_read(REG_MAP_SHADOW + 3, 3, '1, "MAP_SHADOW 3 after link reset");
      expect_read(REG_READ_OFFSET, 0, '1, "READ_OFFSET after link reset");
      expect_read(REG_FRAME_CYCLES, FRAME_CYCLES_RESET, '1, "FRAME_CYCLES after link reset");
      check_maps("after the link reset");
      expect_stopped(1, "after the link reset");
      expect_sticky(0);
      check_link_status((hyperframe + 1) * HF_FRAMES);
      check_rx_time();

      // configure again and align
      reg_write(REG_READ_OFFSET, 32'(read_offset_cfg));
      reg_write(REG_FRAME_CYCLES, 32'(frame_cycles_cfg));
      wait_queue_empty();
      lnk_cycles(300);
      resume_strobes(1);
      wait_running(2 * frame_cycles_cfg);
      first_new_slot = slots_checked;
      run_local(2500);
      note($sformatf("%0d slots after the link reset, every carrier on samples sent after it", slots_checked - first_new_slot));
      if (slots_checked - first_new_slot < 500)
        fail($sformatf("only %0d slots checked after the link reset", slots_checked - first_new_slot));
      expect_sticky(0);
      expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS");
    endtask

    // Pulse the local reset; a strobe is sampled in the first cycle after it
    task pulse_local_reset(int length, bit hold_for_packet, int packet);
      longint release_edge;
      @(negedge vif.loc_clk);
      #1;
      vif.loc_rst_n = 0;
      reset_from.push_back(loc_edges);
      reset_to.push_back(NEVER);
      note("local reset asserted");
      loc_cycles(length);
      if (hold_for_packet) begin
        wait_sent(packet);
        loc_cycles(20);
      end
      @(negedge vif.loc_clk);
      #1;
      strobe_extra = loc_edges + 2;
      @(negedge vif.loc_clk);
      #1;
      vif.loc_rst_n = 1;
      release_edge = loc_edges + 1;
      reset_to[reset_to.size() - 1] = release_edge;
      align_from = NEVER;
      align_until = NEVER;
      note($sformatf("local reset released at local edge %0d with a strobe in that cycle", release_edge));
    endtask

    // Load phases after a local reset and align at the first frame point after the last one lands
    task reload_and_align(int first_phase, int count = PHASES);
      note($sformatf("loading %0d coefficient phases again", count));
      load_phases(first_phase, count);
      align_after_load();
    endtask

    task align_after_load();
      int last;
      last = packets.size() - 1;
      wait_sent(last);
      align_from = packets[last].loc_edge - read_offset_cfg;
      align_until = settle_edge(packets[last].loc_edge);
      wait_running(3 * frame_cycles_cfg);
    endtask

    task run_local_reset();
      int id;
      bring_up(6, 0);
      run_local(1500);

      // reset in traffic with a carrier disabled during it
      id = send_packet(PKT_WRITE, REG_CARRIER_ENABLE, 32'hF7, 0);
      pulse_local_reset(16, 1, id);
      reload_and_align(32);
      run_local(2500);
      expect_sticky(7'h04);
      reg_write(REG_STICKY, 32'h7F);
      check_local_status();
      expect_read(REG_CARRIER_ENABLE, 32'hF7, '1, "CARRIER_ENABLE");

      // Reset while coefficients load, after phase 20 was sent, and let the load finish. Phases 0 to 19
      // stay unwritten since the reset, so the read side must not align across the next strobes.
      reg_write(REG_CARRIER_ENABLE, 32'hFF);
      load_coefficients(0);
      id = packets.size() - 2 * PHASES + 2 * 20 + 1;
      wait_sent(id);
      lnk_cycles(2);
      pulse_local_reset(12, 0, 0);
      wait_queue_empty();
      loc_cycles(2 * frame_cycles_cfg + 400);
      if (running)
        fail("the read side aligned with coefficient phases missing since the local reset");
      expect_stopped(0, "with phases 0 to 19 missing");
      loc_cycles(frame_cycles_cfg);
      if (running)
        fail("the read side aligned with coefficient phases missing since the local reset");

      // Reload phases 1 to 19, so that phase 0 alone has not been written since the reset
      note("loading coefficient phases 1 to 19 again");
      load_phases(1, 19);
      wait_queue_empty();
      loc_cycles(frame_cycles_cfg + 400);
      if (running)
        fail("the read side aligned with coefficient phase 0 missing since the local reset");
      expect_stopped(0, "with phase 0 missing");

      // Write phase 0 last, so that the read side aligns on it
      reload_and_align(0, 1);
      check_local_status();
      run_local(2500);
      expect_sticky(7'h04);
      final_counters();
    endtask

    task run_ref_disable();
      bring_up(2, 2);
      run_local(1500);
      note("disabling the reference carrier 2");
      reg_write(REG_CARRIER_ENABLE, 32'hFB);
      run_local(6000);
      check_local_status();
      note("enabling every carrier again");
      reg_write(REG_CARRIER_ENABLE, 32'hFF);
      run_local(2000);
      check_local_status();
      expect_sticky(0);
      final_counters();
    endtask

    task run_registers();
      bit [31:0] data;
      longint strobe_edge;
      int first_word;
      bring_up(4, 0);
      check_maps("after power-up");

      // order, masks, read-only and unmapped addresses
      reg_write(REG_MAP_SHADOW + 20, 32'hFFFF_FFC5);
      expect_read(REG_MAP_SHADOW + 20, 32'h05, '1, "MAP_SHADOW 20 right after its write");
      reg_write(REG_ID, 32'h1234_5678);
      check_id();
      reg_write(REG_MAP_ACTIVE + 7, 32'h3F);
      expect_read(REG_MAP_ACTIVE + 7, 32'h07, '1, "MAP_ACTIVE 7");
      expect_read(16'h0050, 0, '1, "unmapped 0050");
      expect_read(16'h2000, 0, '1, "unmapped 2000");
      expect_read(16'h1001, 0, '1, "COEF_HI 0");
      expect_read(REG_MAP_SWAP, 0, '1, "MAP_SWAP");

      // Write addresses outside the shadow map whose low bits name entry 50
      reg_write(16'h0032, 32'h3F);
      reg_write(16'h2032, 32'h3F);
      reg_write(16'h0172, 32'h3F);
      expect_read(REG_MAP_SHADOW + 50, 50, '1, "MAP_SHADOW 50 after writes elsewhere");
      expect_read(REG_MAP_ACTIVE + 50, 50, '1, "MAP_ACTIVE 50 after writes elsewhere");

      // a CRC error, malformed packets and an empty one
      void'(send_packet(PKT_WRITE, REG_MAP_SHADOW + 21, 32'h11, 1));
      void'(send_packet(8'h03, REG_MAP_SHADOW + 22, 32'h12, 0));
      void'(send_packet(8'hFF, REG_MAP_SHADOW + 22, 32'h12, 0));
      void'(send_packet(PKT_NONE, REG_MAP_SHADOW + 23, 32'h13, 1));
      expect_read(REG_MAP_SHADOW + 21, 21, '1, "MAP_SHADOW 21 after a bad CRC");
      expect_read(REG_MAP_SHADOW + 22, 22, '1, "MAP_SHADOW 22 after unknown types");
      expect_read(REG_CRC_ERRORS, 1, '1, "CRC_ERRORS");
      expect_read(REG_BAD_PACKETS, 2, '1, "BAD_PACKETS");
      reg_write(REG_CRC_ERRORS, 32'h55);
      reg_write(REG_BAD_PACKETS, 32'h0);
      expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after a write");
      expect_read(REG_BAD_PACKETS, 0, '1, "BAD_PACKETS after a write");
      reg_write(REG_STICKY, 32'h0);
      expect_sticky(0);

      // link status and timestamps
      check_link_status(0);
      check_rx_time();
      @(negedge vif.lnk_clk);
      #1;
      vif.ulk_hf_strobe = 1;
      strobe_edge = lnk_edges + 1;
      @(negedge vif.lnk_clk);
      #1;
      vif.ulk_hf_strobe = 0;
      lnk_cycles(4);
      reg_read(REG_HF_TX_TIME, data);
      if (data != 32'(strobe_edge - time_origin))
        fail($sformatf("HF_TX_TIME %0d, expected %0d", data, strobe_edge - time_origin));

      // hold the strobe for five cycles, which is timestamped at its rising edge only
      @(negedge vif.lnk_clk);
      #1;
      vif.ulk_hf_strobe = 1;
      strobe_edge = lnk_edges + 1;
      repeat (5)
        @(negedge vif.lnk_clk);
      #1;
      vif.ulk_hf_strobe = 0;
      lnk_cycles(4);
      reg_read(REG_HF_TX_TIME, data);
      if (data != 32'(strobe_edge - time_origin))
        fail($sformatf("HF_TX_TIME %0d after a long strobe, expected its rising edge at %0d", data,
                       strobe_edge - time_origin));
      reg_read(REG_TIME, data);
      if (longint'(data) < packets[last_read].lnk_edge - time_origin ||
          longint'(data) > packets[last_read].lnk_edge - time_origin + 8)
        fail($sformatf("TIME reads %0d, its control word ended at TIME %0d", data,
                       packets[last_read].lnk_edge - time_origin));
      check_local_status();

      // six reads while vif.ulk_rd_ready is low
      note("six reads with ulk_rd_ready low");
      first_word = rd_words.size();
      ready_level = 0;
      for (int k = 0; k < 6; k++)
        void'(send_packet(PKT_READ, REG_MAP_SHADOW + 8 + k, 0, 0));
      wait_queue_empty();
      lnk_cycles(40);
      if (!vif.ulk_rd_valid || vif.ulk_rd_data != 8)
        fail($sformatf("with ulk_rd_ready low the port offers valid %b data %h, expected the first read", vif.ulk_rd_valid,
                       vif.ulk_rd_data));
      ready_level = 1;
      lnk_cycles(40);
      if (rd_words.size() - first_word != 4)
        fail($sformatf("%0d words returned after six reads into a full FIFO, expected 4", rd_words.size() - first_word));
      for (int k = first_word; k < rd_words.size(); k++)
        if (rd_words[k] != 32'(8 + k - first_word))
          fail($sformatf("word %0d after the held reads is %h, expected %h", k - first_word, rd_words[k], 8 + k - first_word));
      expect_read(REG_READ_DROPS, 2, '1, "READ_DROPS");
      reg_write(REG_READ_DROPS, 32'h1);
      expect_read(REG_READ_DROPS, 0, '1, "READ_DROPS after a write");

      // reads with vif.ulk_rd_ready toggling
      ready_random = 1;
      for (int k = 0; k < 8; k++)
        expect_read(16'(REG_MAP_ACTIVE + 40 + k), 32'(40 + k), '1, "MAP_ACTIVE with ready toggling");
      ready_random = 0;
      run_local(1000);
      expect_sticky(0);
      final_counters();
    endtask

    // Write the shadow entries that differ from a map, then swap
    task swap_map(slot_map_t map, string name);
      for (int k = 0; k < SLOTS; k++)
        if (map[k] != regs.map_shadow[k])
          reg_write(16'(REG_MAP_SHADOW + k), 32'(map[k]));
      reg_write(REG_MAP_SWAP, 1);
      note($sformatf("swapping to %s", name));
      wait_queue_empty();
    endtask

    // Check a map against the wait register model in this run's K28.5 lane
    function void check_map_plan(slot_map_t map, string name, bit lane0_pairs, bit lane_pairs, bit lane_drops);
      int waits;
      int drops;
      bit [SLOTS-1:0] written;
      written = cpri_dfr_model::slots_written(map, k28_lane, waits, drops);
      note($sformatf("%s: %0d samples wait and %0d are dropped with K28.5 in lane %0d", name, waits, drops, k28_lane));
      if (cpri_dfr_model::same_cycle_pair(map, 0) != lane0_pairs)
        fail($sformatf("%s %s two slots of one carrier in one cycle in lane 0", name, lane0_pairs ? "lacks" : "has"));
      if (cpri_dfr_model::same_cycle_pair(map, k28_lane) != lane_pairs)
        fail($sformatf("%s %s two slots of one carrier in one cycle in lane %0d", name, lane_pairs ? "lacks" : "has",
                       k28_lane));
      if ((drops > 0) != lane_drops)
        fail($sformatf("%s drops %0d samples in lane %0d", name, drops, k28_lane));
    endfunction

    task run_map_swap();
      int pair_carriers[SLOTS];
      int order[SAMPLES_PER_FRAME];
      int seen[CARRIERS];
      slot_map_t map;
      bring_up(7, 0);
      run_local(1000);

      // new coefficients in traffic
      note("loading new coefficients in traffic");
      load_coefficients(random_below(PHASES));
      wait_queue_empty();
      run_local(500);

      // Slots 0 and 1, 7 and 8, 18 and 19 and five more pairs complete in one cycle in lane 7 but not in lane 0
      pair_carriers = '{3, 3, 2, 5, 7, 7, 5, 6, 6, 7, 1, 0, 6, 1, 5, 3, 0, 6, 7, 7, 4, 3, 5, 2, 3, 0, 0, 7, 4, 3, 4, 0,
                        6, 6, 3, 1, 7, 2, 7, 6, 6, 1, 0, 4, 5, 0, 3, 2, 2, 1, 5, 5, 4, 2, 1, 0, 4, 1, 1, 4, 2, 5, 4, 2};
      for (int i = 0; i < SAMPLES_PER_FRAME; i++)
        order[i] = (5 * i + 2) % SAMPLES_PER_FRAME;
      seen = '{default: 0};
      for (int k = 0; k < SLOTS; k++) begin
        map[k] = {3'(order[seen[pair_carriers[k]]]), 3'(pair_carriers[k])};
        seen[pair_carriers[k]]++;
      end
      check_map_plan(map, "the map with slot pairs", 0, 1, 0);
      swap_map(map, "a map with slot pairs");

      // Read the pending bit two basic frames later, because within the next frame either value is allowed
      lnk_cycles(2 * BF_CYCLES);
      expect_read(REG_MAP_SWAP, 0, '1, "MAP_SWAP after the swap");
      for (int k = 0; k < SLOTS; k += 9)
        expect_read(16'(REG_MAP_ACTIVE + k), 32'(map[k]), '1, "MAP_ACTIVE after the swap");
      run_local(2500);
      expect_sticky(0);

      // Three slots of carrier 6 in the cycle of slots 5 to 8 drop slot 8, whose address is then filled with 0.
      // Slots 35 and 36 follow the waiting slot 33, so slot 36 is dropped too, but slot 62 writes its address.
      {map[6], map[12]} = {map[12], map[6]};
      {map[35], map[17]} = {map[17], map[35]};
      {map[36], map[39]} = {map[39], map[36]};
      map[62] = map[36];
      check_map_plan(map, "the map with dropped slots", 1, 1, 1);
      swap_map(map, "a map with dropped slots");
      run_local(2500);
      expect_sticky(7'h02);

      // Carrier 5 left out, its slots naming carrier 1 again, and index 2 of carrier 3 left out
      for (int k = 0; k < SLOTS; k++)
        map[k] = (k % 8 == 5) ? 6'(8 * (k / 8) + 1) : 6'(k);
      map[19] = 6'(8 * 4 + 3);
      check_map_plan(map, "the map without carrier 5", 0, 0, 0);
      swap_map(map, "a map without carrier 5");
      lnk_cycles(2 * BF_CYCLES);
      reg_write(REG_STICKY, 32'h7F);
      zero_carrier = 5;
      run_local(2500);
      expect_read(REG_CARRIER_ENABLE, 32'hFF, '1, "CARRIER_ENABLE with carrier 5 left out");
      note($sformatf("carrier 5 gave 0 in %0d slots after its removal", zero_slots));
      if (zero_slots < 200)
        fail($sformatf("carrier 5 gave 0 in only %0d slots after it left the map", zero_slots));
      zero_carrier = -1;
      expect_sticky(0);

      // back to the default map
      for (int k = 0; k < SLOTS; k++)
        map[k] = 6'(k);
      swap_map(map, "the default map");
      run_local(1500);
      expect_sticky(0);
      final_counters();
    endtask

    task wait_local_edge(longint target);
      while (loc_edges < target)
        @(negedge vif.loc_clk);
    endtask

    task run_strobe();
      bring_up(0, 0);
      run_local(1000);

      // missing strobe
      note("leaving out one frame strobe");
      strobe_skip = 1;
      wait_local_edge(strobe_next + frame_cycles_cfg + 300);
      expect_sticky(7'h10);
      reg_write(REG_STICKY, 32'h7F);
      if (missing_seen != 1)
        fail($sformatf("%0d flywheel frame points in the model, expected 1", missing_seen));

      // early strobe
      wait_local_edge(strobe_next - frame_cycles_cfg / 2);
      @(negedge vif.loc_clk);
      strobe_extra = strobe_next - 10;
      strobe_next = strobe_extra + frame_cycles_cfg;
      note($sformatf("strobe 10 cycles early at local edge %0d", strobe_extra));
      wait_local_edge(strobe_extra + 1000);
      expect_sticky(7'h08);
      reg_write(REG_STICKY, 32'h7F);

      // late strobe
      wait_local_edge(strobe_next - frame_cycles_cfg / 2);
      @(negedge vif.loc_clk);
      strobe_extra = strobe_next + 8;
      strobe_next = strobe_extra + frame_cycles_cfg;
      note($sformatf("strobe 8 cycles late at local edge %0d", strobe_extra));
      wait_local_edge(strobe_extra + 1000);
      expect_sticky(7'h18);
      reg_write(REG_STICKY, 32'h7F);
      if (slips_seen != 2 || missing_seen != 2)
        fail($sformatf("model saw %0d slips and %0d flywheel points, expected 2 and 2", slips_seen, missing_seen));

      // on time again
      run_local(2 * frame_cycles_cfg);
      expect_sticky(0);
      fill_limits();
      final_counters();
    endtask

    // Read LOCAL_STATUS twice a frame and check that the fill holds its level from the alignment
    task hold_fill(int frames, string name, output int level);
      int low;
      int high;
      longint first_sof;
      first_sof = sof_count;
      low = 1023;
      high = 0;
      for (int i = 0; i < 2 * frames; i++) begin
        loc_cycles(frame_cycles_cfg / 2 - 200);
        check_local_status();
        if (last_fill < low)
          low = last_fill;
        if (last_fill > high)
          high = last_fill;
      end
      level = (low + high) / 2;
      note($sformatf("%s: reference fill %0d to %0d over %0d frames, %0d at alignment by the samples sent", name,
                     low, high, frames, fill_start));
      if (high - low > 4)
        fail($sformatf("%s: reference fill moved from %0d to %0d, more than 2 either side of its target", name,
                       low, high));
      if (level - fill_start > 8 || fill_start - level > 8)
        fail($sformatf("%s: reference fill %0d, but the samples sent put it at %0d at alignment", name, level,
                       fill_start));
      if (sof_count - first_sof < frames - 1)
        fail($sformatf("%s: %0d smp_sof in %0d frames", name, sof_count - first_sof, frames));
    endtask

    // Change READ_OFFSET between a frame point and the next strobe, which then moves the frame point
    task change_read_offset(int value);
      longint strobe;
      int id;
      strobe = strobe_next;
      wait_local_edge(strobe - frame_cycles_cfg + read_offset_cfg + latency + 8);
      id = send_packet(PKT_WRITE, REG_READ_OFFSET, 32'(value), 0);
      wait_sent(id);
      if (settle_edge(packets[id].loc_edge) > strobe - 8)
        fail($sformatf("READ_OFFSET write at local edge %0d may land after the strobe at %0d",
                       packets[id].loc_edge, strobe));
      wait_local_edge(settle_edge(packets[id].loc_edge));
      note($sformatf("READ_OFFSET %0d from the strobe at local edge %0d", value, strobe));
      read_offset_cfg = value;
    endtask

    task run_offset();
      int level[3];

      // Align with an even READ_OFFSET above 4096, in frames longer than the offset, near the buffer's start
      offset_choice = 16'h1136;
      frame_choice = 6144;
      start_position = 40;
      bring_up(2, 0);
      run_local(2000);
      expect_sticky(0);

      // Let the flywheel run alone for longer than the 16-bit offset range, which 6144 does not divide, and
      // watch the fill meanwhile
      note("leaving out eleven frame strobes");
      strobe_skip = 11;
      hold_fill(11, "offset_4406", level[0]);
      wait_local_edge(strobe_next + read_offset_cfg + 300);
      expect_sticky(7'h10);
      if (missing_seen != 11)
        fail($sformatf("%0d flywheel frame points in the model, expected 11", missing_seen));
      reg_write(REG_STICKY, 32'h7F);
      run_local(1000);
      expect_sticky(0);

      // Move the frame point twice with READ_OFFSET, and each slip aligns with its own fill as the target
      change_read_offset(5046);
      wait_local_edge(strobe_next + read_offset_cfg + 300);
      expect_sticky(7'h18);
      reg_write(REG_STICKY, 32'h7F);
      hold_fill(2, "offset_5046", level[1]);
      change_read_offset(6046);
      wait_local_edge(strobe_next + read_offset_cfg + 300);
      expect_sticky(7'h18);
      reg_write(REG_STICKY, 32'h7F);
      hold_fill(2, "offset_6046", level[2]);
      if (level[1] - level[0] < 100 || level[2] - level[1] < 100)
        fail($sformatf("fill levels %0d, %0d and %0d are too close to tell the loop's target", level[0], level[1],
                       level[2]));
      expect_sticky(0);
      final_counters();
    endtask

    // Start and finish

    function void finish_run();
      int expected_latency;
      if (finished)
        return;
      finished = 1;
      note($sformatf("%0d slots checked (%0d ambiguous), steps 0/1/2: %0d/%0d/%0d, %0d phases used, %0d alignments",
                     slots_checked, ambiguous_slots, steps[0], steps[1], steps[2], $countones(phases_used), alignments));
      if (latency_max < 0)
        fail("no carrier was seen after an alignment, so the read latency is not measured");
      else begin
        $display("FIGURE read_latency_cycles %0d", latency_max);
        if (latency_min != latency_max)
          fail($sformatf("read latency differs between carriers: %0d to %0d", latency_min, latency_max));
        expected_latency = (revision == 1) ? 8 : 10;
        if (latency_max != expected_latency)
          fail($sformatf("read latency %0d, the specification gives %0d for revision %0d", latency_max,
                         expected_latency, revision));
      end
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL %0d errors in run %s", errors, test_name);
        $fatal(1, "bench failed");
      end
    endfunction

    // Count rising edges; the counts are read at falling edges only
    task link_edge_count();
      forever begin
        @(posedge vif.lnk_clk);
        lnk_edges = lnk_edges + 1;
      end
    endtask

    task local_edge_count();
      forever begin
        @(posedge vif.loc_clk);
        loc_edges = loc_edges + 1;
      end
    endtask

    task link_side();
      forever begin
        @(negedge vif.lnk_clk);
        link_drive();
        link_monitor();
        settle_frames();
      end
    endtask

    task local_side();
      forever begin
        @(negedge vif.loc_clk);
        local_check();
        local_drive();
      end
    endtask

    task run();
      byte unsigned check_string[$];
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      rng = rng ^ {seed, ~seed};
      repeat (8)
        void'(random32());

      // check the CRC against its published check value
      check_string = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (cpri_dfr_model::crc16(check_string) != 16'h29B1)
        fail($sformatf("CRC-16 of 123456789 is %h, expected 29B1", cpri_dfr_model::crc16(check_string)));

      // start the model
      for (int c = 0; c < CARRIERS; c++)
        for (int i = 0; i < HISTORY; i++)
          hist_tag[c][i] = -1;
      regs = new(0, 0);
      enable_versions.push_back('{64'hFF, -1, 0});

      // choose the link clock
      lnk_period_ns = period_ns * 1.000003;
      if (test_name == "link_fast")
        lnk_period_ns = period_ns / 1.001;
      if (test_name == "link_slow")
        lnk_period_ns = period_ns * 1.001;
      if (test_name == "offset")
        lnk_period_ns = period_ns * 1.0004;
      note($sformatf("run %s, seed %0d, local period %0.4f ns, link period %0.5f ns", test_name, seed, period_ns,
                     lnk_period_ns));
      fork
        link_edge_count();
        local_edge_count();
        link_side();
        local_side();
      join_none

      // watchdog
      fork
        begin
          #(watchdog_ns);
          fail("watchdog: the run did not finish in time");
          finish_run();
        end
      join_none

      case (test_name)
        "workload": run_workload();
        "link_fast": run_link_rate(1);
        "link_slow": run_link_rate(0);
        "loss_of_frame": run_loss_of_frame();
        "link_reset": run_link_reset();
        "local_reset": run_local_reset();
        "ref_disable": run_ref_disable();
        "registers": run_registers();
        "map_swap": run_map_swap();
        "strobe": run_strobe();
        "offset": run_offset();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
