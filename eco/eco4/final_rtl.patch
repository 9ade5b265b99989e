--- a/rtl/cpri_dfr_pkg.sv
+++ b/rtl/cpri_dfr_pkg.sv
@@ -35,6 +35,6 @@
   localparam int HF_PER_FRAME = 150;
 
   // identification
-  localparam logic [7:0] REVISION = 8'h12;
+  localparam logic [7:0] REVISION = 8'h22;
 
 endpackage
--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -31,6 +31,8 @@
   output logic        lnk_underflow_seen,
   output logic        lnk_local_reset_seen,
   output logic        lnk_reload,
+  output logic        lnk_coef_lost,
+  input  logic        lnk_coef_lost_held,
 
   // local side, to loc_core
   output logic        cfg_valid,
@@ -154,6 +156,18 @@
   end
 
   // four-phase request, raised two cycles after the data settles
+  send_t cfg_state_next;
+
+  always_comb begin
+    case (cfg_state)
+      IDLE:    cfg_state_next = send_start ? SETTLE : IDLE;
+      SETTLE:  cfg_state_next = HOLD;
+      HOLD:    cfg_state_next = REQUEST;
+      REQUEST: cfg_state_next = cfg_ack_lnk ? IDLE : REQUEST;
+      default: cfg_state_next = IDLE;
+    endcase
+  end
+
   always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
     if (!lnk_rst_n) begin
       cfg_state    <= IDLE;
@@ -164,13 +178,7 @@
       reload_due   <= 1'b1;
       reload_once  <= 1'b0;
     end else begin
-      case (cfg_state)
-        IDLE:    cfg_state <= send_start ? SETTLE : IDLE;
-        SETTLE:  cfg_state <= HOLD;
-        HOLD:    cfg_state <= REQUEST;
-        REQUEST: cfg_state <= cfg_ack_lnk ? IDLE : REQUEST;
-        default: cfg_state <= IDLE;
-      endcase
+      cfg_state <= cfg_state_next;
       cfg_req <= (cfg_state == HOLD) || (cfg_state == REQUEST && !cfg_ack_lnk);
 
       if (lnk_coef_write) begin
@@ -433,6 +441,25 @@
   assign lnk_reload     = reload_take && !reload_confirm;
   assign reload_invalid = reload_confirm && !status_data[15];
 
+  // ECO 4: a coefficient word lost in a link reset. coef_pend marks a word that is
+  // waiting or in transfer, from its write until the bridge takes the local side's
+  // acknowledge of it. The link reset does not reset the mark, which holds through
+  // the reset until the first status after it, and while COEF_LOST is set. If that
+  // status is not the first since a local reset, the word may have been lost, and
+  // COEF_LOST is set; if it is, the mark drops, since every phase must then be
+  // written again, even with a transfer under way, which holds the mark only after
+  // that status. The reset term holds the mark while the reset clears the other
+  // terms, because the reset reaches it ahead of them. The mark is off the scan chains.
+  logic coef_pend;
+
+  always_ff @(posedge lnk_clk) begin
+    coef_pend <= lnk_coef_write
+                 || (coef_pend && ((cfg_state_next != IDLE && status_seen) || coef_waiting
+                                   || (!status_seen && !resend) || lnk_coef_lost_held || !lnk_rst_n));
+  end
+
+  assign lnk_coef_lost = coef_pend && status_take && !status_seen && !fresh;
+
   // The first status after either reset only sets the toggle references, so a toggle
   // reset on the local side never reads as a slip or a missing strobe.
   always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
--- a/rtl/cpri_dfr.sv
+++ b/rtl/cpri_dfr.sv
@@ -113,6 +113,8 @@
   logic        link_underflow_seen;
   logic        link_local_reset_seen;
   logic        link_reload;
+  logic        link_coef_lost;
+  logic        link_coef_lost_held;
   logic [55:0] link_reload_regs;
   logic [7:0][7:0] link_reload_gain;
 
@@ -157,6 +159,8 @@
     .overflow_seen    (link_overflow_seen),
     .underflow_seen   (link_underflow_seen),
     .local_reset_seen (link_local_reset_seen),
+    .coef_lost        (link_coef_lost),
+    .coef_lost_held   (link_coef_lost_held),
     .reload           (link_reload),
     .reload_regs      (link_reload_regs),
     .reload_gain      (link_reload_gain)
@@ -210,6 +214,8 @@
     .lnk_underflow_seen   (link_underflow_seen),
     .lnk_local_reset_seen (link_local_reset_seen),
     .lnk_reload           (link_reload),
+    .lnk_coef_lost        (link_coef_lost),
+    .lnk_coef_lost_held   (link_coef_lost_held),
     .cfg_valid            (cfg_valid),
     .carrier_enable       (carrier_enable),
     .ref_carrier          (ref_carrier),
--- a/rtl/ctrl_timing.sv
+++ b/rtl/ctrl_timing.sv
@@ -53,6 +53,8 @@
   input  logic                  overflow_seen,
   input  logic                  underflow_seen,
   input  logic                  local_reset_seen,
+  input  logic                  coef_lost,
+  output logic                  coef_lost_held,
 
   // local registers taken back after a link reset, from cfg_bridge
   input  logic                  reload,
@@ -371,19 +373,23 @@
   end
 
   // sticky bits, an event beats a clear
-  logic [6:0] sticky;
-  logic [6:0] sticky_event;
+  // COEF_LOST (bit 7, ECO 4) is set by the bridge's event, and the bridge holds
+  // the lost word's mark while the bit stays set.
+  logic [7:0] sticky;
+  logic [7:0] sticky_event;
+  logic [7:0] sticky_next;
 
-  assign sticky_event = {underflow_seen, overflow_seen, missing_seen, slip_seen,
+  assign sticky_event = {coef_lost, underflow_seen, overflow_seen, missing_seen, slip_seen,
                          local_reset_seen, map_conflict, lof_seen};
+  assign sticky_next  = write_sticky ? ((sticky & ~cmd_data[7:0]) | sticky_event)
+                                     : (sticky | sticky_event);
+  assign coef_lost_held = sticky[7] && !(write_sticky && cmd_data[7]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky <= '0;
-    end else if (write_sticky) begin
-      sticky <= (sticky & ~cmd_data[6:0]) | sticky_event;
     end else begin
-      sticky <= sticky | sticky_event;
+      sticky <= sticky_next;
     end
   end
 
@@ -470,7 +476,7 @@
     case (cmd_addr)
       ADDR_ID:             read_data = {16'hCDF0, revision, 8'(TAPS)};
       ADDR_LINK_STATUS:    read_data = {16'd0, hf, 4'd0, lane, locked};
-      ADDR_STICKY:         read_data = {25'd0, sticky};
+      ADDR_STICKY:         read_data = {24'd0, sticky};
       ADDR_CRC_ERRORS:     read_data = {16'd0, crc_errors};
       ADDR_BAD_PACKETS:    read_data = {16'd0, bad_packets};
       ADDR_READ_DROPS:     read_data = {16'd0, read_drops};
