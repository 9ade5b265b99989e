--- a/model/cpri_dfr_model_pkg.sv
+++ b/model/cpri_dfr_model_pkg.sv
@@ -255,8 +255,11 @@
       this.taps = taps;
       this.revision = revision;
       reset_link();
+      reset_local();
     endfunction
 
+    // Keep the local registers through a link reset alone. The control unit loads its master copies back
+    // from the local side before the aligner can lock, so no read sees their reset values.
     function void reset_link();
       crc_errors = 0;
       bad_packets = 0;
@@ -265,6 +268,12 @@
         map_shadow[k] = cpri_dfr_model::default_map_entry(k);
         map_active[k] = cpri_dfr_model::default_map_entry(k);
       end
+      coef_low = 0;
+      coef_written = 0;
+    endfunction
+
+    // Power-up or both resets together
+    function void reset_local();
       carrier_enable = 8'hFF;
       ref_carrier = 0;
       read_offset = 0;
@@ -273,8 +282,6 @@
       loop_ki = LOOP_GAIN_RESET[11:8];
       for (int c = 0; c < CARRIERS; c++)
         gain[c] = GAIN_RESET;
-      coef_low = 0;
-      coef_written = 0;
     endfunction
 
     // Apply a map swap at a basic frame boundary
--- a/tb/cpri_dfr_tb_pkg.sv
+++ b/tb/cpri_dfr_tb_pkg.sv
@@ -42,6 +42,7 @@
     real period_ns = 8.138;
     real lnk_period_ns = 8.138;
     real watchdog_ns = 2.0e6;
+    int transfer_cycles = 24;
     bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
 
     // results
@@ -90,6 +91,7 @@
       bit [15:0] address;
       bit [31:0] data;
       bit corrupt;
+      bit unlocked;
       bit expect_known;
       bit [31:0] expect_value;
       longint frame;
@@ -171,6 +173,7 @@
       packet.address = address;
       packet.data = data;
       packet.corrupt = corrupt;
+      packet.unlocked = 0;
       packet.expect_known = 0;
       packet.expect_value = 0;
       packet.frame = -1;
@@ -194,6 +197,12 @@
       end
       id = packet_queue.pop_front();
       cpri_dfr_model::encode_packet(word, packets[id].kind, packets[id].address, packets[id].data, packets[id].corrupt, tail);
+
+      // leave out packets that reach an unlocked aligner
+      if (packets[id].unlocked) begin
+        packets[id].frame = frame;
+        return;
+      end
       if (packets[id].kind == PKT_READ && !packets[id].corrupt) begin
         packets[id].expect_known = regs.static_read(packets[id].address);
         packets[id].expect_value = regs.read(packets[id].address);
@@ -532,6 +541,18 @@
     int slips_seen = 0;
     int missing_seen = 0;
 
+    // smp_sof against the latest strobe
+    bit sof_watch = 0;
+    longint sof_reference = -1;
+    int sof_slot = 0;
+    int sofs_watched = 0;
+    longint sof_delay = -1;
+
+    // slots on a new coefficient word
+    int phase_watch = -1;
+    longint phase_watch_from = NEVER;
+    longint phase_watch_slots = 0;
+
     // throughput window
     bit count_on = 0;
     longint count_cycles = 0;
@@ -844,6 +865,8 @@
           got_q[zero_carrier] == 0)
         zero_slots++;
       phases_used[tracks[0].p] = 1;
+      if (slot_read_edge >= phase_watch_from && tracks.size() == 1 && tracks[0].p == phase_watch)
+        phase_watch_slots++;
 
       // read latency of every carrier after an alignment
       if (first) begin
@@ -1023,6 +1046,26 @@
       note($sformatf("read side stopped (%s)", why));
     endfunction
 
