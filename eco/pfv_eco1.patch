ECO 1: the checkerboard background of the memory test, with its testbench.
make applies this patch to a copy of rtl/, tb/ and sim/ under build/eco/src.

diff -ruN a/rtl/pfv.sv b/rtl/pfv.sv
--- a/rtl/pfv.sv
+++ b/rtl/pfv.sv
@@ -171,6 +171,7 @@
   logic                 test_check;
   logic                 test_expect;
   logic                 test_clear;
+  logic                 test_checker;
   logic [LANES-1:0]     test_fail_dfa;
   logic [1:0]           test_fail_fbuf;
   logic [1:0]           test_fail_rgt;
@@ -280,6 +281,7 @@
     .test_check     (test_check),
     .test_expect    (test_expect),
     .test_clear     (test_clear),
+    .test_checker   (test_checker),
     .test_fail      (test_fail_rgt)
   );
 
@@ -306,6 +308,7 @@
     .test_check  (test_check),
     .test_expect (test_expect),
     .test_clear  (test_clear),
+    .test_checker (test_checker),
     .test_fail   (test_fail_fbuf)
   );
 
@@ -403,6 +406,7 @@
       .test_check    (test_check),
       .test_expect   (test_expect),
       .test_clear    (test_clear),
+      .test_checker  (test_checker),
       .test_fail     (test_fail_dfa[i])
     );
   end
@@ -496,6 +500,7 @@
     .test_check         (test_check),
     .test_expect        (test_expect),
     .test_clear         (test_clear),
+    .test_checker       (test_checker),
     .test_fail_dfa      (test_fail_dfa),
     .test_fail_fbuf     (test_fail_fbuf),
     .test_fail_rgt      (test_fail_rgt)
diff -ruN a/rtl/pfv_fbuf.sv b/rtl/pfv_fbuf.sv
--- a/rtl/pfv_fbuf.sv
+++ b/rtl/pfv_fbuf.sv
@@ -32,6 +32,7 @@
   input  logic                 test_check,
   input  logic                 test_expect,
   input  logic                 test_clear,
+  input  logic                 test_checker,
   output logic [1:0]           test_fail
 );
 
@@ -103,6 +104,7 @@
       .test_check  (test_check),
       .test_expect (test_expect),
       .test_clear  (test_clear),
+      .test_checker (test_checker),
       .test_fail   (test_fail[b])
     );
   end
diff -ruN a/rtl/pfv_lane.sv b/rtl/pfv_lane.sv
--- a/rtl/pfv_lane.sv
+++ b/rtl/pfv_lane.sv
@@ -66,6 +66,7 @@
   input  logic           test_check,
   input  logic           test_expect,
   input  logic           test_clear,
+  input  logic           test_checker,
   output logic           test_fail
 );
 
@@ -542,6 +543,7 @@
     .test_check  (test_check),
     .test_expect (test_expect),
     .test_clear  (test_clear),
+    .test_checker (test_checker),
     .test_fail   (test_fail)
   );
 
diff -ruN a/rtl/pfv_mbist.sv b/rtl/pfv_mbist.sv
--- a/rtl/pfv_mbist.sv
+++ b/rtl/pfv_mbist.sv
@@ -2,8 +2,11 @@
 // A rising edge of the synchronized start bit from the TAP samples the group
 // select, stops the walker and the ring at a quiet point, clears the stream
 // enable and then tests the selected groups in turn, all DFA lanes together.
