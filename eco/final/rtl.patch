--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -14,6 +14,7 @@
   input  logic [20:0] lnk_frame_cycles,
   input  logic [3:0]  lnk_loop_kp,
   input  logic [3:0]  lnk_loop_ki,
+  input  logic [7:0][7:0] lnk_gain,
   input  logic        lnk_local_write,
   input  logic        lnk_coef_write,
   input  logic [5:0]  lnk_coef_addr,
@@ -38,6 +39,7 @@
   output logic [20:0] frame_cycles,
   output logic [3:0]  loop_kp,
   output logic [3:0]  loop_ki,
+  output logic [7:0][7:0] gain,
   output logic        coef_req,
   output logic [5:0]  coef_addr,
   output logic [63:0] coef_data,
@@ -123,6 +125,7 @@
   logic [1:0]  cfg_kind;
   logic [5:0]  cfg_addr;
   logic [63:0] cfg_data;
+  logic [63:0] cfg_gain;
 
   clk_gate u_cfg_hold_gate (
     .clk     (lnk_clk),
@@ -134,6 +137,7 @@
   always_ff @(posedge cfg_hold_clk) begin
     cfg_kind <= send_kind;
     cfg_addr <= coef_wait_addr;
+    cfg_gain <= lnk_gain;
     if (send_kind == KIND_COEF) begin
       cfg_data <= coef_wait_data;
     end else begin
@@ -225,6 +229,7 @@
       frame_cycles   <= 21'd1228800;
       loop_kp        <= 4'hC;
       loop_ki        <= 4'h3;
+      gain           <= {8{8'h40}};
     end else begin
       carrier_enable <= cfg_data[7:0];
       ref_carrier    <= cfg_data[10:8];
@@ -232,6 +237,7 @@
       frame_cycles   <= cfg_data[47:27];
       loop_kp        <= cfg_data[51:48];
       loop_ki        <= cfg_data[55:52];
+      gain           <= cfg_gain;
     end
   end
 
--- a/rtl/cpri_dfr.sv
+++ b/rtl/cpri_dfr.sv
@@ -97,6 +97,7 @@
   logic [20:0] link_frame_cycles;
   logic [3:0]  link_loop_kp;
   logic [3:0]  link_loop_ki;
+  logic [7:0][7:0] link_gain;
   logic        link_local_write;
   logic        link_coef_write;
   logic [5:0]  link_coef_addr;
@@ -139,6 +140,7 @@
     .frame_cycles     (link_frame_cycles),
     .loop_kp          (link_loop_kp),
     .loop_ki          (link_loop_ki),
+    .gain             (link_gain),
     .local_write      (link_local_write),
     .coef_write       (link_coef_write),
     .coef_addr        (link_coef_addr),
@@ -162,6 +164,7 @@
   logic [20:0] frame_cycles;
   logic [3:0]  loop_kp;
   logic [3:0]  loop_ki;
+  logic [7:0][7:0] gain;
   logic        coef_req;
   logic [5:0]  coef_addr;
   logic [63:0] coef_data;
@@ -186,6 +189,7 @@
     .lnk_frame_cycles     (link_frame_cycles),
     .lnk_loop_kp          (link_loop_kp),
     .lnk_loop_ki          (link_loop_ki),
+    .lnk_gain             (link_gain),
     .lnk_local_write      (link_local_write),
     .lnk_coef_write       (link_coef_write),
     .lnk_coef_addr        (link_coef_addr),
@@ -206,6 +210,7 @@
     .frame_cycles         (frame_cycles),
     .loop_kp              (loop_kp),
     .loop_ki              (loop_ki),
+    .gain                 (gain),
     .coef_req             (coef_req),
     .coef_addr            (coef_addr),
     .coef_data            (coef_data),
@@ -318,6 +323,7 @@
     .frame_cycles   (frame_cycles),
     .loop_kp        (loop_kp),
     .loop_ki        (loop_ki),
+    .gain           (gain),
     .coef_req       (coef_req),
     .coef_addr      (coef_addr),
     .coef_data      (coef_data),
--- a/rtl/cpri_dfr_pkg.sv
+++ b/rtl/cpri_dfr_pkg.sv
@@ -24,12 +24,17 @@
   localparam int EXP_BITS = 4;
   localparam int IQ_BITS = 16;
 
+  // carrier gain, 0x40 is unity
+  localparam int GAIN_BITS = 8;
+  localparam int GAIN_FRACTION = 6;
+  localparam logic [GAIN_BITS-1:0] GAIN_UNITY = 8'h40;
+
   // basic frame at line rate option 7
   localparam int WORDS_PER_BF = 32;
   localparam int BF_PER_HF = 256;
   localparam int HF_PER_FRAME = 150;
 
   // identification
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
 endpackage
--- a/rtl/ctrl_timing.sv
+++ b/rtl/ctrl_timing.sv
@@ -37,6 +37,7 @@
   output logic [20:0]           frame_cycles,
   output logic [3:0]            loop_kp,
   output logic [3:0]            loop_ki,
+  output logic [7:0][7:0]       gain,
   output logic                  local_write,
   output logic                  coef_write,
   output logic [5:0]            coef_addr,
@@ -69,6 +70,7 @@
   localparam logic [15:0] ADDR_READ_OFFSET    = 16'h0202;
   localparam logic [15:0] ADDR_FRAME_CYCLES   = 16'h0203;
   localparam logic [15:0] ADDR_LOOP_GAIN      = 16'h0204;
+  localparam logic [15:0] ADDR_GAIN           = 16'h0210;
 
   localparam logic [7:0] TYPE_NONE  = 8'h00;
   localparam logic [7:0] TYPE_WRITE = 8'h01;
@@ -194,6 +196,7 @@
   logic        write_read_drops;
   logic        write_map_swap;
   logic [4:0]  write_local;
+  logic [7:0]  write_gain;
 
   assign map_write         = cmd_write && (cmd_addr[15:6] == 10'b0000_0001_00);
   assign coef_range        = cmd_addr[15:7] == 9'b0001_0000_0;
@@ -207,6 +210,9 @@
     for (int r = 0; r < 5; r++) begin
       write_local[r] = cmd_write && (cmd_addr == ADDR_CARRIER_ENABLE + 16'(r));
     end
+    for (int c = 0; c < CARRIERS; c++) begin
+      write_gain[c] = cmd_write && (cmd_addr == ADDR_GAIN + 16'(c));
+    end
   end
 
   // shadow map entries, each on its own gated clock
@@ -287,11 +293,35 @@
     end
   end
 
+  // carrier gains, each on its own gated clock
+  for (genvar c = 0; c < CARRIERS; c++) begin : g_gain
+    logic gain_clk;
+
+    clk_gate u_gate (
+      .clk     (clk),
+      .en      (write_gain[c]),
+      .test_en (scan_en),
+      .gclk    (gain_clk)
+    );
+
+    logic [7:0] value;
+
+    always_ff @(posedge gain_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        value <= GAIN_UNITY;
+      end else begin
+        value <= cmd_data[7:0];
+      end
+    end
+
+    assign gain[c] = value;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       local_write <= 1'b0;
     end else begin
-      local_write <= |write_local;
+      local_write <= (|write_local) || (|write_gain);
     end
   end
 
@@ -444,6 +474,8 @@
           read_data = {26'd0, map_shadow[cmd_addr[5:0]]};
         end else if (cmd_addr[15:6] == 10'b0000_0001_01) begin
           read_data = {26'd0, map_active[cmd_addr[5:0]]};
+        end else if (cmd_addr[15:3] == ADDR_GAIN[15:3]) begin
+          read_data = {24'd0, gain[cmd_addr[2:0]]};
         end
       end
     endcase
--- /dev/null
+++ b/rtl/gain_stage.sv
@@ -0,0 +1,51 @@
+// Digital gain
+
+module gain_stage
+  import cpri_dfr_pkg::*;
+(
+  input  logic clk,
+  input  logic [1:0] slot,
+  input  logic [CARRIERS_PER_LANE-1:0][GAIN_BITS-1:0] gain,
+  input  logic [IQ_BITS-1:0] y_i,
+  input  logic [IQ_BITS-1:0] y_q,
+  output logic [IQ_BITS-1:0] scaled_i,
+  output logic [IQ_BITS-1:0] scaled_q
+);
+
+  localparam int PRODUCT_BITS = IQ_BITS + GAIN_BITS;
+  localparam int QUOTIENT_BITS = PRODUCT_BITS - GAIN_FRACTION + 1;
+
+  // Multiply by the carrier's gain
+  logic [GAIN_BITS-1:0] carrier_gain;
+  logic signed [PRODUCT_BITS-1:0] product_i;
+  logic signed [PRODUCT_BITS-1:0] product_q;
+
+  assign carrier_gain = gain[slot];
+
+  always_ff @(posedge clk) begin
+    product_i <= $signed(y_i) * $signed({1'b0, carrier_gain});
+    product_q <= $signed(y_q) * $signed({1'b0, carrier_gain});
+  end
+
+  // Round half to even and saturate
+  function automatic logic [IQ_BITS-1:0] round_saturate(input logic signed [PRODUCT_BITS-1:0] value);
+    logic signed [QUOTIENT_BITS-1:0] quotient;
+    logic round_up;
+    quotient = {value[PRODUCT_BITS-1], value[PRODUCT_BITS-1:GAIN_FRACTION]};
+    round_up = value[GAIN_FRACTION-1] & (value[GAIN_FRACTION] | (|value[GAIN_FRACTION-2:0]));
+    quotient = quotient + QUOTIENT_BITS'(round_up);
+    if (quotient > $signed(QUOTIENT_BITS'(2 ** (IQ_BITS - 1) - 1))) begin
+      return {1'b0, {(IQ_BITS-1){1'b1}}};
+    end else if (quotient < -$signed(QUOTIENT_BITS'(2 ** (IQ_BITS - 1)))) begin
+      return {1'b1, {(IQ_BITS-1){1'b0}}};
+    end else begin
+      return quotient[IQ_BITS-1:0];
+    end
+  endfunction
+
+  always_ff @(posedge clk) begin
+    scaled_i <= round_saturate(product_i);
+    scaled_q <= round_saturate(product_q);
+  end
+
+endmodule
--- a/rtl/loc_core.sv
+++ b/rtl/loc_core.sv
@@ -14,6 +14,7 @@
   input  logic [20:0] frame_cycles,
   input  logic [3:0] loop_kp,
   input  logic [3:0] loop_ki,
+  input  logic [CARRIERS-1:0][GAIN_BITS-1:0] gain,
   input  logic coef_req,
   input  logic [5:0] coef_addr,
   input  logic [63:0] coef_data,
@@ -40,7 +41,7 @@
 );
 
   // Set the read latency in local cycles
-  localparam int LATENCY = 8;
+  localparam int LATENCY = 10;
 
   logic [CARRIERS_PER_LANE-1:0] window_en;
   logic window_clear;
@@ -50,6 +51,7 @@
   logic out_valid;
   logic out_sof;
   logic [1:0] out_slot;
+  logic [1:0] gain_slot;
 
   rd_ctrl #(
     .LATENCY(LATENCY)
@@ -77,6 +79,7 @@
     .out_valid(out_valid),
     .out_sof(out_sof),
     .out_slot(out_slot),
+    .gain_slot(gain_slot),
     .fill(fill),
     .running(running),
     .overflow_now(overflow_now),
@@ -114,6 +117,22 @@
   // Acknowledge when both lanes have written
   assign coef_ack = &coef_written;
 
+  // Apply each carrier's gain
+  logic [LANES-1:0][IQ_BITS-1:0] scaled_i;
+  logic [LANES-1:0][IQ_BITS-1:0] scaled_q;
+
+  for (genvar l = 0; l < LANES; l++) begin : g_gain
+    gain_stage u_gain (
+      .clk(clk),
+      .slot(gain_slot),
+      .gain(gain[l*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
+      .y_i(y_i[l]),
+      .y_q(y_q[l]),
+      .scaled_i(scaled_i[l]),
+      .scaled_q(scaled_q[l])
+    );
+  end
+
   // Register the outputs
   smp_out u_smp_out (
     .clk(clk),
@@ -122,10 +141,10 @@
     .valid(out_valid),
     .sof(out_sof),
     .slot(out_slot),
-    .i0(y_i[0]),
-    .q0(y_q[0]),
-    .i1(y_i[1]),
-    .q1(y_q[1]),
+    .i0(scaled_i[0]),
+    .q0(scaled_q[0]),
+    .i1(scaled_i[1]),
+    .q1(scaled_q[1]),
     .smp_valid(smp_valid),
     .smp_sof(smp_sof),
     .smp_slot(smp_slot),
--- a/rtl/rd_ctrl.sv
+++ b/rtl/rd_ctrl.sv
@@ -28,6 +28,7 @@
   output logic out_valid,
   output logic out_sof,
   output logic [1:0] out_slot,
+  output logic [1:0] gain_slot,
   output logic [PTR_BITS-1:0] fill,
   output logic running,
   output logic overflow_now,
@@ -366,17 +367,23 @@
   end
 
   // Time the output tags
+  // The gain stages take their carrier two cycles ahead of the output.
   logic out_valid_next;
   logic [1:0] out_slot_next;
+  logic [1:0] gain_slot_next;
 
   always_comb begin
     out_valid_next = 1'b0;
     out_slot_next = '0;
+    gain_slot_next = '0;
     for (int k = 0; k < CARRIERS_PER_LANE; k++) begin
       if (live[LATENCY+1+k]) begin
         out_valid_next = 1'b1;
         out_slot_next = 2'(k);
       end
+      if (token_valid[LATENCY-1+k]) begin
+        gain_slot_next = 2'(k);
+      end
     end
   end
 
@@ -385,10 +392,12 @@
       out_valid <= 1'b0;
       out_sof <= 1'b0;
       out_slot <= '0;
+      gain_slot <= '0;
     end else begin
       out_valid <= out_valid_next;
       out_sof <= live[LATENCY+1] & token_sof[LATENCY+1];
       out_slot <= out_slot_next;
+      gain_slot <= gain_slot_next;
     end
   end
 