+    // Hold every smp_sof to the delay from its strobe, less READ_OFFSET, and the slot position of the first
+    function void watch_sof(longint e);
+      longint strobe;
+      strobe = -1;
+      foreach (strobes[i])
+        if (strobes[i] < e)
+          strobe = strobes[i];
+      sofs_watched++;
+      sof_delay = e - strobe;
+      if (sof_reference < 0) begin
+        sof_reference = e - strobe - read_offset_cfg;
+        sof_slot = vif.smp_slot;
+        note($sformatf("smp_sof %0d edges after its strobe, READ_OFFSET + %0d, in slot position %0d", e - strobe,
+                       sof_reference, sof_slot));
+      end
+      else if (e - strobe - read_offset_cfg != sof_reference || vif.smp_slot != sof_slot)
+        fail($sformatf("smp_sof after local edge %0d is %0d edges after the strobe at %0d in slot %0d, expected %0d in slot %0d",
+                       e, e - strobe, strobe, vif.smp_slot, read_offset_cfg + sof_reference, sof_slot));
+    endfunction
+
     function void local_check();
       longint e;
       longint t;
@@ -1041,6 +1084,8 @@
       if (!vif.smp_valid && (vif.smp_sof || vif.smp_slot != 0 || vif.smp_i0 != 0 || vif.smp_q0 != 0 || vif.smp_i1 != 0 || vif.smp_q1 != 0))
         fail($sformatf("sample outputs not zero while smp_valid is 0 (sof %b slot %0d %h %h %h %h)",
                        vif.smp_sof, vif.smp_slot, vif.smp_i0, vif.smp_q0, vif.smp_i1, vif.smp_q1));
+      if (sof_watch && vif.smp_valid && vif.smp_sof)
+        watch_sof(e);
       if (count_on) begin
         count_cycles++;
         if (vif.smp_valid)
@@ -1156,7 +1201,7 @@
 
     int last_read = -1;
 
-    task reg_read(input bit [15:0] address, output bit [31:0] data);
+    task reg_read(input bit [15:0] address, output bit [31:0] data, input bit check_model = 1);
       int index;
       int id;
       int waited;
@@ -1178,7 +1223,7 @@
       if (!ready_random && ready_level && rd_word_edges[index] - packets[id].lnk_edge > 8)
         fail($sformatf("read of %h returned %0d link cycles after its control word, limit 8",
                        address, rd_word_edges[index] - packets[id].lnk_edge));
-      if (packets[id].expect_known && data != packets[id].expect_value)
+      if (check_model && packets[id].expect_known && data != packets[id].expect_value)
         fail($sformatf("read of %h gave %h, expected %h", address, data, packets[id].expect_value));
     endtask
 
@@ -1660,10 +1705,12 @@
       longint hyperframe;
       longint stale_words;
       int count;
-      bring_up(1, 0);
+      bring_up(1, 6);
       run_local(1500);
+      relock_in_traffic();
 
-      // Swap in a permuted map that leaves carrier 2 out, then leave a different shadow map behind
+      // For the reset with the strobe stopped, swap in a permuted map that leaves carrier 2 out, then leave a
+      // different shadow map behind
       for (int k = 0; k < SLOTS; k++)
         reg_write(16'(REG_MAP_SHADOW + k), 32'({3'((5 * (k / 8) + 2) % 8), 3'((3 * k + 5) % 8 == 2 ? 3 : (3 * k + 5) % 8)}));
       reg_write(REG_MAP_SWAP, 1);
@@ -1699,9 +1746,6 @@
       forget_samples();
       strobe_on = 0;
       regs.reset_link();
-      enable_versions.push_back('{64'hFF, -1, loc_edges});
-      for (int c = 0; c < CARRIERS; c++)
-        gain_versions[c].push_back('{64'(GAIN_RESET), -1, loc_edges});
       note($sformatf("link reset until the K28.5 at link edge %0d", start_edge));
       count = lock_count;
       while (lnk_edges < start_edge - 1)
