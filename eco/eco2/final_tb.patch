--- a/model/cpri_dfr_model_pkg.sv
+++ b/model/cpri_dfr_model_pkg.sv
@@ -37,6 +37,9 @@
   localparam int REG_MAP_SHADOW = 'h0100;
   localparam int REG_MAP_ACTIVE = 'h0140;
 
+  // ID revision field of this release
+  localparam bit [7:0] ID_REVISION = 8'h02;
+
   // local registers
   localparam int REG_CARRIER_ENABLE = 'h0200;
   localparam int REG_REF_CARRIER = 'h0201;
@@ -374,7 +377,7 @@
       if (gain_address(address))
         return 32'(gain[address - REG_GAIN]);
       case (int'(address))
-        REG_ID: return {16'hCDF0, 8'(revision), 8'(taps)};
+        REG_ID: return {16'hCDF0, ID_REVISION, 8'(taps)};
         REG_CRC_ERRORS: return 32'(crc_errors);
         REG_BAD_PACKETS: return 32'(bad_packets);
         REG_CARRIER_ENABLE: return 32'(carrier_enable);
--- a/tb/cpri_dfr_tb_pkg.sv
+++ b/tb/cpri_dfr_tb_pkg.sv
@@ -1370,18 +1370,21 @@
       end
     endtask
 
+    // Hold ID to this release's value. The revision is taken from the expected field, so that a wrong field
+    // fails only here.
     task check_id();
       bit [31:0] id;
+      bit [31:0] expected;
       reg_read(REG_ID, id);
-      if (id[31:16] != 16'hCDF0 || (id[15:8] != 1 && id[15:8] != 2) || id[7:0] < 3 || id[7:0] > 5)
-        fail($sformatf("ID reads %h", id));
-      else begin
-        revision = id[15:8];
+      expected = {16'hCDF0, ID_REVISION, id[7:0]};
+      if (id != expected || id[7:0] < 3 || id[7:0] > 5)
+        fail($sformatf("ID reads %h, expected %h with TAPS from 3 to 5", id, expected));
+      if (id[7:0] >= 3 && id[7:0] <= 5)
         taps = id[7:0];
-        regs.revision = revision;
-        regs.taps = taps;
-        note($sformatf("ID %h: revision %0d, %0d taps", id, revision, taps));
-      end
+      revision = ID_REVISION[3:0];
+      regs.revision = revision;
+      regs.taps = taps;
+      note($sformatf("ID %h: revision %0d, %0d taps", id, revision, taps));
     endtask
 
     task reset_both();