-// Commands leave through one register stage here and one in each SRAM
-// wrapper, and the wrappers' sticky fail flags are collected into the status.
+// Each group is marched twice: with the checkerboard, in which adjacent bits
+// of a word and the same bit of adjacent rows hold opposite values, then
+// with the solid background, which leaves the memories cleared. Commands leave through one register stage here
+// and one in each SRAM wrapper, and the wrappers' sticky fail flags are
+// collected into the status.
 module pfv_mbist #(
   parameter int LANES = 8
 ) (
@@ -31,6 +34,7 @@
   output logic             test_check,
   output logic             test_expect,
   output logic             test_clear,
+  output logic             test_checker,
   input  logic [LANES-1:0] test_fail_dfa,
   input  logic [1:0]       test_fail_fbuf,
   input  logic [1:0]       test_fail_rgt
@@ -70,6 +74,7 @@
   logic [7:0]  address_q;
   logic [2:0]  count_q;
   logic        idle_q;
+  logic        checker_q;
 
   logic        two_ops;
   logic        descending;
@@ -169,6 +174,7 @@
       active_q       <= 1'b0;
       done_q         <= 1'b0;
       test_en_q      <= 3'd0;
+      checker_q      <= 1'b0;
     end else begin
       clear_enable_q <= 1'b0;
 
@@ -207,6 +213,7 @@
           element_q   <= 3'd0;
           second_op_q <= 1'b0;
           address_q   <= 8'd0;
+          checker_q   <= |pending_q;
           if (pending_q[GROUP_DFA]) begin
             group_q                <= 2'(GROUP_DFA);
             pending_q[GROUP_DFA]   <= 1'b0;
@@ -243,11 +250,23 @@
           end
         end
 
+        // After the checkerboard pass the same group is marched again with
+        // the solid background. The background changes only here and in
+        // SELECT, once the last check of the pass before has reached its
+        // fail flag.
         DRAIN: begin
           count_q <= count_q + 3'd1;
           if (count_q == DRAIN_LAST) begin
-            test_en_q <= 3'd0;
-            state_q   <= SELECT;
+            checker_q <= 1'b0;
+            if (checker_q) begin
+              element_q   <= 3'd0;
+              second_op_q <= 1'b0;
+              address_q   <= 8'd0;
+              state_q     <= MARCH;
+            end else begin
+              test_en_q <= 3'd0;
+              state_q   <= SELECT;
+            end
           end
         end
 
@@ -280,9 +299,12 @@
     end
   end
 
+  // The data bit is that of the word's even bits. Under the checkerboard it
+  // is inverted on odd rows, and each wrapper inverts it again for the odd
+  // bits of the word.
   always_ff @(posedge clk) begin
     test_addr_q <= address_q;
-    test_bit_q  <= op_bit;
+    test_bit_q  <= op_bit ^ (checker_q & address_q[0]);
     expect_q    <= test_bit_q;
   end
 
@@ -334,5 +356,8 @@
   assign test_check   = check_q;
   assign test_expect  = expect_q;
   assign test_clear   = clear_q;
+  // Changes only in SELECT and DRAIN, so it is steady over every command of
+  // a pass
+  assign test_checker = checker_q;
 
 endmodule
diff -ruN a/rtl/pfv_rgt.sv b/rtl/pfv_rgt.sv
--- a/rtl/pfv_rgt.sv
+++ b/rtl/pfv_rgt.sv
@@ -33,6 +33,7 @@
   input  logic               test_check,
   input  logic               test_expect,
   input  logic               test_clear,
+  input  logic               test_checker,
   output logic [1:0]         test_fail
 );
 
@@ -87,6 +88,7 @@
       .test_check  (test_check),
       .test_expect (test_expect),
       .test_clear  (test_clear),
+      .test_checker (test_checker),
       .test_fail   (test_fail[bank])
     );
   end
diff -ruN a/rtl/pfv_sram_dfa.sv b/rtl/pfv_sram_dfa.sv
--- a/rtl/pfv_sram_dfa.sv
+++ b/rtl/pfv_sram_dfa.sv
@@ -16,6 +16,7 @@
   input  logic           test_check,
   input  logic           test_expect,
   input  logic           test_clear,
+  input  logic           test_checker,
   output logic           test_fail
 );
 
@@ -26,12 +27,15 @@
   logic           test_check_q;
   logic           test_expect_q;
   logic           test_clear_q;
+  logic           test_checker_q;
   logic           test_fail_q;
 
   logic           ram_ce;
   logic           ram_we;
   logic [7:0]     ram_addr;
   logic [127:0]   ram_wdata;
+  logic [127:0]   test_word;
+  logic [127:0]   expect_word;
   logic           mismatch;
 
   // Test port stage
@@ -54,13 +58,19 @@
     test_addr_q   <= test_addr[7:0];
     test_bit_q    <= test_bit;
     test_expect_q <= test_expect;
+    test_checker_q <= test_checker;
   end
 
+  // Background: test_bit_q is the value of the even bits; under the
+  // checkerboard the odd bits hold its inverse
+  assign test_word   = {64{test_bit_q ^ test_checker_q, test_bit_q}};
+  assign expect_word = {64{test_expect_q ^ test_checker_q, test_expect_q}};
+
   // Macro input select
   assign ram_ce    = test_en_q | ce;
   assign ram_we    = test_en_q ? test_we_q : we;
   assign ram_addr  = test_en_q ? test_addr_q : addr;
