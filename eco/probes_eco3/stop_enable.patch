diff -ruN a/rtl/pfv_walker.sv b/rtl/pfv_walker.sv
--- a/rtl/pfv_walker.sv
+++ b/rtl/pfv_walker.sv
@@ -188,7 +188,7 @@
   // before another beat can be taken. The stop takes the open packet's beats even with enable low,
   // since the memory test waits for that packet to end.
   assign skid_load     = {1'b0, skid_used_next} + {2'b0, fs_ready_q};
-  assign fs_ready_next = (enable | stop_at_packet)
+  assign fs_ready_next = enable
                        & ~walker_hold
                        & oq_room
                        & (skid_load <= 3'd2)
