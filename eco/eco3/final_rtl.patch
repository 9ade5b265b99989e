--- a/rtl/cpri_dfr_pkg.sv
+++ b/rtl/cpri_dfr_pkg.sv
@@ -35,6 +35,6 @@
   localparam int HF_PER_FRAME = 150;
 
   // identification
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h12;
 
 endpackage
