# deliberate test bug: the table wrapper's odd bits follow test_bit_q, so its checkerboard pass writes and expects solid words
--- a/rtl/pfv_sram_rgt.sv
+++ b/rtl/pfv_sram_rgt.sv
@@ -63,8 +63,8 @@
 
   // Background: test_bit_q is the value of the even bits; under the
   // checkerboard the odd bits hold its inverse
-  assign test_word   = {32{test_bit_q ^ test_checker_q, test_bit_q}};
-  assign expect_word = {32{test_expect_q ^ test_checker_q, test_expect_q}};
+  assign test_word   = {32{test_bit_q, test_bit_q}};
+  assign expect_word = {32{test_expect_q, test_expect_q}};
 
   // Macro input select
   assign ram_ce    = test_en_q | ce;
