--- a/rtl/bev_apb_bridge.sv
+++ b/rtl/bev_apb_bridge.sv
@@ -7,6 +7,10 @@
 // PSLVERR is never carried out afterwards. In the same way presetn raises
 // flush, and the pclk side starts no request until the core side has finished
 // what it had taken, answered with flush_done, and dropped it again.
+// The core side also keeps its own copy of presetn and takes no request
+// while that copy is low, because at power-on the pclk side's request can
+// hold its power-on value until presetn clears it. After a core reset,
+// blocked falls only once the copy is high.
 module bev_apb_bridge (
   // APB side
   input  logic        pclk,
@@ -56,6 +60,7 @@
   logic [31:0] hold_wdata;
 
   core_state_t core_state;
+  logic        apb_live;
   logic        req_seen;
   logic        ack;
   logic        blocked;
@@ -152,6 +157,14 @@
     .q   ({flush_seen, req_seen, blocked_echo})
   );
 
+  // presetn as the core side sees it. It is not reset, so that it is
+  // refreshed during a core reset.
+  bev_sync u_preset_core_sync (
+    .clk (clk),
+    .d   (presetn),
+    .q   (apb_live)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_state <= CORE_IDLE;
@@ -161,13 +174,13 @@
       access_valid <= 1'b0;
     end else begin
       access_valid <= 1'b0;
-      if (blocked && blocked_echo) begin
+      if (blocked && blocked_echo && apb_live) begin
         blocked <= 1'b0;
       end
       flush_done <= flush_seen && core_state == CORE_IDLE;
       case (core_state)
         CORE_IDLE: begin
-          if (req_seen && !blocked && !blocked_echo && !flush_seen) begin
+          if (req_seen && !blocked && !blocked_echo && !flush_seen && apb_live) begin
             access_valid <= 1'b1;
             core_state <= CORE_BUSY;
           end
