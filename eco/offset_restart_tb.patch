--- a/tb/cpri_dfr_tb_pkg.sv
+++ b/tb/cpri_dfr_tb_pkg.sv
@@ -862,13 +862,31 @@
       end
     endfunction
 
+    // READ_OFFSET at each strobe, where a run notes it
+    bit restart_rule = 0;
+    int strobe_offsets[longint];
+
+    function longint strobe_point(int i);
+      if (strobe_offsets.exists(strobes[i]))
+        return strobes[i] + strobe_offsets[strobes[i]];
+      return strobes[i] + read_offset_cfg;
+    endfunction
+
+    // A strobe sampled before the frame point of the strobe ahead of it restarts the count, and that frame
+    // point is dropped. Only the offset restart run sets restart_rule, because no other run samples a
+    // strobe during a count.
+    function bit count_restarted(int i);
+      return restart_rule && i + 1 < strobes.size() && strobes[i + 1] < strobe_point(i);
+    endfunction
+
     // Read-side state for the reads at edge t
     function void model_step(longint t, output bit valid, output bit sof, output int pos,
                                        output int read_epoch);
       bit point;
       point = 0;
-      while (strobe_index < strobes.size() && strobes[strobe_index] + read_offset_cfg <= t) begin
-        if (strobes[strobe_index] + read_offset_cfg == t)
+      while (strobe_index < strobes.size() &&
+             (count_restarted(strobe_index) || strobe_point(strobe_index) <= t)) begin
+        if (!count_restarted(strobe_index) && strobe_point(strobe_index) == t)
           point = 1;
         strobe_index++;
       end
@@ -2684,6 +2702,159 @@
         fail($sformatf("%s: %0d smp_sof in %0d frames", name, sof_count - first_sof, frames));
     endtask
 
