ECO 2: the MBIST status shows done only while the engine's done and both
stages of the core reset are also set, with its testbench run. make applies
this patch on top of eco/pfv_eco1.patch, in a copy under build/eco2/src.

diff -ruN a/rtl/pfv.sv b/rtl/pfv.sv
--- a/rtl/pfv.sv
+++ b/rtl/pfv.sv
@@ -518,7 +518,9 @@
     .mbist_start  (mbist_start),
     .mbist_groups (mbist_groups),
     .mbist_done   (mbist_done),
-    .mbist_fail   (mbist_fail)
+    .mbist_fail   (mbist_fail),
+    .core_port_n  (rst_core_port_n),
+    .core_rst_n   (rst_core_n)
   );
 
 endmodule
diff -ruN a/rtl/pfv_tap.sv b/rtl/pfv_tap.sv
--- a/rtl/pfv_tap.sv
+++ b/rtl/pfv_tap.sv
@@ -3,7 +3,9 @@
 // trst_n, with no release synchronizer, so the controller follows TMS from the
 // first rising edge of tck after trst_n rises. The MBIST done bit crosses from
 // the core through a synchronizer, and the fail bits are taken only while the
-// synchronized done is set.
+// synchronized done is set. The status shows done only while the core's done
+// and both stages of its reset are also set, so a reset or a new run hides
+// the result at once.
 module pfv_tap (
   input  logic        tck,
   input  logic        trst_n,
@@ -15,7 +17,9 @@
   output logic        mbist_start,
   output logic [2:0]  mbist_groups,
   input  logic        mbist_done,
-  input  logic [13:0] mbist_fail
+  input  logic [13:0] mbist_fail,
+  input  logic        core_port_n,
+  input  logic        core_rst_n
 );
 
   typedef enum logic [3:0] {
@@ -53,6 +57,7 @@
   logic [3:0]  ctrl_q;
   logic [15:0] status_word;
   logic        done_sync;
+  logic        done_shown;
   logic        tdo_q;
   logic        tdo_en_q;
 
@@ -114,7 +119,12 @@
     .q   (done_sync)
   );
 
-  assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_sync};
+  // The core's done and reset are read through logic, not a synchronizer;
+  // the plan's ECO 2 section gives the argument. The port gate falls as
+  // rst_n asserts and the internal reset one clk edge before the engine's
+  // registers clear, so done reads 0 before any fail bit can change.
+  assign done_shown  = done_sync & mbist_done & core_port_n & core_rst_n;
+  assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_shown};
 
   // Data registers
   always_comb begin
diff -ruN a/tb/pfv_tb.sv b/tb/pfv_tb.sv
--- a/tb/pfv_tb.sv
+++ b/tb/pfv_tb.sv
@@ -924,6 +924,280 @@
     return names.len() > 0 ? {lead, names} : "";
   endfunction
 
