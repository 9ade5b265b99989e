--- a/rtl/cpri_dfr_pkg.sv
+++ b/rtl/cpri_dfr_pkg.sv
@@ -30,6 +30,6 @@
   localparam int HF_PER_FRAME = 150;
 
   // identification
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h11;
 
 endpackage