+    // Frame strobe during a READ_OFFSET count
+
+    localparam int RESTART_DELAY = 310;
+
+    // count restarted by a second strobe, in local edges
+    bit restart_watch = 0;
+    longint restart_first = 0;
+    longint restart_second = 0;
+    longint restart_dropped = 0;
+    longint restart_point = 0;
+    longint restart_until = 0;
+    int restart_marks = 0;
+
+    // Hold smp_sof and smp_valid to the one frame point of a restarted count, by the edge of each read
+    task watch_restart();
+      bit was_valid;
+      longint read_edge;
+      was_valid = 0;
+      forever begin
+        @(negedge vif.loc_clk);
+        read_edge = loc_edges - latency;
+        if (restart_watch && read_edge > restart_first && read_edge <= restart_until) begin
+          if (vif.smp_valid === 1'b1 && vif.smp_sof === 1'b1) begin
+            if (read_edge - 4 == restart_point) begin
+              restart_marks++;
+              note($sformatf("smp_sof marks the frame point at local edge %0d, from the strobe at %0d",
+                             read_edge - 4, restart_second));
+            end
+            else if (read_edge - 4 == restart_dropped)
+              fail($sformatf("smp_sof marks the dropped frame point at local edge %0d of the strobe at %0d, whose count the strobe at %0d restarted",
+                             read_edge - 4, restart_first, restart_second));
+            else
+              fail($sformatf("smp_sof marks a frame point at local edge %0d, expected only %0d", read_edge - 4,
+                             restart_point));
+          end
+          if (was_valid && vif.smp_valid !== 1'b1 && read_edge > restart_point + 4)
+            fail($sformatf("smp_valid fell for the read at local edge %0d, and no frame point is due after %0d",
+                           read_edge, restart_point));
+        end
+        was_valid = (vif.smp_valid === 1'b1);
+      end
+    endtask
+
+    // Let the next strobe count the present READ_OFFSET, write READ_OFFSET to a new value during the
+    // count, and sample a one-cycle strobe RESTART_DELAY edges after the first
+    task restart_count(int new_offset);
+      longint first;
+      longint second;
+      longint dropped;
+      longint point;
+      int slips;
+      int id;
+
+      first = strobe_next;
+      second = first + RESTART_DELAY;
+      dropped = first + read_offset_cfg;
+      point = second + new_offset;
+      if (loc_edges > first - 8 || point >= dropped - 600) begin
+        fail($sformatf("no room for a restart: strobe at local edge %0d, now %0d, frame points %0d and %0d",
+                       first, loc_edges, point, dropped));
+        return;
+      end
+      strobe_offsets[first] = read_offset_cfg;
+      strobe_offsets[second] = new_offset;
+      restart_first = first;
+      restart_second = second;
+      restart_dropped = dropped;
+      restart_point = point;
+      restart_until = dropped + 64;
+      restart_marks = 0;
+      restart_watch = 1;
+      slips = slips_seen;
+      note($sformatf("strobe at local edge %0d counts READ_OFFSET %0d towards %0d, restarted at %0d with READ_OFFSET %0d",
+                     first, read_offset_cfg, dropped, second, new_offset));
+
+      // write READ_OFFSET after the first strobe
+      wait_local_edge(first);
+      strobe_extra = second;
+      strobe_next = second + frame_cycles_cfg;
+      id = send_packet(PKT_WRITE, REG_READ_OFFSET, 32'(new_offset), 0);
+      wait_sent(id);
+      if (packets[id].loc_edge <= first || settle_edge(packets[id].loc_edge) > second - 8)
+        fail($sformatf("READ_OFFSET write at local edge %0d does not land between the strobes at %0d and %0d",
+                       packets[id].loc_edge, first, second));
+      wait_local_edge(settle_edge(packets[id].loc_edge));
+      read_offset_cfg = new_offset;
+      note($sformatf("READ_OFFSET %0d written at local edge %0d, inside the count", new_offset, packets[id].loc_edge));
+
+      // Clear STROBE_SLIP after the second strobe's slip and read it back before the dropped frame point
+      wait_local_edge(point + latency + 100);
+      expect_sticky(7'h08);
+      reg_write(REG_STICKY, 32'h7F);
+      expect_sticky(0);
+      if (packets[last_read].loc_edge >= dropped)
+        fail($sformatf("STICKY read back at local edge %0d, after the dropped frame point at %0d",
+                       packets[last_read].loc_edge, dropped));
+
+      // nothing at the dropped frame point
+      wait_local_edge(restart_until + latency + 100);
+      restart_watch = 0;
+      if (restart_marks != 1)
+        fail($sformatf("%0d smp_sof marked the frame point at local edge %0d, expected 1", restart_marks, point));
+      if (slips_seen - slips != 1)
+        fail($sformatf("model saw %0d slips from the strobes at %0d and %0d, expected 1", slips_seen - slips, first,
+                       second));
+      expect_sticky(0);
+    endtask
+
+    // Write READ_OFFSET and move the next strobe by the change, so that its frame point stays on time
+    task shift_strobe(int offset);
+      longint moved;
+      int id;
+      moved = strobe_next + read_offset_cfg - offset;
+      strobe_next = moved;
+      id = send_packet(PKT_WRITE, REG_READ_OFFSET, 32'(offset), 0);
+      wait_sent(id);
+      if (settle_edge(packets[id].loc_edge) > moved - 8)
+        fail($sformatf("READ_OFFSET write at local edge %0d may land after the strobe at %0d",
+                       packets[id].loc_edge, moved));
+      wait_local_edge(settle_edge(packets[id].loc_edge));
+      read_offset_cfg = offset;
+      note($sformatf("READ_OFFSET %0d from the strobe at local edge %0d", offset, moved));
+    endtask
+
+    task run_offset_restart();
+
+      // Start the grid 27 basic frames into a group of 64, so that the writes after each first strobe
+      // and the STICKY reads before each dropped frame point find vendor control words without a wait
+      restart_rule = 1;
+      offset_choice = 1488;
+      frame_choice = 8192;
+      start_position = 80;
+      bring_up(0, 0);
+      fork
+        watch_restart();
+      join_none
+      run_local(1000);
+      expect_sticky(0);
+
+      // READ_OFFSET 0 at the second strobe
+      restart_count(0);
+
+      // READ_OFFSET 200 at the second strobe, after a count of 2416 from a moved strobe. The move puts that
+      // strobe half a basic frame before a control word, so that the write follows it by about 16 edges.
+      shift_strobe(2416);
+      restart_count(200);
+
+      // on time from the second strobe's grid
+      wait_local_edge(strobe_next + read_offset_cfg + latency + 100);
+      expect_sticky(0);
+      final_counters();
+    endtask
+
     // Change READ_OFFSET between a frame point and the next strobe, which then moves the frame point
     task change_read_offset(int value);
       longint strobe;
@@ -2978,6 +3149,7 @@
         "workload": run_workload();
         "link_fast": run_link_rate(1);
         "link_slow": run_link_rate(0);
+        "offset_restart": run_offset_restart();
         "loss_of_frame": run_loss_of_frame();
         "link_reset": run_link_reset();
         "local_reset": run_local_reset();