-  assign ram_wdata = test_en_q ? {128{test_bit_q}} : wdata;
+  assign ram_wdata = test_en_q ? test_word : wdata;
 
   fakeram_256x128 u_ram (
     .rd_out  (rdata),
@@ -72,7 +82,7 @@
   );
 
   // Read comparator
-  assign mismatch = test_expect_q ? !(&rdata) : (|rdata);
+  assign mismatch = |(rdata ^ expect_word);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/pfv_sram_fbuf.sv b/rtl/pfv_sram_fbuf.sv
--- a/rtl/pfv_sram_fbuf.sv
+++ b/rtl/pfv_sram_fbuf.sv
@@ -16,6 +16,7 @@
   input  logic           test_check,
   input  logic           test_expect,
   input  logic           test_clear,
+  input  logic           test_checker,
   output logic           test_fail
 );
 
@@ -26,12 +27,15 @@
   logic           test_check_q;
   logic           test_expect_q;
   logic           test_clear_q;
+  logic           test_checker_q;
   logic           test_fail_q;
 
   logic           ram_ce;
   logic           ram_we;
   logic [5:0]     ram_addr;
   logic [255:0]   ram_wdata;
+  logic [255:0]   test_word;
+  logic [255:0]   expect_word;
   logic           mismatch;
 
   // Test port stage
@@ -54,13 +58,19 @@
     test_addr_q   <= test_addr[5:0];
     test_bit_q    <= test_bit;
     test_expect_q <= test_expect;
+    test_checker_q <= test_checker;
   end
 
+  // Background: test_bit_q is the value of the even bits; under the
+  // checkerboard the odd bits hold its inverse
+  assign test_word   = {128{test_bit_q ^ test_checker_q, test_bit_q}};
+  assign expect_word = {128{test_expect_q ^ test_checker_q, test_expect_q}};
+
   // Macro input select
   assign ram_ce    = test_en_q | ce;
   assign ram_we    = test_en_q ? test_we_q : we;
   assign ram_addr  = test_en_q ? test_addr_q : addr;
-  assign ram_wdata = test_en_q ? {256{test_bit_q}} : wdata;
+  assign ram_wdata = test_en_q ? test_word : wdata;
 
   fakeram7_64x256 u_ram (
     .rd_out  (rdata),
@@ -72,7 +82,7 @@
   );
 
   // Read comparator
-  assign mismatch = test_expect_q ? !(&rdata) : (|rdata);
+  assign mismatch = |(rdata ^ expect_word);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/pfv_sram_rgt.sv b/rtl/pfv_sram_rgt.sv
--- a/rtl/pfv_sram_rgt.sv
+++ b/rtl/pfv_sram_rgt.sv
@@ -16,6 +16,7 @@
   input  logic           test_check,
   input  logic           test_expect,
   input  logic           test_clear,
+  input  logic           test_checker,
   output logic           test_fail
 );
 
@@ -26,12 +27,15 @@
   logic           test_check_q;
   logic           test_expect_q;
   logic           test_clear_q;
+  logic           test_checker_q;
   logic           test_fail_q;
 
   logic           ram_ce;
   logic           ram_we;
   logic [6:0]     ram_addr;
   logic [63:0]    ram_wdata;
+  logic [63:0]    test_word;
+  logic [63:0]    expect_word;
   logic           mismatch;
 
   // Test port stage
@@ -54,13 +58,19 @@
     test_addr_q   <= test_addr[6:0];
     test_bit_q    <= test_bit;
     test_expect_q <= test_expect;
+    test_checker_q <= test_checker;
   end
 
+  // Background: test_bit_q is the value of the even bits; under the
+  // checkerboard the odd bits hold its inverse
+  assign test_word   = {32{test_bit_q ^ test_checker_q, test_bit_q}};
+  assign expect_word = {32{test_expect_q ^ test_checker_q, test_expect_q}};
+
   // Macro input select
   assign ram_ce    = test_en_q | ce;
   assign ram_we    = test_en_q ? test_we_q : we;
   assign ram_addr  = test_en_q ? test_addr_q : addr;
-  assign ram_wdata = test_en_q ? {64{test_bit_q}} : wdata;
+  assign ram_wdata = test_en_q ? test_word : wdata;
 
   fakeram7_128x64 u_ram (
     .rd_out  (rdata),
@@ -72,7 +82,7 @@
   );
 
   // Read comparator
-  assign mismatch = test_expect_q ? !(&rdata) : (|rdata);
+  assign mismatch = |(rdata ^ expect_word);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
