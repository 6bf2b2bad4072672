diff -ruN a/rtl/pfv_rst_sync.sv b/rtl/pfv_rst_sync.sv
--- a/rtl/pfv_rst_sync.sv
+++ b/rtl/pfv_rst_sync.sv
@@ -43,7 +43,7 @@
     end
   end
 
-  assign port_n    = gate_q;
+  assign port_n    = port_q;
   assign rst_n_out = out_q;
 
 endmodule
