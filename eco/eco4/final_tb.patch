--- a/model/cpri_dfr_model_pkg.sv
+++ b/model/cpri_dfr_model_pkg.sv
@@ -38,7 +38,7 @@
   localparam int REG_MAP_ACTIVE = 'h0140;
 
   // ID revision field of this release
-  localparam bit [7:0] ID_REVISION = 8'h12;
+  localparam bit [7:0] ID_REVISION = 8'h22;
 
   // local registers
   localparam int REG_CARRIER_ENABLE = 'h0200;
@@ -59,6 +59,7 @@
   localparam int STICKY_STROBE_MISSING = 4;
   localparam int STICKY_FILL_OVERFLOW = 5;
   localparam int STICKY_FILL_UNDERFLOW = 6;
+  localparam int STICKY_COEF_LOST = 7;
 
   // reset values
   localparam bit [31:0] FRAME_CYCLES_RESET = 32'd1228800;
--- a/tb/cpri_dfr_tb_pkg.sv
+++ b/tb/cpri_dfr_tb_pkg.sv
@@ -1234,7 +1234,7 @@
         fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, value, mask));
     endtask
 
-    task expect_sticky(bit [6:0] value);
+    task expect_sticky(bit [7:0] value);
       bit [31:0] data;
       reg_read(REG_STICKY, data);
       if (data != 32'(value))
@@ -1581,7 +1581,7 @@
           fail($sformatf("LOCAL_STATUS %h, expected the read side running with a fill from %0d to %0d", data,
                          low, high));
       end
-      expect_sticky(7'(1 << bit_number));
+      expect_sticky(8'(1 << bit_number));
     endtask
 
     // Hold the fill just inside and just outside each end of its normal range
@@ -1793,6 +1793,11 @@
         fail($sformatf("only %0d slots checked after the link reset", slots_checked - first_new_slot));
       expect_sticky(0);
       expect_read(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS");
+
+      // Go on with the COEF_LOST steps on +coef_lost. The final revision runs them here, because its gain run
+      // takes the twelfth place.
+      if ($test$plusargs("coef_lost"))
+        check_coef_lost();
     endtask
 
     // Local registers of this revision
@@ -2819,6 +2824,125 @@
       final_counters();
     endtask
 
+    // Coefficient word lost in a link reset
+
+    // Queue a coefficient word whose COEF_HI goes out in basic frame 250 of a hyperframe, so that a link
+    // reset after it ends a few frames before the next K28.5 and the aligner locks one hyperframe later
+    task queue_late_word(output longint frame);
+      bit [63:0] word;
+      int phase;
+      wait_queue_empty();
+      frame = HF_FRAMES * last_hf + 250;
+      while (frame - 2 <= next_frame)
+        frame += HF_FRAMES;
+      while (lnk_edges < frame_edge(frame - 1) - 20)
+        @(negedge vif.lnk_clk);
+      phase = random_below(PHASES);
+      word = random_coef_word();
+      reg_write(16'(REG_COEF + 2 * phase), word[31:0]);
+      reg_write(16'(REG_COEF + 2 * phase + 1), word[63:32]);
+    endtask
+
+    // Link reset from a given edge on, ten cycles long, with the strobe stopped
+    task coef_link_reset(longint first_edge, output longint release_edge);
+      while (lnk_edges < first_edge - 1)
+        @(negedge vif.lnk_clk);
+      #1;
+      vif.lnk_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      if (running) begin
+        stop_from = loc_edges;
+        stop_until = loc_edges + latency + 16;
+        stop_armed = 1;
+      end
+      forget_samples();
+      strobe_on = 0;
+      regs.reset_link();
+      lnk_cycles(10);
+      #1;
+      vif.lnk_rst_n = 1;
+      release_edge = lnk_edges;
+      reset_to[reset_to.size() - 1] = loc_edges;
+    endtask
+
+    // Lock on the second K28.5 after the release
+    task coef_relock(longint release_edge, int count);
+      longint k28_edge;
+      k28_edge = hf_edge[last_hf];
+      while (k28_edge < release_edge + 3)
+        k28_edge += HF_CYCLES;
+      wait_lock(k28_edge + HF_CYCLES, count);
+    endtask
+
+    // Link reset at frame 250 with no transfer
+    task idle_link_reset();
+      longint frame;
+      longint release_edge;
+      int count;
+      wait_queue_empty();
+      frame = HF_FRAMES * last_hf + 250;
+      while (frame - 1 <= next_frame)
+        frame += HF_FRAMES;
+      count = lock_count;
+      coef_link_reset(frame_edge(frame), release_edge);
+      note("link reset with no transfer");
+      coef_relock(release_edge, count);
+    endtask
+
+    // COEF_LOST through link resets and a local reset, from a running read side
+    task check_coef_lost();
+      bit [7:0] coef_lost;
+      longint frame;
+      longint release_edge;
+      int count;
+      coef_lost = 8'(1 << STICKY_COEF_LOST);
+
+      // A reset six edges after the one that samples the COEF_HI's second control word cycle comes three
+      // after the edge at which a read from that word returns, so the word is outstanding
+      queue_late_word(frame);
+      count = lock_count;
+      coef_link_reset(frame_edge(frame) + 7, release_edge);
+      note($sformatf("link reset while the word of basic frame %0d is outstanding", frame));
+      coef_relock(release_edge, count);
+      expect_sticky(coef_lost);
+
+      // Only bit 7 clears COEF_LOST, and a link reset before that keeps it
+      reg_write(REG_STICKY, 32'h7F);
+      expect_sticky(coef_lost);
+      idle_link_reset();
+      expect_sticky(coef_lost);
+      reg_write(REG_STICKY, 32'(coef_lost));
+      expect_sticky(0);
+
+      // A link reset with nothing outstanding sets nothing
+      idle_link_reset();
+      expect_sticky(0);
+
+      // A local reset alone during a transfer sends the word again and sets LOCAL_RESET_SEEN alone
+      queue_late_word(frame);
+      while (lnk_edges < frame_edge(frame) + 6)
+        @(negedge vif.lnk_clk);
+      #1;
+      vif.loc_rst_n = 0;
+      reset_from.push_back(loc_edges);
+      reset_to.push_back(NEVER);
+      note($sformatf("local reset while the word of basic frame %0d is outstanding", frame));
+      loc_cycles(16);
+      #1;
+      vif.loc_rst_n = 1;
+      reset_to[reset_to.size() - 1] = loc_edges + 1;
+      lnk_cycles(400);
+      expect_sticky(8'(1 << STICKY_LOCAL_RESET_SEEN));
+    endtask
+
+    task run_coef_lost();
+      bring_up(4, 0);
+      run_local(1000);
+      check_coef_lost();
+      final_counters();
+    endtask
+
     // Start and finish
 
     function void finish_run();
@@ -2946,6 +3070,7 @@
         "map_swap": run_map_swap();
         "strobe": run_strobe();
         "offset": run_offset();
+        "coef_lost": run_coef_lost();
         "local_late": run_local_late();
         "relock_local": run_relock_local();
         "gain": run_gain();
