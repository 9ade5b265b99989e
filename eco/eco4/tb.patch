--- a/model/cpri_dfr_model_pkg.sv
+++ b/model/cpri_dfr_model_pkg.sv
@@ -38,7 +38,7 @@
   localparam int REG_MAP_ACTIVE = 'h0140;
 
   // ID revision field of this release
-  localparam bit [7:0] ID_REVISION = 8'h11;
+  localparam bit [7:0] ID_REVISION = 8'h21;
 
   // local registers
   localparam int REG_CARRIER_ENABLE = 'h0200;
