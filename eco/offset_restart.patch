--- a/rtl/rd_ctrl.sv
+++ b/rtl/rd_ctrl.sv
@@ -93,6 +93,9 @@
   assign strobe_take = strobe_q & ~strobe_prev & can_align;
 
   // Count the offset down to the frame point
+  // Every strobe taken ends a count that is running: one with READ_OFFSET 0
+  // takes its frame point at once (strobe_point), any other restarts the
+  // count, so the earlier frame point is dropped.
   logic [15:0] offset_count;
   logic offset_busy;
   logic offset_hit;
@@ -110,7 +113,7 @@
       offset_busy <= 1'b1;
     end else if (offset_busy) begin
       offset_count <= offset_count - 16'd1;
-      offset_busy <= ~offset_hit;
+      offset_busy <= ~offset_hit & ~strobe_take;
     end
   end
 
