--- a/rtl/ctrl_timing.sv
+++ b/rtl/ctrl_timing.sv
@@ -422,13 +422,22 @@
     end
   end
 
+  // revision field of ID, from its revision cells
+  logic [7:0] revision;
+
+  rev_cells #(
+    .VALUE (REVISION)
+  ) u_rev (
+    .rev (revision)
+  );
+
   // read multiplexer
   logic [31:0] read_data;
 
   always_comb begin
     read_data = '0;
     case (cmd_addr)
-      ADDR_ID:             read_data = {16'hCDF0, REVISION, 8'(TAPS)};
+      ADDR_ID:             read_data = {16'hCDF0, revision, 8'(TAPS)};
       ADDR_LINK_STATUS:    read_data = {16'd0, hf, 4'd0, lane, locked};
       ADDR_STICKY:         read_data = {25'd0, sticky};
       ADDR_CRC_ERRORS:     read_data = {16'd0, crc_errors};
--- a/rtl/rev_cells.sv
+++ b/rtl/rev_cells.sv
@@ -0,0 +1,30 @@
+// Revision cells of the ID register
+//
+// Each bit of the revision field has a tie-high and a tie-low cell of its own,
+// placed side by side. VALUE picks the cell that drives the bit; the other
+// cell stays unconnected, so that a metal-only change can move the bit to it.
+// Both cells and both nets are kept, so synthesis neither folds the value
+// into the read logic nor drops the unused cell.
+
+module rev_cells #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] rev
+);
+
+  for (genvar i = 0; i < 8; i++) begin : g_bit
+    (* keep *) logic hi;
+    (* keep *) logic lo;
+
+    (* keep *) sg13g2_tiehi u_hi (
+      .L_HI (hi)
+    );
+
+    (* keep *) sg13g2_tielo u_lo (
+      .L_LO (lo)
+    );
+
+    assign rev[i] = VALUE[i] ? hi : lo;
+  end
+
+endmodule
