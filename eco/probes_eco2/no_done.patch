Probe: done in MBIST_STATUS ignores the engine's own done (mbist_done).
--- a/rtl/pfv_tap.sv
+++ b/rtl/pfv_tap.sv
@@ -123,7 +123,7 @@
   // the plan's ECO 2 section gives the argument. The port gate falls as
   // rst_n asserts and the internal reset one clk edge before the engine's
   // registers clear, so done reads 0 before any fail bit can change.
-  assign done_shown  = done_sync & mbist_done & core_port_n & core_rst_n;
+  assign done_shown  = done_sync & core_port_n & core_rst_n;
   assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_shown};
 
   // Data registers
