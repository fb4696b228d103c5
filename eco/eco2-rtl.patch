--- a/rtl/bev_mbist_ctrl.sv
+++ b/rtl/bev_mbist_ctrl.sv
@@ -2,7 +2,9 @@
 // rising edge of the TAP's start bit. It is taken only while BIST is idle,
 // and then only if the STATUS read of every partition shows ENABLED 0 and
 // DRAINED 1. mbist_start then pulses to all six partitions, and the run ends
-// once each partition has dropped mbist_done and raised it again.
+// once each partition has dropped mbist_done and raised it again. refused
+// follows the last start: a start refused while an earlier one is checked
+// keeps it set when that check ends.
 module bev_mbist_ctrl (
   input  logic       clk,
   input  logic       rst_n,
@@ -41,6 +43,7 @@
   logic       idle;
   logic       from_apb;
   logic       check_pass;
+  logic       refused_in_check;
   logic [5:0] done_seen;
   logic [5:0] fail_seen;
   logic [5:0] armed;
@@ -74,6 +77,7 @@
       check_request <= 1'b0;
       running <= 1'b0;
       from_apb <= 1'b0;
+      refused_in_check <= 1'b0;
       armed <= '0;
       mbist_start <= 1'b0;
       apb_answer <= 1'b0;
@@ -90,12 +94,14 @@
       if (idle && (apb_start || tap_rise)) begin
         check_request <= 1'b1;
         from_apb <= apb_start;
+        refused_in_check <= 1'b0;
       end
 
-      // Check result
+      // Check result. A later start refused during the check is the last
+      // start, so REFUSED stays set.
       if (check_request && check_done) begin
         check_request <= 1'b0;
-        refused <= ~check_pass;
+        refused <= ~check_pass | refused_in_check;
         if (from_apb) begin
           apb_answer <= 1'b1;
           apb_refused <= ~check_pass;
@@ -132,6 +138,9 @@
       if (tap_rise && !idle) begin
         refused <= 1'b1;
       end
+      if (check_request && (apb_start || tap_rise)) begin
+        refused_in_check <= 1'b1;
+      end
     end
   end
 
--- a/rtl/bev_tap.sv
+++ b/rtl/bev_tap.sv
@@ -1,7 +1,11 @@
 // IEEE 1149.1 test access port with IDCODE, BYPASS and an MBIST data register.
 // It runs on tck with an asynchronous trst_n and is kept off the scan chains.
 // The MBIST register's START bit is a level that the core samples through a
-// synchronizer, and its other captured bits are the BIST status.
+// synchronizer, and its other captured bits are the BIST status. The status
+// word crosses into tck through ten two-flop synchronizers, which may resolve
+// a change one edge apart; status_seen takes the word only when two successive
+// synchronized samples agree, so a capture never mixes the word before a
+// change with the word after it.
 module bev_tap
   import bev_pkg::*;
 (
@@ -43,6 +47,8 @@
   logic [3:0]  instruction;
   logic [3:0]  ir_shift;
   logic [31:0] dr_shift;
+  logic [9:0]  status_sync;
+  logic [9:0]  status_last;
   logic [9:0]  status_seen;
   logic        select_idcode;
   logic        select_mbist;
@@ -52,9 +58,16 @@
   ) u_status_sync (
     .clk (tck),
     .d   (mbist_status),
-    .q   (status_seen)
+    .q   (status_sync)
   );
 
+  always_ff @(posedge tck) begin
+    status_last <= status_sync;
+    if (status_sync == status_last) begin
+      status_seen <= status_sync;
+    end
+  end
+
   // State machine
   always_comb begin
     case (state)
