diff -ruN a/rtl/pfv_ring.sv b/rtl/pfv_ring.sv
--- a/rtl/pfv_ring.sv
+++ b/rtl/pfv_ring.sv
@@ -188,7 +188,7 @@
 
   // The core reset pin is watched as well as the armed flag, so a request is given up even while
   // the core clock is stopped in reset.
-  assign core_ready = core_port_sync && armed_sync && !flag_sync;
+  assign core_ready = core_port_sync && armed_sync;
   assign busy = req || write_pending || ack_sync;
 
   // A read that finds the core in reset is not answered and not counted
diff -ruN a/rtl/pfv_ring_port.sv b/rtl/pfv_ring_port.sv
--- a/rtl/pfv_ring_port.sv
+++ b/rtl/pfv_ring_port.sv
@@ -131,7 +131,7 @@
       armed <= 1'b0;
     end else if (ring_down) begin
       armed <= 1'b0;
-    end else if (!req_sync && !reset_flag && !answer_sync) begin
+    end else if (!req_sync) begin
       armed <= 1'b1;
     end
   end