@@ -1721,8 +1765,11 @@
         fail("a read word from before the link reset was returned");
       expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after link reset");
       expect_read(REG_MAP_SHADOW + 3, 3, '1, "MAP_SHADOW 3 after link reset");
-      expect_read(REG_READ_OFFSET, 0, '1, "READ_OFFSET after link reset");
-      expect_read(REG_FRAME_CYCLES, FRAME_CYCLES_RESET, '1, "FRAME_CYCLES after link reset");
+
+      // The control unit takes the local registers back from the local side, which the link reset left alone
+      expect_read(REG_READ_OFFSET, 32'(read_offset_cfg), '1, "READ_OFFSET after link reset");
+      expect_read(REG_FRAME_CYCLES, 32'(frame_cycles_cfg), '1, "FRAME_CYCLES after link reset");
+      expect_read(REG_REF_CARRIER, 6, '1, "REF_CARRIER after link reset");
       check_maps("after the link reset");
       expect_stopped(1, "after the link reset");
       expect_sticky(0);
@@ -1745,6 +1792,540 @@
       expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS");
     endtask
 
+    // Local registers of this revision
+    function void local_registers(ref int addresses[$]);
+      addresses = {REG_CARRIER_ENABLE, REG_REF_CARRIER, REG_READ_OFFSET, REG_FRAME_CYCLES, REG_LOOP_GAIN};
+      if (revision >= 2)
+        for (int c = 0; c < CARRIERS; c++)
+          addresses.push_back(REG_GAIN + c);
+    endfunction
+
+    // Read the local registers and report every wrong value in one line
+    task check_local_values(int addresses[$], bit [31:0] values[$], string when);
+      string wrong;
+      bit [31:0] data;
+      wrong = "";
+      foreach (addresses[i]) begin
+        reg_read(16'(addresses[i]), data, 0);
+        if (data != values[i])
+          wrong = {wrong, $sformatf(" %h reads %h, not %h", 16'(addresses[i]), data, values[i])};
+      end
+      if (wrong != "")
+        fail($sformatf("local registers %s:%s", when, wrong));
+      else
+        note($sformatf("local registers %s: all %0d as expected", when, addresses.size()));
+    endtask
+
+    // Link edge that samples byte 0 of a basic frame
+    function longint frame_edge(longint frame);
+      return hf_edge[last_hf] + BF_CYCLES * (frame - HF_FRAMES * last_hf);
+    endfunction
+
+    // Write a new word for the phase in use and check that the samples take it. Before a local register is
+    // written again after a link reset, the control unit can send the word only once it has confirmed its load.
+    task load_phase_in_use();
+      bit [63:0] mask;
+      bit [63:0] old_word;
+      bit [63:0] word;
+      int phase;
+      int count;
+      int id;
+
+      // take the phase of a slot read after the alignment
+      count = slots_checked;
+      for (int i = 0; i < 64 && slots_checked == count; i++)
+        @(negedge vif.loc_clk);
+      if (slots_checked == count || tracks.size() == 0) begin
+        fail("no slot checked to take the phase in use from");
+        return;
+      end
+      phase = tracks[0].p;
+
+      // pick a word that differs in some tap
+      mask = (64'd1 << (12 * taps)) - 1;
+      old_word = coef_versions[phase][coef_versions[phase].size() - 1].value;
+      do
+        word = random_coef_word();
+      while ((word & mask) == (old_word & mask));
+
+      reg_write(16'(REG_COEF + 2 * phase), word[31:0]);
+      id = send_packet(PKT_WRITE, 16'(REG_COEF + 2 * phase + 1), word[63:32], 0);
+      wait_sent(id);
+      phase_watch = phase;
+      phase_watch_from = certain_edge(coef_versions[phase][coef_versions[phase].size() - 1]);
+      phase_watch_slots = 0;
+      note($sformatf("new word of phase %0d written in basic frame %0d, in use from local edge %0d", phase,
+                     packets[id].frame, phase_watch_from));
+
+      // count the slots checked on it
+      wait_local_edge(phase_watch_from + 400);
+      if (phase_watch_slots < 50)
+        fail($sformatf("only %0d slots checked on the new word of phase %0d", phase_watch_slots, phase));
+      else
+        note($sformatf("%0d slots checked on the new word of phase %0d", phase_watch_slots, phase));
+      phase_watch = -1;
+    endtask
+
+    // Link reset alone in traffic with the frame strobe running. The read side must align again on its
+    // old frame point, and the re-lock writes of unchanged values must not slip it.
+    task relock_in_traffic();
+      int addresses[$];
+      bit [31:0] values[$];
+      longint frame;
+      longint first_edge;
+      longint k28_edge;
+      longint point;
+      longint first_slot;
+      int first_sof;
+      int id;
+      int count;
+
+      // hold local values other than their reset values and note the delay from strobe to smp_sof
+      reg_write(REG_CARRIER_ENABLE, 32'hDF);
+      for (int c = 0; c < CARRIERS; c++)
+        reg_write(16'(REG_GAIN + c), 32'(8'h30 + 8'(5 * c)));
+      wait_queue_empty();
+      sof_watch = 1;
+      loc_cycles(frame_cycles_cfg + 200);
+      if (sof_reference < 0)
+        fail("no smp_sof seen before the link reset");
+      local_registers(addresses);
+      foreach (addresses[i])
+        values.push_back(regs.read(16'(addresses[i])));
+      check_local_values(addresses, values, "before the link reset");
+
+      // Reset so that a control word with a write of READ_OFFSET starts in the first cycle after it ends.
+      // The aligner is not locked then, so the write must be ignored.
+      frame = next_frame + 4;
+      while (frame % 64 < FIRST_VENDOR_SUBCHANNEL)
+        frame++;
+      first_edge = frame_edge(frame);
+      while (lnk_edges < first_edge - 43)
+        @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      stop_from = loc_edges;
+      stop_until = loc_edges + latency + 16;
+      stop_armed = 1;
+      forget_samples();
+      regs.reset_link();
+      count = lock_count;
+      note($sformatf("link reset with the strobe running, inputs taken again from link edge %0d", first_edge));
+      while (lnk_edges < first_edge - 20)
+        @(negedge vif.lnk_clk);
+      id = send_packet(PKT_WRITE, REG_READ_OFFSET, 32'(read_offset_cfg + 40), 0);
+      packets[id].unlocked = 1;
+      while (lnk_edges < first_edge - 3)
+        @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 1;
+      time_origin = first_edge;
+      reset_to[reset_to.size() - 1] = loc_edges;
+      wait_sent(id);
+      if (frame_edge(packets[id].frame) != first_edge)
+        fail($sformatf("the write's control word starts at link edge %0d, not %0d", frame_edge(packets[id].frame),
+                       first_edge));
+      note($sformatf("write of READ_OFFSET %0d in the control word from link edge %0d", read_offset_cfg + 40,
+                     frame_edge(packets[id].frame)));
+
+      // The aligner takes K28.5 from the first cycle after the reset on and locks on the second
+      k28_edge = hf_edge[last_hf];
+      while (k28_edge < first_edge)
+        k28_edge += HF_CYCLES;
+      wait_lock(k28_edge + HF_CYCLES, count);
+      align_from = lock_loc_edge - 20;
+      align_until = lock_loc_edge + 24;
+      first_slot = slots_checked;
+      first_sof = sofs_watched;
+
+      // Read, let the read side align at the first frame point after the lock, as it can before slow
+      // software writes, load one coefficient phase, then write the same values again and read
+      check_local_values(addresses, values, "after the re-lock");
+      point = strobe_next;
+      while (point < lock_loc_edge + 24)
+        point += frame_cycles_cfg;
+      while (!running && loc_edges < point + read_offset_cfg + latency + 8)
+        @(negedge vif.loc_clk);
+      if (running)
+        load_phase_in_use();
+      wait_local_edge(point + read_offset_cfg + latency + 8);
+      if (!running)
+        fail("the read side has not aligned at the first frame point after the re-lock");
+      foreach (addresses[i])
+        reg_write(16'(addresses[i]), values[i]);
+      check_local_values(addresses, values, "after they were written again");
+      loc_cycles(frame_cycles_cfg + 300);
+      expect_sticky(0);
+      reg_write(REG_STICKY, 32'h7F);
+      check_local_status();
+
+      move_strobe(transfer_cycles);
+      expect_read(REG_READ_OFFSET, 32'(read_offset_cfg), '1, "READ_OFFSET after the strobe moved");
+      run_local(1000);
+      note($sformatf("%0d slots and %0d smp_sof after the re-lock", slots_checked - first_slot,
+                     sofs_watched - first_sof));
+      if (slots_checked - first_slot < 500 || sofs_watched - first_sof < 3)
+        fail($sformatf("only %0d slots and %0d smp_sof checked after the re-lock", slots_checked - first_slot,
+                       sofs_watched - first_sof));
+      expect_sticky(0);
+      sof_watch = 0;
+    endtask
+
+    // Move the next strobe and READ_OFFSET by the same number of cycles, so that the frame point stays on
+    // time only if the write's transfer was taken before the moved strobe. The strobe follows the edge
+    // that samples the write's last byte by the bound, three cycles for the write and three for the phase
+    // between the clocks.
+    task move_strobe(int bound);
+      longint frame;
+      longint chosen;
+      longint ahead;
+      longint last_byte;
+      longint moved;
+      int offset;
+      int id;
+      wait_local_edge(strobe_next - frame_cycles_cfg + read_offset_cfg + latency + 40);
+      @(negedge vif.lnk_clk);
+      ahead = loc_edges - lnk_edges;
+
+      // latest control word that keeps READ_OFFSET at 8 or more
+      chosen = -1;
+      for (frame = next_frame + 1; ; frame++) begin
+        last_byte = frame_edge(frame) + (k28_lane + CW_BYTES - 1) / 8;
+        if (last_byte - 1 + ahead + 6 + bound > strobe_next + read_offset_cfg - 8)
+          break;
+        if (frame % 64 >= FIRST_VENDOR_SUBCHANNEL)
+          chosen = frame;
+      end
+      if (chosen < 0) begin
+        fail("no control word before the next strobe for the READ_OFFSET write");
+        return;
+      end
+      last_byte = frame_edge(chosen) + (k28_lane + CW_BYTES - 1) / 8;
+      moved = last_byte - 1 + ahead + 6 + bound;
+      offset = read_offset_cfg - int'(moved - strobe_next);
+      note($sformatf("strobe moved from local edge %0d to %0d, READ_OFFSET %0d, written in basic frame %0d",
+                     strobe_next, moved, offset, chosen));
+      strobe_next = moved;
+      while (lnk_edges < frame_edge(chosen) - 20)
+        @(negedge vif.lnk_clk);
+      id = send_packet(PKT_WRITE, REG_READ_OFFSET, 32'(offset), 0);
+      read_offset_cfg = offset;
+      wait_sent(id);
+      if (moved - packets[id].loc_edge < 5 + bound)
+        fail($sformatf("the write's last byte came at local edge %0d, %0d edges before the strobe",
+                       packets[id].loc_edge, moved - packets[id].loc_edge));
+      wait_local_edge(moved + read_offset_cfg + latency + 300);
+      expect_sticky(0);
+    endtask
+
+    // Local register values other than the reset values, for the runs with both resets
+    function bit [31:0] chosen_local_value(int address);
+      case (address)
+        REG_CARRIER_ENABLE: return 32'hBF;
+        REG_REF_CARRIER: return 32'h5;
+        REG_READ_OFFSET: return 32'(read_offset_cfg);
+        REG_FRAME_CYCLES: return 32'(frame_cycles_cfg);
+        REG_LOOP_GAIN: return 32'h0000_040D;
+        default: return 32'(8'h30 + 8'(5 * (address - REG_GAIN)));
+      endcase
+    endfunction
+
+    // Read the local registers after a reset of both domains, before any write
+    task read_local_values(int addresses[$], ref bit [31:0] values[$]);
+      bit [31:0] data;
+      values.delete();
+      foreach (addresses[i]) begin
+        reg_read(16'(addresses[i]), data, 0);
+        values.push_back(data);
+      end
+    endtask
+
+    // List the registers whose values differ
+    function string local_differences(int addresses[$], bit [31:0] got[$], bit [31:0] wanted[$]);
+      string text;
+      text = "";
+      foreach (addresses[i])
+        if (got[i] != wanted[i])
+          text = {text, $sformatf(" %h reads %h, not %h", 16'(addresses[i]), got[i], wanted[i])};
+      return text;
+    endfunction
+
+    // Expect every smp_sof READ_OFFSET + 4 + L edges after its strobe, in slot position 0
+    function void watch_sof_from_offset();
+      sof_watch = 1;
+      sof_reference = 4 + ((revision == 1) ? 8 : 10);
+      sof_slot = 0;
+    endfunction
+
+    // Check that the read side uses the READ_OFFSET that a read returns
+    task check_sof_delay(longint first_sof, string when);
+      bit [31:0] data;
+      longint expected;
+      reg_read(REG_READ_OFFSET, data, 0);
+      expected = longint'(data) + sof_reference;
+      if (sofs_watched - first_sof < 2)
+        fail($sformatf("only %0d smp_sof seen %s", sofs_watched - first_sof, when));
+      else if (sof_delay != expected)
+        fail($sformatf("smp_sof %0d edges after its strobe %s, but READ_OFFSET reads %0d, which gives %0d",
+                       sof_delay, when, data, expected));
+      else
+        note($sformatf("smp_sof %0d edges after its strobe %s, as READ_OFFSET %0d read back gives (%0d smp_sof)",
+                       sof_delay, when, data, sofs_watched - first_sof));
+    endtask
+
+    // Both resets, then the link reset released alone and the local reset held past the lock. The local
+    // registers written meanwhile must reach the local side when its reset ends.
+    task run_local_late();
+      int addresses[$];
+      bit [31:0] values[$];
+      bit [31:0] resets[$];
+      bit [31:0] data;
+      longint link_release;
+      longint first_sof;
+      int count;
+
+      k28_lane = 2;
+      read_offset_cfg = 64 + random_below(128);
+      frame_cycles_cfg = frame_choice;
+
+      // Run both clocks first, as for power-up, then assert both resets and release the link reset alone
+      repeat (4)
+        @(negedge vif.lnk_clk);
+      repeat (4)
+        @(negedge vif.loc_clk);
+      #1;
+      vif.lnk_rst_n = 0;
+      vif.loc_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      lnk_cycles(10);
+      @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 1;
+      link_release = lnk_edges;
+      time_origin = lnk_edges + 3;
+      lnk_checks = 1;
+      loc_checks = 1;
+      note("link reset released, local reset held");
+
+      // lock with the local side in reset
+      lnk_cycles(8);
+      stream_request = 1;
+      note($sformatf("link stream started, K28.5 in lane %0d", k28_lane));
+      count = lock_count;
+      wait_hyperframe(1);
+      wait_lock(hf_edge[1], count);
+      check_id();
+      latency = (revision == 1) ? 8 : 10;
+      start_strobes();
+      align_from = NEVER;
+      align_until = NEVER;
+
+      // write the local registers while the local side is in reset
+      local_registers(addresses);
+      foreach (addresses[i]) begin
+        resets.push_back(regs.read(16'(addresses[i])));
+        values.push_back(chosen_local_value(addresses[i]));
+      end
+      check_local_values(addresses, resets, "after the lock, local side in reset");
+      reg_read(REG_LOCAL_STATUS, data);
+      if (data != 0)
+        fail($sformatf("LOCAL_STATUS reads %h with the local side in reset, expected 0 because no status comes", data));
+      foreach (addresses[i])
+        reg_write(16'(addresses[i]), values[i]);
+      note($sformatf("%0d local registers written with the local side in reset, READ_OFFSET %0d", addresses.size(),
+                     read_offset_cfg));
+      check_local_values(addresses, values, "with the local side in reset");
+      lnk_cycles(200);
+
+      // release the local reset
+      @(negedge vif.loc_clk);
+      if (vif.loc_rst_n !== 1'b0 || lnk_edges - link_release <= HF_CYCLES || lnk_edges <= lock_edge)
+        fail("the local reset did not last past the lock");
+      #1;
+      vif.loc_rst_n = 1;
+      reset_to[reset_to.size() - 1] = loc_edges + 1;
+      note($sformatf("local reset released %0d link cycles (%0.1f us) after the link reset, %0d after the lock",
+                     lnk_edges - link_release, (lnk_edges - link_release) * lnk_period_ns / 1000.0,
+                     lnk_edges - lock_edge));
+
+      // The master copies and the valid mark must have reached the local side
+      lnk_cycles(300);
+      reg_read(REG_LOCAL_STATUS, data);
+      note($sformatf("LOCAL_STATUS %h after the local reset", data));
+      if (!data[17] || data[16] || data[18])
+        fail($sformatf("LOCAL_STATUS %h after the local reset, expected configuration valid, not running, no phase",
+                       data));
+      check_local_values(addresses, values, "after the local reset");
+
+      // reload every phase and align on the written values
+      watch_sof_from_offset();
+      first_sof = sofs_watched;
+      load_coefficients(0);
+      align_after_load();
+      run_local(3000);
+      check_local_status();
+      check_local_values(addresses, values, "after the alignment");
+      check_sof_delay(first_sof, "after the alignment");
+      reg_read(REG_STICKY, data);
+      if (data[STICKY_STROBE_SLIP])
+        fail($sformatf("STICKY %h: STROBE_SLIP is set", data));
+      if (data != 0)
+        fail($sformatf("STICKY reads %h, expected 0 after both resets", data));
+      else
+        note("STICKY reads 0, no STROBE_SLIP");
+      final_counters();
+    endtask
+
+    // Link reset alone in traffic, then a local reset that begins some link cycles after the link reset
+    // ends, once for each delay
+    task run_relock_local();
+      int addresses[$];
+      bit [31:0] values[$];
+      int delays[$];
+      int delay;
+      int outcomes[2];
+
+      delays = {0, 5, 10, 20, 24, 25, 26, 27, 28, 29, 40, 80};
+      if ($value$plusargs("relock_delay=%d", delay))
+        delays = {delay};
+      bring_up(3, 5);
+      run_local(1500);
+
+      // hold every local register at a value other than its reset value
+      local_registers(addresses);
+      foreach (addresses[i]) begin
+        values.push_back(chosen_local_value(addresses[i]));
+        if (values[i] != regs.read(16'(addresses[i])))
+          reg_write(16'(addresses[i]), values[i]);
+      end
+      wait_queue_empty();
+      run_local(1000);
+      check_local_values(addresses, values, "before the resets");
+      expect_sticky(0);
+      watch_sof_from_offset();
+
+      outcomes = '{0, 0};
+      foreach (delays[j])
+        relock_with_local_reset(delays[j], addresses, values, outcomes);
+      note($sformatf("%0d delays: %0d kept the values from before the resets, %0d gave the reset values",
+                     delays.size(), outcomes[1], outcomes[0]));
+      sof_watch = 0;
+      final_counters();
+    endtask
+
+    task relock_with_local_reset(int delay, int addresses[$], bit [31:0] values[$], ref int outcomes[2]);
+      cpri_dfr_regs fresh;
+      bit [31:0] resets[$];
+      bit [31:0] got[$];
+      bit [31:0] data;
+      bit kept;
+      bit cleared;
+      longint release_edge;
+      longint k28_edge;
+      longint first_sof;
+      int count;
+
+      // link reset alone, with the strobe running
+      note($sformatf("delay %0d: link reset in traffic", delay));
+      @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      stop_from = loc_edges;
+      stop_until = loc_edges + latency + 16;
+      stop_armed = 1;
+      forget_samples();
+      regs.reset_link();
+      count = lock_count;
+      lnk_cycles(10);
+      @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 1;
+      release_edge = lnk_edges;
+      reset_to[reset_to.size() - 1] = loc_edges;
+
+      // Count the delay from the rise of the reset port, two edges before the link side leaves reset
+      repeat (delay)
+        @(negedge vif.lnk_clk);
+      #1;
+      vif.loc_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      note($sformatf("delay %0d: local reset asserted %0d link cycles after the link reset port rose", delay,
+                     lnk_edges - release_edge));
+      loc_cycles(16);
+      @(negedge vif.loc_clk);
+      #1;
+      vif.loc_rst_n = 1;
+      reset_to[reset_to.size() - 1] = loc_edges + 1;
+      align_from = NEVER;
+      align_until = NEVER;
+
+      // lock on the second K28.5 taken after the link reset
+      k28_edge = hf_edge[last_hf];
+      while (k28_edge < release_edge + 3)
+        k28_edge += HF_CYCLES;
+      wait_lock(k28_edge + HF_CYCLES, count);
+
+      // Read back before any write. The master copies hold either every value from before the resets or
+      // every reset value, depending on whether the load was confirmed before the local reset began.
+      fresh = new(taps, revision);
+      foreach (addresses[i])
+        resets.push_back(fresh.read(16'(addresses[i])));
+      read_local_values(addresses, got);
+      kept = (local_differences(addresses, got, values) == "");
+      cleared = (local_differences(addresses, got, resets) == "");
+      reg_read(REG_STICKY, data);
+      note($sformatf("delay %0d: local registers read %s after the re-lock, STICKY %h", delay,
+                     kept ? "the values from before the resets" : cleared ? "their reset values" : "a mixture", data));
+      if (!kept && !cleared)
+        fail($sformatf("delay %0d: local registers after the re-lock are neither the old nor the reset values:%s",
+                       delay, local_differences(addresses, got, values)));
+
+      // With the local reset from the rise of the link reset port no status can confirm the load first.
+      // From 70 cycles on the load was confirmed, within 64 cycles of the link reset, before it.
+      if (delay == 0 && !cleared)
+        fail("delay 0: the local registers do not read their reset values");
+      if (delay >= 70 && !kept)
+        fail($sformatf("delay %0d: the local registers lost the values from before the resets", delay));
+      if ((data & ~32'(1 << STICKY_LOCAL_RESET_SEEN)) != 0)
+        fail($sformatf("delay %0d: STICKY reads %h after the re-lock, expected no bit but LOCAL_RESET_SEEN", delay,
+                       data));
+      if (kept && !data[STICKY_LOCAL_RESET_SEEN])
+        fail($sformatf("delay %0d: the old values were sent again after the local reset, but LOCAL_RESET_SEEN is 0",
+                       delay));
+      if (delay == 0 && data[STICKY_LOCAL_RESET_SEEN])
+        fail("delay 0: LOCAL_RESET_SEEN is set, but no status came between the resets");
+      outcomes[kept]++;
+      if (cleared)
+        regs.reset_local();
+      reg_write(REG_STICKY, 32'h7F);
+
+      // Write the registers that read otherwise, then every coefficient phase
+      foreach (addresses[i])
+        if (got[i] != values[i])
+          reg_write(16'(addresses[i]), values[i]);
+      first_sof = sofs_watched;
+      load_coefficients(random_below(PHASES));
+      align_after_load();
+      run_local(2 * frame_cycles_cfg + 400);
+
+      // reads against what the read side uses
+      check_local_values(addresses, values, $sformatf("at delay %0d", delay));
+      check_sof_delay(first_sof, $sformatf("at delay %0d", delay));
+      check_local_status();
+      reg_read(REG_STICKY, data);
+      if (data[STICKY_STROBE_SLIP] || data[STICKY_STROBE_MISSING])
+        fail($sformatf("delay %0d: STICKY %h, a strobe slipped or went missing after the alignment", delay, data));
+      else if (data != 0)
+        fail($sformatf("delay %0d: STICKY reads %h after the alignment, expected 0", delay, data));
+      reg_write(REG_STICKY, 32'h7F);
+    endtask
+
     // Pulse the local reset; a strobe is sampled in the first cycle after it
     task pulse_local_reset(int length, bit hold_for_packet, int packet);
       longint release_edge;
@@ -2303,6 +2884,7 @@
         test_name = "workload";
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("period_ns=%f", period_ns));
+      void'($value$plusargs("transfer_cycles=%d", transfer_cycles));
       rng = rng ^ {seed, ~seed};
       repeat (8)
         void'(random32());
@@ -2327,6 +2909,8 @@
         lnk_period_ns = period_ns / 1.001;
       if (test_name == "link_slow")
         lnk_period_ns = period_ns * 1.001;
+      if (test_name == "relock_local")
+        watchdog_ns = 6.0e6;
       if (test_name == "offset")
         lnk_period_ns = period_ns * 1.0004;
       note($sformatf("run %s, seed %0d, local period %0.4f ns, link period %0.5f ns", test_name, seed, period_ns,
@@ -2359,6 +2943,8 @@
         "map_swap": run_map_swap();
         "strobe": run_strobe();
         "offset": run_offset();
+        "local_late": run_local_late();
+        "relock_local": run_relock_local();
         "gain": run_gain();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