+  // MBIST_STATUS monitor
+  // It follows the TAP from its ports and judges every MBIST_STATUS capture that is shifted out, in
+  // any run. Done may read 1 only once a run started after the last rst_n assertion can have ended,
+  // and then with the fail bits that the planted faults give for that run's groups. Within three clk
+  // periods after rst_n falls, done must read 0 and the fail bits may still be those of the last run.
+  typedef enum int {
+    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
+    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
+  } tap_state_t;
+
+  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
+    case (state)
+      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
+      TAP_IDLE, TAP_UPDATE_DR, TAP_UPDATE_IR: return mode ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
+      TAP_CAPTURE_DR, TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
+      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
+      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
+      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
+      TAP_CAPTURE_IR, TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
+      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
+      default: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
+    endcase
+  endfunction
+
+  localparam int DFA_GROUP_CYCLES = 5136;
+  localparam int FBUF_GROUP_CYCLES = 1296;
+  localparam int RGT_GROUP_CYCLES = 2576;
+
+  function automatic logic [15:0] group_fail_mask(input logic [3:0] control);
+    return (control[1] ? FAIL_DFA : 16'h0000) | (control[2] ? FAIL_FBUF : 16'h0000) | (control[3] ? FAIL_RGT : 16'h0000);
+  endfunction
+
+  function automatic int group_cycles(input logic [3:0] control);
+    return (control[1] ? DFA_GROUP_CYCLES : 0) + (control[2] ? FBUF_GROUP_CYCLES : 0) + (control[3] ? RGT_GROUP_CYCLES : 0);
+  endfunction
+
+  // latest run, from the Update-DR that wrote its start
+  logic [15:0] watch_planted = 16'h0000;
+  real watch_reset_time = -1000.0;
+  int watch_reset_edges = 0;
+  int watch_reset_clk_edges = 0;
+  bit watch_run = 1'b0;
+  bit watch_run_done = 1'b0;
+  real watch_run_start = 0.0;
+  real watch_run_end = 0.0;
+  logic [15:0] watch_run_bits = 16'h0000;
+  bit watch_run_bits_known = 1'b0;
+
+  // result of the run before the latest, which the engine holds until the latest one starts
+  bit watch_prior_result = 1'b0;
+  logic [15:0] watch_prior_bits = 16'h0000;
+  bit watch_prior_known = 1'b1;
+
+  // result that may still show just after rst_n falls
+  bit watch_reset_result = 1'b0;
+  logic [15:0] watch_reset_bits = 16'h0000;
+  bit watch_reset_known = 1'b1;
+
+  task automatic watch_result(output bit result, output logic [15:0] bits, output bit known);
+    if (watch_run && $realtime >= watch_run_end) begin
+      result = 1'b1;
+      bits = watch_run_bits;
+      known = watch_run_bits_known;
+    end else if (watch_run) begin
+      result = watch_prior_result;
+      bits = watch_prior_bits;
+      known = watch_prior_known;
+    end else if ($realtime - watch_reset_time <= 3.0 * clk_period) begin
+      result = watch_reset_result;
+      bits = watch_reset_bits;
+      known = watch_reset_known;
+    end else begin
+      result = 1'b0;
+      bits = 16'h0000;
+      known = 1'b1;
+    end
+  endtask
+
+  always @(negedge rst_n) begin
+    watch_result(watch_reset_result, watch_reset_bits, watch_reset_known);
+    watch_reset_time = $realtime;
+    watch_reset_edges = 0;
+    watch_reset_clk_edges = 0;
+    watch_run = 1'b0;
+  end
+
+  always @(posedge clk) watch_reset_clk_edges++;
+
+  // A start written while rst_n is low starts no run, and one written during a run is ignored. A
+  // start after the earliest end of an unfinished run may or may not start another, so the earlier
+  // end stands and the fail bits are known only when both runs would give the same.
+  task automatic watch_start(input logic [3:0] control, input bit control_known);
+    real now;
+    now = $realtime;
+    if (rst_n !== 1'b1) return;
+    if (!control_known) begin
+      if (!watch_run || watch_run_done) begin
+        watch_result(watch_prior_result, watch_prior_bits, watch_prior_known);
+        watch_run_end = now;
+      end
+      watch_run = 1'b1;
+      watch_run_done = 1'b0;
+      watch_run_bits_known = 1'b0;
+      return;
+    end
+    if (watch_run && !watch_run_done) begin
+      if (now >= watch_run_end && (watch_planted & group_fail_mask(control)) != watch_run_bits)
+        watch_run_bits_known = 1'b0;
+      return;
+    end
+    watch_result(watch_prior_result, watch_prior_bits, watch_prior_known);
+    watch_run = 1'b1;
+    watch_run_done = 1'b0;
+    watch_run_start = now;
+    watch_run_end = now + real'(group_cycles(control)) * clk_period;
+    watch_run_bits = watch_planted & group_fail_mask(control);
+    watch_run_bits_known = 1'b1;
+  endtask
+
+  // what the capture edge allowed, judged once the bits are shifted out
+  real capture_time = 0.0;
+  int capture_edges = 0;
+  int capture_clk_edges = 0;
+  real capture_reset_time = 0.0;
+  bit capture_run = 1'b0;
+  bit capture_run_ended = 1'b0;
+  real capture_run_start = 0.0;
+  real capture_run_end = 0.0;
+  logic [15:0] capture_bits = 16'h0000;
+  bit capture_bits_known = 1'b0;
+  bit capture_at_reset = 1'b0;
+  bit capture_window = 1'b0;
+  bit capture_last_result = 1'b0;
+  logic [15:0] capture_last_bits = 16'h0000;
+  bit capture_last_known = 1'b1;
+  int status_captures = 0;
+
+  task automatic watch_status(input logic [15:0] status, input int count);
+    logic [15:0] mask;
+    string head;
+    string last;
+    mask = count >= 16 ? 16'hFFFF : 16'((1 << count) - 1);
+    status_captures++;
+    head = $sformatf("MBIST_STATUS captured at %0.3f ns reads %h", capture_time, status & mask);
+    if (count < 16) head = {head, $sformatf(" in its first %0d bits", count)};
+    last = capture_last_known ? $sformatf("%h", capture_last_bits & mask) : "unknown";
+    if ($isunknown(status & mask)) begin
+      fail({head, ", with unknown bits"});
+    end else if (status[0] !== 1'b1) begin
+      if ((status & mask) != 16'h0000) begin
+        if (!capture_window)
+          fail({head, ", fail bits or bit 1 set while done reads 0"});
+        else if ((status & mask & 16'h0002) != 16'h0000 ||
+                 (capture_last_known && ((status ^ capture_last_bits) & mask & 16'hFFFC) != 16'h0000))
+          fail({head, $sformatf(" %0.3f ns after rst_n fell, with done 0: the fail bits must read 0 or the last run's (%s)",
+                                capture_time - capture_reset_time, last)});
+      end
+    end else if (capture_at_reset) begin
+      if (!capture_last_result)
+        fail({head, ": done on the tck edge at which rst_n fell, with no run ended before it"});
+      else if (capture_last_known && ((status ^ capture_last_bits) & mask & 16'hFFFE) != 16'h0000)
+        fail({head, $sformatf(": done on the tck edge at which rst_n fell, with other fail bits than the last run's %s", last)});
+    end else if (!capture_run) begin
+      fail({head, $sformatf(": done with no run started since rst_n fell at %0.3f ns (tck edge %0d, clk edge %0d after it)",
+                             capture_reset_time, capture_edges, capture_clk_edges)});
+    end else if (!capture_run_ended) begin
+      fail({head, $sformatf(": done before the run started at %0.3f ns can have ended (%0.3f ns)",
+                             capture_run_start, capture_run_end)});
+    end else begin
+      if (capture_bits_known && ((status ^ capture_bits) & mask & 16'hFFFE) != 16'h0000)
+        fail({head, $sformatf(": the run started at %0.3f ns gives fail bits %h", capture_run_start, capture_bits & mask & 16'hFFFE)});
+      if (watch_run && watch_run_start == capture_run_start) watch_run_done = 1'b1;
+    end
+  endtask
+
+  tap_state_t watch_state = TAP_RESET;
+  logic [3:0] watch_ir = IR_IDCODE;
+  logic [3:0] watch_ir_shift = 4'b0001;
+  bit status_scan = 1'b0;
+  int status_count = 0;
+  logic [15:0] status_seen = 16'h0000;
+  bit control_scan = 1'b0;
+  int control_count = 0;
+  logic [3:0] control_seen = 4'h0;
+  logic [3:0] control_shift = 4'h0;
+
+  always @(posedge tck or negedge trst_n) begin
+    tap_state_t next;
+    if (trst_n !== 1'b1) begin
+      watch_state = TAP_RESET;
+      watch_ir = IR_IDCODE;
+      status_scan = 1'b0;
+      control_scan = 1'b0;
+    end else begin
+      watch_reset_edges++;
+      next = tap_next(watch_state, tms);
+      case (watch_state)
+        TAP_RESET: begin
+          watch_ir = IR_IDCODE;
+          status_scan = 1'b0;
+          control_scan = 1'b0;
+        end
+        TAP_CAPTURE_IR: watch_ir_shift = 4'b0001;
+        TAP_SHIFT_IR: watch_ir_shift = {tdi, watch_ir_shift[3:1]};
+        TAP_UPDATE_IR: watch_ir = watch_ir_shift;
+        TAP_CAPTURE_DR: begin
+          status_scan = watch_ir == IR_MBIST_STATUS;
+          control_scan = watch_ir == IR_MBIST_CTRL;
+          status_count = 0;
+          control_count = 0;
+          if (status_scan) begin
+            capture_time = $realtime;
+            capture_edges = watch_reset_edges;
+            capture_clk_edges = watch_reset_clk_edges;
+            capture_reset_time = watch_reset_time;
+            capture_run = watch_run && rst_n === 1'b1;
+            capture_run_ended = $realtime >= watch_run_end;
+            capture_run_start = watch_run_start;
+            capture_run_end = watch_run_end;
+            capture_bits = watch_run_bits;
+            capture_bits_known = watch_run_bits_known;
+
+            // A capture on the edge at which rst_n falls may show the last result whole. With
+            // rst_n already low, a run still marked has not yet been seen to be reset.
+            capture_at_reset = rst_n !== 1'b1 && (watch_run || watch_reset_time == $realtime);
+            if (capture_at_reset && watch_run)
+              watch_result(capture_last_result, capture_last_bits, capture_last_known);
+            else begin
+              capture_last_result = watch_reset_result;
+              capture_last_bits = watch_reset_bits;
+              capture_last_known = watch_reset_known;
+            end
+            capture_window = capture_at_reset || $realtime - watch_reset_time <= 3.0 * clk_period;
+          end
+        end
+        TAP_SHIFT_DR: begin
+          if (status_scan && status_count < 16) begin
+            status_seen[status_count] = tdo;
+            status_count++;
+            if (status_count == 16) begin
+              watch_status(status_seen, 16);
+              status_scan = 1'b0;
+            end
+          end
+          if (control_scan) begin
+            if (control_count < 4) control_seen[control_count] = tdo;
+            control_shift = {tdi, control_shift[3:1]};
+            control_count++;
+          end
+        end
+        default: ;
+      endcase
+
+      // The register may take its new value as early as the edge into Update-DR, so the run's
+      // earliest end is counted from there.
+      if (next == TAP_UPDATE_DR) begin
+        if (status_scan && status_count > 0) watch_status(status_seen, status_count);
+        status_scan = 1'b0;
+        if (control_scan && control_count > 0) begin
+          if (control_count < 4) begin
+            if (control_seen[0] !== 1'b1) watch_start(4'h0, 1'b0);
+          end else if (control_seen[0] !== 1'b1 && control_shift[0] === 1'b1) begin
+            watch_start(control_shift, 1'b1);
+          end
+        end
+        control_scan = 1'b0;
+      end
+      watch_state = next;
+    end
+  end
+
   // stream helpers
   longint expected_counter [7];
   string counter_names [7] = '{"verdicts released", "packets opened", "kept records", "dropped records",
@@ -1876,6 +2150,186 @@
     epilogue(0);
   endtask
 
+  // MBIST_STATUS around core resets
+  localparam logic [3:0] CTRL_TABLE = 4'b1001;
+  localparam logic [3:0] CTRL_FBUF = 4'b0101;
+  localparam logic [3:0] CTRL_NO_GROUP = 4'b0001;
+  localparam real SHORT_PULSE_NS = 0.4;
+  localparam real EDGE_MARGIN_NS = 0.1;
+
+  // clk edges, measured to place a reset against them
+  real clk_rise_time = 0.0;
+  real clk_rise_period = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_rise_time > 0.0) clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  function automatic real last_clk_rise(input real time_ns);
+    return clk_rise_time + $floor((time_ns - clk_rise_time) / clk_rise_period) * clk_rise_period;
+  endfunction
+
+  function automatic real random_ns(input real low, input real high);
+    return real'($urandom_range(int'($floor(high * 1000.0)), int'($ceil(low * 1000.0)))) / 1000.0;
+  endfunction
+
+  // A core reset that falls at status_reset_fall, held for the given clk cycles or, with 0, for
+  // SHORT_PULSE_NS only
+  real status_reset_fall = 0.0;
+  int status_reset_hold = 0;
+  bit status_reset_armed = 1'b0;
+
+  always @(posedge status_reset_armed) begin
+    #(status_reset_fall - $realtime);
+    rst_n = 1'b0;
+    if (status_reset_hold == 0) begin
+      #(SHORT_PULSE_NS);
+    end else begin
+      repeat (status_reset_hold) @(posedge clk);
+      #(real'($urandom_range(int'(clk_period * 1000.0) - 60, 40)) / 1000.0);
+    end
+    rst_n = 1'b1;
+    status_reset_armed = 1'b0;
+  end
+
+  // Placements 0 to 3 put the capture between clk edges placement and placement + 1 after rst_n
+  // falls (edge 0 is the fall), on the first tck edge after it. Placement 3 is the part of the
+  // fourth clk cycle that is still within three clk periods of the fall. Placements 4 to 7 put it on
+  // tck edge placement - 3 after the fall and more than three clk periods after it. Every edge is
+  // kept a margin away from the fall, the release of a short pulse and the capture. The result is 0
+  // when the capture edge given lies too close to a clk edge for the placement.
+  function automatic bit plan_status_reset(input int placement, input bit short_pulse, input real capture,
+                                           output real fall);
+    real period;
+    real edge_before;
+    real gap;
+    real low;
+    real high;
+    real after;
+    period = clk_rise_period;
+    low = EDGE_MARGIN_NS;
+    high = period - EDGE_MARGIN_NS - (short_pulse ? SHORT_PULSE_NS : 0.0);
+    if (placement < 4) begin
+      edge_before = last_clk_rise(capture - EDGE_MARGIN_NS);
+      gap = capture - edge_before;
+      if (gap > period - EDGE_MARGIN_NS) return 1'b0;
+      if (placement == 0 && gap - EDGE_MARGIN_NS < high) high = gap - EDGE_MARGIN_NS;
+      if (placement == 3) low = gap + EDGE_MARGIN_NS;
+      if (high < low + 0.005) return 1'b0;
+      edge_before = edge_before - real'(placement) * period;
+    end else begin
+      after = real'(placement - 4) * TCK_PERIOD + random_ns(placement == 4 ? 4.0 * period + 0.2 : period + 0.2,
+                                                             TCK_PERIOD - period - 0.2);
+      edge_before = last_clk_rise(capture - after);
+    end
+    fall = edge_before + random_ns(low, high);
+    return 1'b1;
+  endfunction
+
+  int status_last_shown = 0;
+  int status_zero_shown = 0;
+
+  // pulse 0 is shorter than a clk cycle, 1 is 3 to 6 cycles and 2 is 100
+  task automatic status_after_reset(input string name, input int placement, input int pulse,
+                                    input logic [15:0] last_bits);
+    logic [31:0] captured;
+    logic [15:0] status;
+    int lead;
+    int planned_edge;
+    real fall;
+    real after;
+    bit window;
+    string label;
+    string width;
+    width = "long";
+    if (pulse == 0) width = "sub-cycle";
+    if (pulse == 1) width = "short";
+    label = $sformatf("%s, %s pulse, placement %0d", name, width, placement);
+    tap_ir(IR_MBIST_STATUS);
+    lead = $urandom_range(8, 4);
+    while (!plan_status_reset(placement, pulse == 0, $realtime + real'(lead + 3) * TCK_PERIOD, fall)) begin
+      lead++;
+      if (lead > 30) begin
+        fail({label, ": no tck edge found for the placement"});
+        return;
+      end
+    end
+    status_reset_fall = fall;
+    status_reset_hold = pulse == 0 ? 0 : pulse == 1 ? $urandom_range(6, 3) : 100;
+    status_reset_armed = 1'b1;
+    repeat (lead) tap_move(1'b0, 1'b0);
+    tap_dr(16, 32'h0, captured);
+    status = captured[15:0];
+
+    // the placement, as the monitor saw it
+    planned_edge = placement < 4 ? 1 : placement - 3;
+    after = capture_time - watch_reset_time;
+    window = after <= 3.0 * clk_period;
+    if (capture_edges != planned_edge || (placement < 4 && capture_clk_edges != placement) || window != (placement < 4))
+      fail($sformatf("%s: the capture fell %0.3f ns after rst_n, on tck edge %0d and after clk edge %0d, off its plan, so the planned case went unchecked",
+                     label, after, capture_edges, capture_clk_edges));
+
+    if (window && status[1:0] === 2'b00 && status[15:2] === last_bits[15:2] && last_bits != 16'h0000) begin
+      status_last_shown++;
+      info($sformatf("%s: MBIST_STATUS %h, the last run's fail bits, %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d)",
+                     label, status, after, capture_edges, capture_clk_edges));
+    end else if (status === 16'h0000) begin
+      status_zero_shown++;
+      info($sformatf("%s: MBIST_STATUS 0000 %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d)",
+                     label, after, capture_edges, capture_clk_edges));
+    end else begin
+      fail($sformatf("%s: MBIST_STATUS %h %0.3f ns after rst_n fell (tck edge %0d, clk edge %0d), expected 0000%s",
+                     label, status, after, capture_edges, capture_clk_edges,
+                     window && last_bits != 16'h0000 ? {" or the last run's ", $sformatf("%h", last_bits)} : ""));
+    end
+    wait (!status_reset_armed);
+    repeat (4) @(posedge clk);
+  endtask
+
+  task automatic test_status_reset();
+    logic [15:0] faults;
+    logic [3:0] control;
+    real run_start;
+    planted_fail_bits(faults);
+    check_plants(FAIL_RGT);
+    if ((faults & FAIL_FBUF) != 16'h0000) fail("a field-buffer fault is planted, so no run ends without fail bits");
+    wait (tap_free);
+    tap_mbist_control(CTRL_TABLE, 4'b0000);
+    tap_wait_mbist_done(20000.0, 1'b1, faults & FAIL_RGT);
+
+    // A long pulse shows the TAP the same core as a short one until the short one is released, so
+    // it takes only the later placements.
+    for (int pulse = 0; pulse < 3; pulse++) begin
+      for (int placement = pulse == 2 ? 4 : 0; placement < 8; placement++) begin
+
+        // after a run with fail bits, start left at 1
+        status_after_reset("reset after a run with fail bits", placement, pulse, faults & FAIL_RGT);
+        tap_mbist_control(4'b0000, CTRL_TABLE);
+
+        // after a run without fail bits, start cleared
+        control = placement % 4 == 1 ? CTRL_FBUF : CTRL_NO_GROUP;
+        tap_mbist_control(control, 4'b0000);
+        tap_wait_mbist_done(20000.0, control == CTRL_FBUF, 16'h0000);
+        tap_mbist_control(4'b0000, control);
+        status_after_reset("reset after a run without fail bits", placement, pulse, 16'h0000);
+
+        // during a run
+        run_start = $realtime;
+        tap_mbist_control(CTRL_TABLE, 4'b0000);
+        repeat ($urandom_range(600, 0)) @(posedge clk);
+        status_after_reset("reset during a run", placement, pulse, 16'h0000);
+        if (status_reset_fall - run_start >= real'(RGT_GROUP_CYCLES) * clk_period)
+          fail("the reset came after the table run could have ended, so the reset during a run went unchecked");
+        tap_mbist_control(4'b0000, CTRL_TABLE);
+        tap_mbist_control(CTRL_TABLE, 4'b0000);
+        tap_wait_mbist_done(20000.0, 1'b1, faults & FAIL_RGT);
+      end
+    end
+    info($sformatf("%0d resets: %0d captures showed the last run's fail bits and %0d read 0000; %0d MBIST_STATUS captures checked by the monitor",
+                   status_last_shown + status_zero_shown, status_last_shown, status_zero_shown, status_captures));
+  endtask
+
   // watchdog
   initial begin
     #1.0;
@@ -1912,8 +2366,9 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     case_path = {"tests/cases/", test_name};
-    load_case();
+    if (test_name != "status_reset") load_case();
     prologue();
+    planted_fail_bits(watch_planted);
     fork
       begin
         tap_move(1'b0, 1'b0);
@@ -1936,9 +2391,12 @@
       "ring": test_ring();
       "mbist": test_mbist();
       "stale": test_stale();
+      "status_reset": test_status_reset();
       default: fail({"unknown test ", test_name});
     endcase
 
+    if (test_name != "status_reset" && $test$plusargs("status_reset")) test_status_reset();
+
     begin
       logic [15:0] faults;
       planted_fail_bits(faults);
