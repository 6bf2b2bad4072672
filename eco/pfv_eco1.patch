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
@@ -477,6 +481,7 @@
   ) u_mbist (
     .clk                (clk),
     .rst_core_n         (rst_core_n),
+    .test_mode          (test_mode),
     .mbist_start        (mbist_start),
     .mbist_groups       (mbist_groups),
     .mbist_done         (mbist_done),
@@ -496,6 +501,7 @@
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
@@ -2,6 +2,10 @@
 // A rising edge of the synchronized start bit from the TAP samples the group
 // select, stops the walker and the ring at a quiet point, clears the stream
 // enable and then tests the selected groups in turn, all DFA lanes together.
+// Each group is marched twice: with the checkerboard, in which adjacent bits
+// of a word and the same bit of adjacent rows hold opposite values, then
+// with the solid background, which leaves the memories cleared. In test mode
+// the checkerboard is off, so scan capture sees the engine of release 1.1.
 // Commands leave through one register stage here and one in each SRAM
 // wrapper, and the wrappers' sticky fail flags are collected into the status.
 module pfv_mbist #(
@@ -9,6 +13,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_core_n,
+  input  logic             test_mode,
 
   input  logic             mbist_start,
   input  logic [2:0]       mbist_groups,
@@ -31,6 +36,7 @@
   output logic             test_check,
   output logic             test_expect,
   output logic             test_clear,
+  output logic             test_checker,
   input  logic [LANES-1:0] test_fail_dfa,
   input  logic [1:0]       test_fail_fbuf,
   input  logic [1:0]       test_fail_rgt
@@ -70,6 +76,8 @@
   logic [7:0]  address_q;
   logic [2:0]  count_q;
   logic        idle_q;
+  logic        checker_q;
+  logic        checker_on;
 
   logic        two_ops;
   logic        descending;
@@ -120,6 +128,10 @@
 
   assign start_rise = start_sync && !start_prev_q;
 
+  // The new register is off the scan chains, so test mode keeps it out of
+  // every scanned flop's capture and the patterns of release 1.1 hold
+  assign checker_on = checker_q && !test_mode;
+
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       idle_q <= 1'b0;
@@ -169,6 +181,7 @@
       active_q       <= 1'b0;
       done_q         <= 1'b0;
       test_en_q      <= 3'd0;
+      checker_q      <= 1'b0;
     end else begin
       clear_enable_q <= 1'b0;
 
@@ -207,6 +220,7 @@
           element_q   <= 3'd0;
           second_op_q <= 1'b0;
           address_q   <= 8'd0;
+          checker_q   <= |pending_q;
           if (pending_q[GROUP_DFA]) begin
             group_q                <= 2'(GROUP_DFA);
             pending_q[GROUP_DFA]   <= 1'b0;
@@ -243,11 +257,23 @@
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
+            if (checker_on) begin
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
 
@@ -280,9 +306,12 @@
     end
   end
 
+  // The data bit is that of the word's even bits. Under the checkerboard it
+  // is inverted on odd rows, and each wrapper inverts it again for the odd
+  // bits of the word.
   always_ff @(posedge clk) begin
     test_addr_q <= address_q;
-    test_bit_q  <= op_bit;
+    test_bit_q  <= op_bit ^ (checker_on & address_q[0]);
     expect_q    <= test_bit_q;
   end
 
@@ -334,5 +363,8 @@
   assign test_check   = check_q;
   assign test_expect  = expect_q;
   assign test_clear   = clear_q;
+  // Changes only in SELECT and DRAIN, so it is steady over every command of
+  // a pass
+  assign test_checker = checker_on;
 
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
diff -ruN a/sim/macros/fakeram7_128x64.sv b/sim/macros/fakeram7_128x64.sv
--- a/sim/macros/fakeram7_128x64.sv
+++ b/sim/macros/fakeram7_128x64.sv
@@ -12,13 +12,19 @@
 
   // Planted faults
   // +ram_stuck1=ROW:BIT:INSTANCE makes one cell of that instance read 1 (+ram_stuck0 reads 0).
-  // Cells in several instances are given as a list separated by commas, with at most one row of
-  // each kind in an instance. Names are compared on their letters and digits alone, as a suffix
-  // of %m, because the netlists escape the generate names and may add a prefix to them.
+  // +ram_bridge_and=ROW:BIT:INSTANCE shorts bits BIT and BIT+1 of the row, so that both read the
+  // AND of the two stored bits (+ram_bridge_or reads the OR). Faults in several instances are
+  // given as a list separated by commas, with at most one row of each kind in an instance. Names
+  // are compared on their letters and digits alone, as a suffix of %m, because the netlists
+  // escape the generate names and may add a prefix to them.
   int          stuck_one_row = -1;
   int          stuck_zero_row = -1;
+  int          bridge_and_row = -1;
+  int          bridge_or_row = -1;
   logic [63:0] stuck_one_mask = '0;
   logic [63:0] stuck_zero_mask = '0;
+  logic [63:0] bridge_and_mask = '0;
+  logic [63:0] bridge_or_mask = '0;
   string       path;
   string       value;
 
@@ -38,40 +44,86 @@
     return mine.substr(mine.len() - wanted.len(), mine.len() - 1) == wanted;
   endfunction
 
-  task automatic plant(input string list, input bit level);
+  task automatic plant(input string list, input string kind);
     string entry;
     string target;
     int    row;
     int    column;
     int    from = 0;
+    string text;
     for (int i = 0; i <= list.len(); i++) begin
       if (i < list.len() && list.getc(i) != ",") continue;
       entry = list.substr(from, i - 1);
       from = i + 1;
       if ($sscanf(entry, "%d:%d:%s", row, column, target) != 3 || !names_me(target)) continue;
-      if (level) begin
-        if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
-        stuck_one_row = row;
-        stuck_one_mask[column] = 1'b1;
-      end else begin
-        if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
-        stuck_zero_row = row;
-        stuck_zero_mask[column] = 1'b1;
+      if (row < 0 || row >= 128 || column < 0 || column >= (kind.substr(0, 5) == "bridge" ? 63 : 64)) begin
+        $error("%s: no cell %0d:%0d for %s", path, row, column, kind);
+        continue;
       end
-      $display("INFO %s: row %0d bit %0d stuck at %0d", path, row, column, level);
+      case (kind)
+        "stuck1": begin
+          if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
+          stuck_one_row = row;
+          stuck_one_mask[column] = 1'b1;
+          text = "stuck at 1";
+        end
+        "stuck0": begin
+          if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
+          stuck_zero_row = row;
+          stuck_zero_mask[column] = 1'b1;
+          text = "stuck at 0";
+        end
+        "bridge_and": begin
+          if (bridge_and_row >= 0 && bridge_and_row != row) $error("%s: a second row with an AND bridge", path);
+          bridge_and_row = row;
+          bridge_and_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads AND", column + 1);
+        end
+        default: begin
+          if (bridge_or_row >= 0 && bridge_or_row != row) $error("%s: a second row with an OR bridge", path);
+          bridge_or_row = row;
+          bridge_or_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads OR", column + 1);
+        end
+      endcase
+      $display("INFO %s: row %0d bit %0d %s", path, row, column, text);
     end
+
+    // Bridges that share a bit would chain
+    if ((bridge_and_mask & (bridge_and_mask >> 1)) != '0 || (bridge_or_mask & (bridge_or_mask >> 1)) != '0
+        || (bridge_and_row == bridge_or_row
+            && ((bridge_and_mask | (bridge_and_mask << 1)) & (bridge_or_mask | (bridge_or_mask << 1))) != '0))
+      $error("%s: two bridges share a bit", path);
   endtask
 
+  // Both bits of each bridged pair read the AND (or OR) of the two stored bits
+  function automatic logic [63:0] bridged(input logic [63:0] word, input logic [63:0] and_mask,
+                                           input logic [63:0] or_mask);
+    logic [63:0] pair_and;
+    logic [63:0] pair_or;
+    logic [63:0] result;
+    pair_and = word & (word >> 1);
+    pair_or = word | (word >> 1);
+    result = word & ~(and_mask | (and_mask << 1) | or_mask | (or_mask << 1));
+    result = result | (pair_and & and_mask) | ((pair_and & and_mask) << 1);
+    result = result | (pair_or & or_mask) | ((pair_or & or_mask) << 1);
+    return result;
+  endfunction
+
   initial begin
     path = $sformatf("%m");
-    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, 1'b1);
-    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, 1'b0);
+    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, "stuck1");
+    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, "stuck0");
+    if ($value$plusargs("ram_bridge_and=%s", value)) plant(value, "bridge_and");
+    if ($value$plusargs("ram_bridge_or=%s", value)) plant(value, "bridge_or");
   end
 
   // A read during a write returns the old word, because both use the same edge.
   always_ff @(posedge clk) begin
     if (ce_in) begin
-      rd_out <= (mem[addr_in] | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
+      rd_out <= (bridged(mem[addr_in], int'(addr_in) == bridge_and_row ? bridge_and_mask : '0,
+                         int'(addr_in) == bridge_or_row ? bridge_or_mask : '0)
+                 | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
                 & ~(int'(addr_in) == stuck_zero_row ? stuck_zero_mask : '0);
       if (we_in) begin
         mem[addr_in] <= wd_in;
diff -ruN a/sim/macros/fakeram7_64x256.sv b/sim/macros/fakeram7_64x256.sv
--- a/sim/macros/fakeram7_64x256.sv
+++ b/sim/macros/fakeram7_64x256.sv
@@ -12,13 +12,19 @@
 
   // Planted faults
   // +ram_stuck1=ROW:BIT:INSTANCE makes one cell of that instance read 1 (+ram_stuck0 reads 0).
-  // Cells in several instances are given as a list separated by commas, with at most one row of
-  // each kind in an instance. Names are compared on their letters and digits alone, as a suffix
-  // of %m, because the netlists escape the generate names and may add a prefix to them.
+  // +ram_bridge_and=ROW:BIT:INSTANCE shorts bits BIT and BIT+1 of the row, so that both read the
+  // AND of the two stored bits (+ram_bridge_or reads the OR). Faults in several instances are
+  // given as a list separated by commas, with at most one row of each kind in an instance. Names
+  // are compared on their letters and digits alone, as a suffix of %m, because the netlists
+  // escape the generate names and may add a prefix to them.
   int           stuck_one_row = -1;
   int           stuck_zero_row = -1;
+  int           bridge_and_row = -1;
+  int           bridge_or_row = -1;
   logic [255:0] stuck_one_mask = '0;
   logic [255:0] stuck_zero_mask = '0;
+  logic [255:0] bridge_and_mask = '0;
+  logic [255:0] bridge_or_mask = '0;
   string        path;
   string        value;
 
@@ -38,40 +44,86 @@
     return mine.substr(mine.len() - wanted.len(), mine.len() - 1) == wanted;
   endfunction
 
-  task automatic plant(input string list, input bit level);
+  task automatic plant(input string list, input string kind);
     string entry;
     string target;
     int    row;
     int    column;
     int    from = 0;
+    string text;
     for (int i = 0; i <= list.len(); i++) begin
       if (i < list.len() && list.getc(i) != ",") continue;
       entry = list.substr(from, i - 1);
       from = i + 1;
       if ($sscanf(entry, "%d:%d:%s", row, column, target) != 3 || !names_me(target)) continue;
-      if (level) begin
-        if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
-        stuck_one_row = row;
-        stuck_one_mask[column] = 1'b1;
-      end else begin
-        if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
-        stuck_zero_row = row;
-        stuck_zero_mask[column] = 1'b1;
+      if (row < 0 || row >= 64 || column < 0 || column >= (kind.substr(0, 5) == "bridge" ? 255 : 256)) begin
+        $error("%s: no cell %0d:%0d for %s", path, row, column, kind);
+        continue;
       end
-      $display("INFO %s: row %0d bit %0d stuck at %0d", path, row, column, level);
+      case (kind)
+        "stuck1": begin
+          if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
+          stuck_one_row = row;
+          stuck_one_mask[column] = 1'b1;
+          text = "stuck at 1";
+        end
+        "stuck0": begin
+          if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
+          stuck_zero_row = row;
+          stuck_zero_mask[column] = 1'b1;
+          text = "stuck at 0";
+        end
+        "bridge_and": begin
+          if (bridge_and_row >= 0 && bridge_and_row != row) $error("%s: a second row with an AND bridge", path);
+          bridge_and_row = row;
+          bridge_and_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads AND", column + 1);
+        end
+        default: begin
+          if (bridge_or_row >= 0 && bridge_or_row != row) $error("%s: a second row with an OR bridge", path);
+          bridge_or_row = row;
+          bridge_or_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads OR", column + 1);
+        end
+      endcase
+      $display("INFO %s: row %0d bit %0d %s", path, row, column, text);
     end
+
+    // Bridges that share a bit would chain
+    if ((bridge_and_mask & (bridge_and_mask >> 1)) != '0 || (bridge_or_mask & (bridge_or_mask >> 1)) != '0
+        || (bridge_and_row == bridge_or_row
+            && ((bridge_and_mask | (bridge_and_mask << 1)) & (bridge_or_mask | (bridge_or_mask << 1))) != '0))
+      $error("%s: two bridges share a bit", path);
   endtask
 
+  // Both bits of each bridged pair read the AND (or OR) of the two stored bits
+  function automatic logic [255:0] bridged(input logic [255:0] word, input logic [255:0] and_mask,
+                                           input logic [255:0] or_mask);
+    logic [255:0] pair_and;
+    logic [255:0] pair_or;
+    logic [255:0] result;
+    pair_and = word & (word >> 1);
+    pair_or = word | (word >> 1);
+    result = word & ~(and_mask | (and_mask << 1) | or_mask | (or_mask << 1));
+    result = result | (pair_and & and_mask) | ((pair_and & and_mask) << 1);
+    result = result | (pair_or & or_mask) | ((pair_or & or_mask) << 1);
+    return result;
+  endfunction
+
   initial begin
     path = $sformatf("%m");
-    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, 1'b1);
-    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, 1'b0);
+    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, "stuck1");
+    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, "stuck0");
+    if ($value$plusargs("ram_bridge_and=%s", value)) plant(value, "bridge_and");
+    if ($value$plusargs("ram_bridge_or=%s", value)) plant(value, "bridge_or");
   end
 
   // A read during a write returns the old word, because both use the same edge.
   always_ff @(posedge clk) begin
     if (ce_in) begin
-      rd_out <= (mem[addr_in] | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
+      rd_out <= (bridged(mem[addr_in], int'(addr_in) == bridge_and_row ? bridge_and_mask : '0,
+                         int'(addr_in) == bridge_or_row ? bridge_or_mask : '0)
+                 | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
                 & ~(int'(addr_in) == stuck_zero_row ? stuck_zero_mask : '0);
       if (we_in) begin
         mem[addr_in] <= wd_in;
diff -ruN a/sim/macros/fakeram_256x128.sv b/sim/macros/fakeram_256x128.sv
--- a/sim/macros/fakeram_256x128.sv
+++ b/sim/macros/fakeram_256x128.sv
@@ -12,13 +12,19 @@
 
   // Planted faults
   // +ram_stuck1=ROW:BIT:INSTANCE makes one cell of that instance read 1 (+ram_stuck0 reads 0).
-  // Cells in several instances are given as a list separated by commas, with at most one row of
-  // each kind in an instance. Names are compared on their letters and digits alone, as a suffix
-  // of %m, because the netlists escape the generate names and may add a prefix to them.
+  // +ram_bridge_and=ROW:BIT:INSTANCE shorts bits BIT and BIT+1 of the row, so that both read the
+  // AND of the two stored bits (+ram_bridge_or reads the OR). Faults in several instances are
+  // given as a list separated by commas, with at most one row of each kind in an instance. Names
+  // are compared on their letters and digits alone, as a suffix of %m, because the netlists
+  // escape the generate names and may add a prefix to them.
   int           stuck_one_row = -1;
   int           stuck_zero_row = -1;
+  int           bridge_and_row = -1;
+  int           bridge_or_row = -1;
   logic [127:0] stuck_one_mask = '0;
   logic [127:0] stuck_zero_mask = '0;
+  logic [127:0] bridge_and_mask = '0;
+  logic [127:0] bridge_or_mask = '0;
   string        path;
   string        value;
 
@@ -38,40 +44,86 @@
     return mine.substr(mine.len() - wanted.len(), mine.len() - 1) == wanted;
   endfunction
 
-  task automatic plant(input string list, input bit level);
+  task automatic plant(input string list, input string kind);
     string entry;
     string target;
     int    row;
     int    column;
     int    from = 0;
+    string text;
     for (int i = 0; i <= list.len(); i++) begin
       if (i < list.len() && list.getc(i) != ",") continue;
       entry = list.substr(from, i - 1);
       from = i + 1;
       if ($sscanf(entry, "%d:%d:%s", row, column, target) != 3 || !names_me(target)) continue;
-      if (level) begin
-        if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
-        stuck_one_row = row;
-        stuck_one_mask[column] = 1'b1;
-      end else begin
-        if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
-        stuck_zero_row = row;
-        stuck_zero_mask[column] = 1'b1;
+      if (row < 0 || row >= 256 || column < 0 || column >= (kind.substr(0, 5) == "bridge" ? 127 : 128)) begin
+        $error("%s: no cell %0d:%0d for %s", path, row, column, kind);
+        continue;
       end
-      $display("INFO %s: row %0d bit %0d stuck at %0d", path, row, column, level);
+      case (kind)
+        "stuck1": begin
+          if (stuck_one_row >= 0 && stuck_one_row != row) $error("%s: a second row stuck at 1", path);
+          stuck_one_row = row;
+          stuck_one_mask[column] = 1'b1;
+          text = "stuck at 1";
+        end
+        "stuck0": begin
+          if (stuck_zero_row >= 0 && stuck_zero_row != row) $error("%s: a second row stuck at 0", path);
+          stuck_zero_row = row;
+          stuck_zero_mask[column] = 1'b1;
+          text = "stuck at 0";
+        end
+        "bridge_and": begin
+          if (bridge_and_row >= 0 && bridge_and_row != row) $error("%s: a second row with an AND bridge", path);
+          bridge_and_row = row;
+          bridge_and_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads AND", column + 1);
+        end
+        default: begin
+          if (bridge_or_row >= 0 && bridge_or_row != row) $error("%s: a second row with an OR bridge", path);
+          bridge_or_row = row;
+          bridge_or_mask[column] = 1'b1;
+          text = $sformatf("bridged to bit %0d, reads OR", column + 1);
+        end
+      endcase
+      $display("INFO %s: row %0d bit %0d %s", path, row, column, text);
     end
+
+    // Bridges that share a bit would chain
+    if ((bridge_and_mask & (bridge_and_mask >> 1)) != '0 || (bridge_or_mask & (bridge_or_mask >> 1)) != '0
+        || (bridge_and_row == bridge_or_row
+            && ((bridge_and_mask | (bridge_and_mask << 1)) & (bridge_or_mask | (bridge_or_mask << 1))) != '0))
+      $error("%s: two bridges share a bit", path);
   endtask
 
+  // Both bits of each bridged pair read the AND (or OR) of the two stored bits
+  function automatic logic [127:0] bridged(input logic [127:0] word, input logic [127:0] and_mask,
+                                           input logic [127:0] or_mask);
+    logic [127:0] pair_and;
+    logic [127:0] pair_or;
+    logic [127:0] result;
+    pair_and = word & (word >> 1);
+    pair_or = word | (word >> 1);
+    result = word & ~(and_mask | (and_mask << 1) | or_mask | (or_mask << 1));
+    result = result | (pair_and & and_mask) | ((pair_and & and_mask) << 1);
+    result = result | (pair_or & or_mask) | ((pair_or & or_mask) << 1);
+    return result;
+  endfunction
+
   initial begin
     path = $sformatf("%m");
-    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, 1'b1);
-    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, 1'b0);
+    if ($value$plusargs("ram_stuck1=%s", value)) plant(value, "stuck1");
+    if ($value$plusargs("ram_stuck0=%s", value)) plant(value, "stuck0");
+    if ($value$plusargs("ram_bridge_and=%s", value)) plant(value, "bridge_and");
+    if ($value$plusargs("ram_bridge_or=%s", value)) plant(value, "bridge_or");
   end
 
   // A read during a write returns the old word, because both use the same edge.
   always_ff @(posedge clk) begin
     if (ce_in) begin
-      rd_out <= (mem[addr_in] | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
+      rd_out <= (bridged(mem[addr_in], int'(addr_in) == bridge_and_row ? bridge_and_mask : '0,
+                         int'(addr_in) == bridge_or_row ? bridge_or_mask : '0)
+                 | (int'(addr_in) == stuck_one_row ? stuck_one_mask : '0))
                 & ~(int'(addr_in) == stuck_zero_row ? stuck_zero_mask : '0);
       if (we_in) begin
         mem[addr_in] <= wd_in;
diff -ruN a/tb/pfv_tb.sv b/tb/pfv_tb.sv
--- a/tb/pfv_tb.sv
+++ b/tb/pfv_tb.sv
@@ -805,7 +805,7 @@
     if (status[15:1] !== fail_bits[15:1])
       fail($sformatf("MBIST_STATUS %h, expected fail bits %h%s%s", status, {fail_bits[15:1], 1'b0},
                      fail_bit_list("; planted but not reported: ", fail_bits & ~status),
-                     fail_bit_list("; reported with no planted cell: ", status & ~fail_bits)));
+                     fail_bit_list("; reported with no planted fault: ", status & ~fail_bits)));
     info($sformatf("memory test done after %0.0f ns, status %h", $realtime - start, status));
   endtask
 
@@ -841,40 +841,74 @@
     end
   endtask
 
-  task automatic planted_kinds(output logic [15:0] stuck_one, output logic [15:0] stuck_zero);
+  // Planted fault kinds, in the order of their plusargs
+  localparam int KINDS = 4;
+  string kind_plusargs [KINDS] = '{"ram_stuck1", "ram_stuck0", "ram_bridge_and", "ram_bridge_or"};
+  string kind_names [KINDS] = '{"cell stuck at 1", "cell stuck at 0", "AND bridge", "OR bridge"};
+
+  task automatic planted_kinds(output logic [15:0] kind_bits [KINDS]);
     string list;
-    stuck_one = 16'h0000;
-    stuck_zero = 16'h0000;
-    if ($value$plusargs("ram_stuck1=%s", list)) add_fail_bits("ram_stuck1", list, stuck_one);
-    if ($value$plusargs("ram_stuck0=%s", list)) add_fail_bits("ram_stuck0", list, stuck_zero);
+    for (int kind = 0; kind < KINDS; kind++) begin
+      kind_bits[kind] = 16'h0000;
+      if ($value$plusargs({kind_plusargs[kind], "=%s"}, list)) add_fail_bits(kind_plusargs[kind], list, kind_bits[kind]);
+    end
   endtask
 
   task automatic planted_fail_bits(output logic [15:0] bits);
-    logic [15:0] stuck_one;
-    logic [15:0] stuck_zero;
-    planted_kinds(stuck_one, stuck_zero);
-    bits = stuck_one | stuck_zero;
-  endtask
+    logic [15:0] kind_bits [KINDS];
+    planted_kinds(kind_bits);
+    bits = 16'h0000;
+    for (int kind = 0; kind < KINDS; kind++) bits |= kind_bits[kind];
+  endtask
+
+  // A run that tests the DFA group must leave a lane without a fault, or a lane reported for another
+  // lane's fault would pass. It gives every SRAM one kind of fault only, because a fault of another
+  // kind would hide a broken comparison: stuck at 1 is found by reads of 0, stuck at 0 by reads of
+  // 1, and a bridge only under the checkerboard. The six runs that plant DFA faults (reset_core,
+  // reset_tap, mbist, reset_ring, framing and stale) give each lane each kind alone once and leave
+  // it without a fault in the other two. No lane's set of faulty runs contains another's, so a fail
+  // bit that one lane's fault raises for another lane fails some run. DFA faults lie in rows that the run's traffic
+  // never reads, table faults in entry bits that no field uses, and field-buffer bridges in rows
+  // that their runs never read.
+  bit plants_checked = 1'b0;
 
-  // A run that tests the DFA group must leave a lane without a cell, or a lane reported for another
-  // lane's cell would pass, and must give each lane one kind only, or the other comparison would hide
-  // a broken one. Over reset_tap, mbist and reset_core every lane goes without a cell once and has
-  // each kind alone once. The cells lie in rows that the run's tables never reach, and mbist keeps
-  // them off row 0, which its lanes step through on cleared rows.
-  task automatic check_dfa_plants();
-    logic [15:0] stuck_one;
-    logic [15:0] stuck_zero;
+  task automatic check_plants(input logic [15:0] groups);
+    logic [15:0] kind_bits [KINDS];
     logic [15:0] lanes_present;
-    planted_kinds(stuck_one, stuck_zero);
+    logic [15:0] seen;
+    logic [15:0] twice;
+    string text;
+    planted_kinds(kind_bits);
     lanes_present = 16'(((1 << lanes) - 1) << 2);
-    if ((stuck_one & FAIL_DFA) == 0) fail("no DFA SRAM has a cell stuck at 1");
-    if ((stuck_zero & FAIL_DFA) == 0) fail("no DFA SRAM has a cell stuck at 0");
-    if (((stuck_one | stuck_zero) & lanes_present) == lanes_present)
-      fail("every DFA lane has a planted cell, so a lane reported without one would go unseen");
-    if ((stuck_one & stuck_zero & FAIL_DFA) != 0)
-      fail($sformatf("cells of both kinds in %s", fail_bit_list("", stuck_one & stuck_zero & FAIL_DFA)));
-    info($sformatf("planted cells stuck at 1 in %s, stuck at 0 in %s",
-                   fail_bit_list("", stuck_one), fail_bit_list("", stuck_zero)));
+    seen = 16'h0000;
+    twice = 16'h0000;
+    text = "";
+    for (int kind = 0; kind < KINDS; kind++) begin
+      if ((groups & FAIL_DFA) != 0 && (kind_bits[kind] & FAIL_DFA) == 0)
+        fail($sformatf("no DFA SRAM has a planted %s", kind_names[kind]));
+      twice |= seen & kind_bits[kind];
+      seen |= kind_bits[kind];
+      if (text.len() > 0) text = {text, "; "};
+      text = {text, kind_names[kind], ": ", kind_bits[kind] == 0 ? "none" : fail_bit_list("", kind_bits[kind])};
+    end
+    if ((groups & FAIL_DFA) != 0 && (seen & lanes_present) == lanes_present)
+      fail("every DFA lane has a planted fault, so a lane reported without one would go unseen");
+    if ((groups & FAIL_FBUF) != 0 && (seen & FAIL_FBUF) == 0) fail("no fault planted in a field-buffer bank");
+    if ((groups & FAIL_RGT) != 0 && (seen & FAIL_RGT) == 0) fail("no fault planted in a table bank");
+    if (twice != 0) fail($sformatf("faults of two kinds in %s", fail_bit_list("", twice)));
+    info({"planted ", text});
+    plants_checked = 1'b1;
+  endtask
+
+  // Runs that plant faults but have no memory test of their own end with one on every group
+  task automatic closing_memory_test();
+    logic [15:0] faults;
+    planted_fail_bits(faults);
+    check_plants(FAIL_DFA);
+    wait (tap_free);
+    tap_mbist_control(4'b1111, 4'b0000);
+    tap_wait_mbist_done(60000.0, 1'b1, faults);
+    tap_mbist_control(4'b0000, 4'b1111);
   endtask
 
   function automatic string fail_bit_list(input string lead, input logic [15:0] bits);
@@ -1459,9 +1493,9 @@
     check_core_counters();
     epilogue(-1);
 
-    // DFA memory test on this run's planted cells, then a core reset clears the result
+    // DFA memory test on this run's planted faults, then a core reset clears the result
     planted_fail_bits(faults);
-    check_dfa_plants();
+    check_plants(FAIL_DFA);
     wait (tap_free);
     tap_mbist_control(4'b0011, 4'b0000);
     tap_wait_mbist_done(60000.0, 1'b1, faults & FAIL_DFA);
@@ -1582,11 +1616,9 @@
     check_core_counters();
     epilogue(0);
 
-    // The run must plant a cell in every group, or a broken comparator there would pass.
+    // The run must plant a fault in every group, or a broken comparator there would pass.
     planted_fail_bits(faults);
-    check_dfa_plants();
-    if ((faults & FAIL_FBUF) == 0) fail("no cell planted in a field-buffer bank");
-    if ((faults & FAIL_RGT) == 0) fail("no cell planted in a table bank");
+    check_plants(FAIL_DFA | FAIL_FBUF | FAIL_RGT);
 
     // DFA group
     tap_mbist_control(4'b0011, 4'b0000);
@@ -1689,9 +1721,7 @@
     // A bank's checker compares reads against 0 and against 1. This run plants the other kind of cell
     // from reset_tap's, in the other bank, so a broken comparison of either kind fails one of the runs.
     planted_fail_bits(faults);
-    check_dfa_plants();
-    if ((faults & FAIL_FBUF) == 0) fail("no cell planted in a field-buffer bank");
-    if ((faults & FAIL_RGT) == 0) fail("no cell planted in a table bank");
+    check_plants(FAIL_DFA | FAIL_FBUF | FAIL_RGT);
 
     load_frames(0);
     ring_flush();
@@ -1909,6 +1939,12 @@
       default: fail({"unknown test ", test_name});
     endcase
 
+    begin
+      logic [15:0] faults;
+      planted_fail_bits(faults);
+      if (faults != 0 && !plants_checked) closing_memory_test();
+    end
+
     repeat (20) @(posedge clk);
     info($sformatf("%0d beats taken, %0d verdicts checked, %0d errors", taken_beats, vd_ptr, errors));
     if (errors == 0) $display("BENCH PASS");
