# deliberate test bug: a fault in lane 0's DFA SRAM also sets lane 3's fail bit
--- a/rtl/pfv_mbist.sv
+++ b/rtl/pfv_mbist.sv
@@ -314,7 +314,7 @@
       fail_fbuf_in_q <= 2'd0;
       fail_rgt_in_q  <= 2'd0;
     end else begin
-      fail_dfa_in_q  <= test_fail_dfa;
+      fail_dfa_in_q  <= test_fail_dfa | {test_fail_dfa[0], 3'b000};
       fail_fbuf_in_q <= test_fail_fbuf;
       fail_rgt_in_q  <= test_fail_rgt;
     end
