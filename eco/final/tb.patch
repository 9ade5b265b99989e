--- a/model/cpri_dfr_model_pkg.sv
+++ b/model/cpri_dfr_model_pkg.sv
@@ -43,6 +43,7 @@
   localparam int REG_READ_OFFSET = 'h0202;
   localparam int REG_FRAME_CYCLES = 'h0203;
   localparam int REG_LOOP_GAIN = 'h0204;
+  localparam int REG_GAIN = 'h0210;
 
   // coefficients
   localparam int REG_COEF = 'h1000;
@@ -59,6 +60,7 @@
   // reset values
   localparam bit [31:0] FRAME_CYCLES_RESET = 32'd1228800;
   localparam bit [31:0] LOOP_GAIN_RESET = 32'h0000_030C;
+  localparam bit [7:0] GAIN_RESET = 8'h40;
 
   typedef byte unsigned control_word_t[CW_BYTES];
   typedef byte unsigned frame_bytes_t[BF_BYTES];
@@ -209,6 +211,23 @@
       return int'(acc);
     endfunction
 
+    // Carrier gain of the final revision, 0x40 is unity
+    static function int apply_gain(input int value, input bit [7:0] gain);
+      longint product;
+      longint quotient;
+      longint remainder;
+      product = longint'(value) * longint'(gain);
+      quotient = product >>> 6;
+      remainder = product - 64 * quotient;
+      if (remainder > 32 || (remainder == 32 && quotient[0]))
+        quotient++;
+      if (quotient > 32767)
+        quotient = 32767;
+      if (quotient < -32768)
+        quotient = -32768;
+      return int'(quotient);
+    endfunction
+
   endclass
 
   // Link-side register file as seen through packets
@@ -226,6 +245,7 @@
     bit [20:0] frame_cycles;
     bit [3:0] loop_kp;
     bit [3:0] loop_ki;
+    bit [7:0] gain[CARRIERS];
     bit [31:0] coef_low;
     bit coef_written;
     int coef_phase;
@@ -251,6 +271,8 @@
       frame_cycles = FRAME_CYCLES_RESET[20:0];
       loop_kp = LOOP_GAIN_RESET[3:0];
       loop_ki = LOOP_GAIN_RESET[11:8];
+      for (int c = 0; c < CARRIERS; c++)
+        gain[c] = GAIN_RESET;
       coef_low = 0;
       coef_written = 0;
     endfunction
@@ -295,6 +317,8 @@
           coef_word = {data, coef_low};
         end
       end
