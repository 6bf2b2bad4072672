diff -ruN a/rtl8/pfv8_tap.sv b/rtl8/pfv8_tap.sv
--- a/rtl8/pfv8_tap.sv
+++ b/rtl8/pfv8_tap.sv
@@ -160,7 +160,7 @@
   end
 
   // MBIST control register, written on the falling edge in Update-DR
-  always_ff @(negedge tck or negedge trst_n) begin
+  always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ctrl_q <= 4'd0;
     end else if (state_q == RESET) begin
