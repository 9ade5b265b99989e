--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -30,6 +30,7 @@
   output logic        lnk_overflow_seen,
   output logic        lnk_underflow_seen,
   output logic        lnk_local_reset_seen,
+  output logic        lnk_reload,
 
   // local side, to loc_core
   output logic        cfg_valid,
@@ -76,6 +77,12 @@
   logic        regs_dirty;
   logic        valid_due;
   logic        resend;
+  logic        reload_due;
+  logic        reload_once;
+  logic        reload_take;
+  logic        reload_confirm;
+  logic        reload_invalid;
+  logic        fresh;
   send_t       cfg_state;
 
   // park one coefficient word behind the one in flight
@@ -114,7 +121,7 @@
   logic        send_regs;
   logic [1:0]  send_kind;
 
-  assign send_start = (cfg_state == IDLE) && !cfg_ack_lnk && (lnk_warm == 3'd7)
+  assign send_start = (cfg_state == IDLE) && !cfg_ack_lnk && (lnk_warm == 3'd7) && !reload_due
                       && (coef_waiting || regs_dirty || valid_due);
   assign send_coef  = send_start && coef_waiting;
   assign send_regs  = send_start && !coef_waiting && regs_dirty;
@@ -152,8 +159,10 @@
       cfg_state    <= IDLE;
       cfg_req      <= 1'b0;
       coef_waiting <= 1'b0;
-      regs_dirty   <= 1'b1;
-      valid_due    <= 1'b1;
+      regs_dirty   <= 1'b0;
+      valid_due    <= 1'b0;
+      reload_due   <= 1'b1;
+      reload_once  <= 1'b0;
     end else begin
       case (cfg_state)
         IDLE:    cfg_state <= send_start ? SETTLE : IDLE;
@@ -170,17 +179,29 @@
         coef_waiting <= 1'b0;
       end
 
-      if (lnk_local_write || resend) begin
+      if (lnk_local_write || resend || reload_invalid) begin
         regs_dirty <= 1'b1;
       end else if (send_regs) begin
         regs_dirty <= 1'b0;
       end
 
-      if (resend) begin
+      if (resend || reload_invalid) begin
         valid_due <= 1'b1;
       end else if (send_start && send_kind == KIND_VALID) begin
         valid_due <= 1'b0;
       end
+
+      if (lnk_reload) begin
+        reload_once <= 1'b1;
+      end
+
+      // A write is executed only after the link has locked, so one that comes
+      // before the load is confirmed means that the local side is still in reset.
+      // The master copies then hold what the local side must get, and a load
+      // would overwrite the write with the local reset values.
+      if (reload_confirm || lnk_local_write) begin
+        reload_due <= 1'b0;
+      end
     end
   end
 
@@ -386,7 +407,6 @@
   logic status_seen;
   logic last_slip;
   logic last_missing;
-  logic fresh;
   logic compare;
 
   cdc_sync u_status_req_sync (
@@ -401,6 +421,18 @@
   assign compare     = status_take && status_seen && !fresh;
   assign resend      = status_take && fresh;
 
+  // After a link reset the local side keeps its registers, so the control unit takes
+  // them back into its master copies instead of sending the reset values. Each status
+  // taken while the reload is due, once the link side has warmed up, loads the master
+  // copies from the local registers, which no transfer can change while it is due. The
+  // next status that is not fresh confirms the load, because the local side was not
+  // reset before it was captured; a fresh one loads them again. If the local side then
+  // reports no valid configuration, the registers and the valid mark are sent to it.
+  assign reload_take    = status_take && reload_due && (lnk_warm == 3'd7);
+  assign reload_confirm = reload_take && reload_once && !fresh;
+  assign lnk_reload     = reload_take && !reload_confirm;
+  assign reload_invalid = reload_confirm && !status_data[15];
+
   // The first status after either reset only sets the toggle references, so a toggle
   // reset on the local side never reads as a slip or a missing strobe.
   always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
--- a/rtl/cpri_dfr.sv
+++ b/rtl/cpri_dfr.sv
@@ -112,6 +112,9 @@
   logic        link_overflow_seen;
   logic        link_underflow_seen;
   logic        link_local_reset_seen;
+  logic        link_reload;
+  logic [55:0] link_reload_regs;
+  logic [7:0][7:0] link_reload_gain;
 
   ctrl_timing u_ctrl (
     .clk              (lnk_clk),
@@ -153,7 +156,10 @@
     .missing_seen     (link_missing_seen),
     .overflow_seen    (link_overflow_seen),
     .underflow_seen   (link_underflow_seen),
-    .local_reset_seen (link_local_reset_seen)
+    .local_reset_seen (link_local_reset_seen),
+    .reload           (link_reload),
+    .reload_regs      (link_reload_regs),
+    .reload_gain      (link_reload_gain)
   );
 
   // Cross the configuration
@@ -203,6 +209,7 @@
     .lnk_overflow_seen    (link_overflow_seen),
     .lnk_underflow_seen   (link_underflow_seen),
     .lnk_local_reset_seen (link_local_reset_seen),
+    .lnk_reload           (link_reload),
     .cfg_valid            (cfg_valid),
     .carrier_enable       (carrier_enable),
     .ref_carrier          (ref_carrier),
@@ -224,6 +231,10 @@
     .missing_toggle       (missing_toggle)
   );
 
+  // Local registers as the read side uses them, for the reload after a link reset
+  assign link_reload_regs = {loop_ki, loop_kp, frame_cycles, read_offset, ref_carrier, carrier_enable};
+  assign link_reload_gain = gain;
+
   // Unpack and decompress
   logic [3:0]       sample_valid;
   logic [3:0][2:0]  sample_carrier;
--- a/rtl/ctrl_timing.sv
+++ b/rtl/ctrl_timing.sv
@@ -52,7 +52,12 @@
   input  logic                  missing_seen,
   input  logic                  overflow_seen,
   input  logic                  underflow_seen,
-  input  logic                  local_reset_seen
+  input  logic                  local_reset_seen,
+
+  // local registers taken back after a link reset, from cfg_bridge
+  input  logic                  reload,
+  input  logic [55:0]           reload_regs,
+  input  logic [7:0][7:0]       reload_gain
 );
   localparam logic [15:0] ADDR_ID             = 16'h0000;
   localparam logic [15:0] ADDR_LINK_STATUS    = 16'h0001;
@@ -240,12 +245,13 @@
   end
 
   // master copies of the local registers
+  // A write beats a reload in the same cycle.
   logic [4:0] local_clk;
 
   for (genvar r = 0; r < 5; r++) begin : g_local_gate
     clk_gate u_gate (
       .clk     (clk),
-      .en      (write_local[r]),
+      .en      (write_local[r] || reload),
       .test_en (scan_en),
       .gclk    (local_clk[r])
     );
@@ -255,7 +261,7 @@
     if (!rst_n) begin
       carrier_enable <= 8'hFF;
     end else begin
-      carrier_enable <= cmd_data[7:0];
+      carrier_enable <= write_local[0] ? cmd_data[7:0] : reload_regs[7:0];
     end
   end
 
@@ -263,7 +269,7 @@
     if (!rst_n) begin
       ref_carrier <= 3'd0;
     end else begin
-      ref_carrier <= cmd_data[2:0];
+      ref_carrier <= write_local[1] ? cmd_data[2:0] : reload_regs[10:8];
     end
   end
 
@@ -271,7 +277,7 @@
     if (!rst_n) begin
       read_offset <= 16'd0;
     end else begin
-      read_offset <= cmd_data[15:0];
+      read_offset <= write_local[2] ? cmd_data[15:0] : reload_regs[26:11];
     end
   end
 
@@ -279,7 +285,7 @@
     if (!rst_n) begin
       frame_cycles <= 21'd1228800;
     end else begin
-      frame_cycles <= cmd_data[20:0];
+      frame_cycles <= write_local[3] ? cmd_data[20:0] : reload_regs[47:27];
     end
   end
 
@@ -288,8 +294,8 @@
       loop_kp <= 4'hC;
       loop_ki <= 4'h3;
     end else begin
-      loop_kp <= cmd_data[3:0];
-      loop_ki <= cmd_data[11:8];
+      loop_kp <= write_local[4] ? cmd_data[3:0] : reload_regs[51:48];
+      loop_ki <= write_local[4] ? cmd_data[11:8] : reload_regs[55:52];
     end
   end
 
@@ -299,7 +305,7 @@
 
     clk_gate u_gate (
       .clk     (clk),
-      .en      (write_gain[c]),
+      .en      (write_gain[c] || reload),
       .test_en (scan_en),
       .gclk    (gain_clk)
     );
@@ -310,7 +316,7 @@
       if (!rst_n) begin
         value <= GAIN_UNITY;
       end else begin
-        value <= cmd_data[7:0];
+        value <= write_gain[c] ? cmd_data[7:0] : reload_gain[c];
       end
     end
 