+      else if (gain_address(address))
+        gain[address - REG_GAIN] = data[7:0];
       else begin
         case (int'(address))
           REG_CRC_ERRORS: crc_errors = 0;
@@ -313,12 +337,19 @@
       end
     endfunction
 
+    // Gain registers exist from revision 2 on
+    function bit gain_address(bit [15:0] address);
+      return revision >= 2 && address >= REG_GAIN && address < REG_GAIN + CARRIERS;
+    endfunction
+
     // Registers whose read value follows from the packets alone
     function bit static_read(bit [15:0] address);
       if (address >= REG_MAP_SHADOW && address < REG_MAP_ACTIVE + SLOTS)
         return 1;
       if (address >= REG_CARRIER_ENABLE && address <= REG_LOOP_GAIN)
         return 1;
+      if (gain_address(address))
+        return 1;
       if (address >= REG_COEF && address < REG_COEF + 2 * PHASES)
         return 1;
       case (int'(address))
@@ -333,6 +364,8 @@
         return 32'(map_shadow[address - REG_MAP_SHADOW]);
       if (address >= REG_MAP_ACTIVE && address < REG_MAP_ACTIVE + SLOTS)
         return 32'(map_active[address - REG_MAP_ACTIVE]);
+      if (gain_address(address))
+        return 32'(gain[address - REG_GAIN]);
       case (int'(address))
         REG_ID: return {16'hCDF0, 8'(revision), 8'(taps)};
         REG_CRC_ERRORS: return 32'(crc_errors);
--- a/tb/cpri_dfr_tb_pkg.sv
+++ b/tb/cpri_dfr_tb_pkg.sv
@@ -130,6 +130,7 @@
     // coefficient words and carrier enables with the time their packet was taken
     version_t coef_versions[PHASES][$];
     version_t enable_versions[$];
+    version_t gain_versions[CARRIERS][$];
 
     // reset intervals in local edges
     longint reset_from[$];
@@ -202,6 +203,8 @@
         coef_versions[regs.coef_phase].push_back('{regs.coef_word, id, 0});
       if (packets[id].kind == PKT_WRITE && !packets[id].corrupt && packets[id].address == REG_CARRIER_ENABLE)
         enable_versions.push_back('{64'(packets[id].data[7:0]), id, 0});
+      if (packets[id].kind == PKT_WRITE && !packets[id].corrupt && regs.gain_address(packets[id].address))
+        gain_versions[packets[id].address - REG_GAIN].push_back('{64'(packets[id].data[7:0]), id, 0});
       packets[id].frame = frame;
     endfunction
 
@@ -558,6 +561,8 @@
     longint latency_min = NEVER;
     longint latency_max = -1;
     bit [PHASES-1:0] phases_used = '0;
+    longint gain_halves = 0;
+    longint gain_saturated = 0;
     int zero_carrier = -1;
     int last_fill = -1;
     longint zero_slots = 0;
@@ -638,6 +643,37 @@
       return 1;
     endfunction
 
+    // Match carrier c's outputs under every gain that may apply to the current slot
+    // The gain is taken two cycles before the output, so versions that arrive up to
+    // the output edge count as well as the one in place at the read.
+    function bit gain_fits(int c, int value_i, int value_q);
+      int first;
+      first = 0;
+      foreach (gain_versions[c][v])
+        if (certain_edge(gain_versions[c][v]) <= slot_read_edge)
+          first = v;
+      for (int v = first; v < gain_versions[c].size(); v++) begin
+        bit [7:0] gain;
+        longint product_i;
+        longint product_q;
+        if (possible_edge(gain_versions[c][v]) > slot_read_edge + 16)
+          break;
+        gain = gain_versions[c][v].value[7:0];
+        if (cpri_dfr_model::apply_gain(value_i, gain) != got_i[c] ||
+            cpri_dfr_model::apply_gain(value_q, gain) != got_q[c])
+          continue;
+        product_i = longint'(value_i) * longint'(gain);
+        product_q = longint'(value_q) * longint'(gain);
+        if ((product_i & 63) == 32 || (product_q & 63) == 32)
+          gain_halves++;
+        if (product_i > 64 * 32767 + 32 || product_i < -64 * 32768 - 32 ||
+            product_q > 64 * 32767 + 32 || product_q < -64 * 32768 - 32)
+          gain_saturated++;
+        return 1;
+      end
+      return 0;
+    endfunction
+
     function bit slot_fits(longint base, longint n, int p);
       for (int lane = 0; lane < 2; lane++) begin
         bit lane_ok;
@@ -659,7 +695,7 @@
               ok = 0;
               break;
             end
-            match = (value_i == got_i[c]) && (value_q == got_q[c]);
+            match = gain_fits(c, value_i, value_q);
             if (slot_status[c] == CARRIER_EITHER)
               match = match || (got_i[c] == 0 && got_q[c] == 0);
             ok = match;
@@ -1664,6 +1700,8 @@
       strobe_on = 0;
       regs.reset_link();
       enable_versions.push_back('{64'hFF, -1, loc_edges});
+      for (int c = 0; c < CARRIERS; c++)
+        gain_versions[c].push_back('{64'(GAIN_RESET), -1, loc_edges});
       note($sformatf("link reset until the K28.5 at link edge %0d", start_edge));
       count = lock_count;
       while (lnk_edges < start_edge - 1)
@@ -2156,6 +2194,47 @@
       final_counters();
     endtask
 
+    // Random gains per carrier, with zero, the largest, two that give exact halves
+    // and two that saturate among them, then new gains in traffic
+    task run_gain();
+      bit [7:0] gains[CARRIERS];
+      bring_up(2, 0);
+      if (revision < 2) begin
+        fail($sformatf("revision %0d has no gain registers", revision));
+        return;
+      end
+      gains = '{8'h00, 8'hFF, 8'h20, 8'h60, 8'hC0, 8'hE7, 8'h00, 8'h00};
+      gains[6] = 8'(random32());
+      gains[7] = 8'(random32());
+      for (int c = CARRIERS - 1; c > 0; c--) begin
+        int other;
+        bit [7:0] held;
+        other = random_below(c + 1);
+        held = gains[c];
+        gains[c] = gains[other];
+        gains[other] = held;
+      end
+      for (int c = 0; c < CARRIERS; c++)
+        expect_read(16'(REG_GAIN + c), 32'(GAIN_RESET), '1, "GAIN");
+      for (int c = 0; c < CARRIERS; c++) begin
+        reg_write(16'(REG_GAIN + c), {24'(random32()), gains[c]});
+        note($sformatf("carrier %0d gain %h", c, gains[c]));
+      end
+      for (int c = 0; c < CARRIERS; c++)
+        expect_read(16'(REG_GAIN + c), 32'(gains[c]), '1, "GAIN");
+      run_local(8000);
+
+      // change every gain in traffic
+      for (int c = 0; c < CARRIERS; c++)
+        reg_write(16'(REG_GAIN + c), 32'(random32()));
+      run_local(8000);
+      note($sformatf("%0d outputs with an exact half, %0d saturated", gain_halves, gain_saturated));
+      if (gain_halves == 0 || gain_saturated == 0)
+        fail("the gain run reached no exact half or no saturation");
+      expect_sticky(0);
+      final_counters();
+    endtask
+
     // Start and finish
 
     function void finish_run();
@@ -2239,6 +2318,8 @@
           hist_tag[c][i] = -1;
       regs = new(0, 0);
       enable_versions.push_back('{64'hFF, -1, 0});
+      for (int c = 0; c < CARRIERS; c++)
+        gain_versions[c].push_back('{64'(GAIN_RESET), -1, 0});
 
       // choose the link clock
       lnk_period_ns = period_ns * 1.000003;
@@ -2278,6 +2359,7 @@
         "map_swap": run_map_swap();
         "strobe": run_strobe();
         "offset": run_offset();
+        "gain": run_gain();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       finish_run();
