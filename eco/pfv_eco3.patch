ECO 3: the port gate of each reset synchronizer opens only once the internal
reset has acted, a core reset raises a flag that the ring side must answer
before the core re-arms, the memory test's stop takes an open packet's beats
with enable low, and the TAP updates MBIST_CTRL and the instruction on the
falling edge of tck, with the testbench runs for each. make applies this
patch on top of eco/pfv_eco1.patch and eco/pfv_eco2.patch, in a copy under
build/eco3/src.

diff -ruN a/rtl/pfv_ring.sv b/rtl/pfv_ring.sv
--- a/rtl/pfv_ring.sv
+++ b/rtl/pfv_ring.sv
@@ -3,7 +3,7 @@
 // becomes one as soon as its address has passed, so the answer can replace bytes B11 to B19 of the
 // same frame. Requests cross to the core by a four-phase req/ack handshake. A write that finds the
 // core in reset waits for it, a request cut by a core reset is given up, and a frame that comes
-// while a request is pending is dropped.
+// while a request is pending is dropped. The core's reset flag is answered once req is low.
 module pfv_ring #(
   parameter int LANES = 8
 ) (
@@ -68,6 +68,9 @@
 
   logic          ack;
   logic          armed;
+  logic          reset_flag;
+  logic          reset_answer;
+  logic          flag_sync;
   logic [63:0]   read_data;
   logic          ack_sync;
   logic          armed_sync;
@@ -174,9 +177,18 @@
     .q   (core_port_sync)
   );
 
+  pfv_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_flag_sync (
+    .clk (ring_clk),
+    .d   (reset_flag),
+    .q   (flag_sync)
+  );
+
   // The core reset pin is watched as well as the armed flag, so a request is given up even while
   // the core clock is stopped in reset.
-  assign core_ready = core_port_sync && armed_sync;
+  assign core_ready = core_port_sync && armed_sync && !flag_sync;
   assign busy = req || write_pending || ack_sync;
 
   // A read that finds the core in reset is not answered and not counted
@@ -202,6 +214,15 @@
     end
   end
 
+  // Reset flag answer
+  always_ff @(posedge ring_clk) begin
+    if (!rst_ring_n) begin
+      reset_answer <= 1'b0;
+    end else begin
+      reset_answer <= flag_sync && !req;
+    end
+  end
+
   // Request register, stable from the frame's action point until the handshake ends
   pfv_icg u_request_icg (
     .clk       (ring_clk),
@@ -291,6 +312,8 @@
     .req_data           (req_data),
     .ack                (ack),
     .armed              (armed),
+    .reset_flag         (reset_flag),
+    .reset_answer       (reset_answer),
     .read_data          (read_data),
     .enable             (enable),
     .ring_idle          (ring_idle),
diff -ruN a/rtl/pfv_ring_port.sv b/rtl/pfv_ring_port.sv
--- a/rtl/pfv_ring_port.sv
+++ b/rtl/pfv_ring_port.sv
@@ -1,8 +1,9 @@
 // Core side of the ring: performs ring requests on the table-write bus and answers status reads.
 // A request is taken once its synchronized req is seen while armed, copied into core registers and
 // then acknowledged, and ack falls when req has fallen. The port is disarmed by a core reset and
-// while the ring is in reset, and re-arms only after seeing req low, so a request cut by either
-// reset is dropped rather than performed late.
+// while the ring is in reset. A core reset also sets a flag that stays up until the ring side has
+// answered it, and the port re-arms only once flag, answer and req are all low, so a request cut by
+// either reset is dropped rather than performed late.
 module pfv_ring_port #(
   parameter int LANES = 8
 ) (
@@ -19,6 +20,8 @@
   input  logic [127:0]   req_data,
   output logic           ack,
   output logic           armed,
+  output logic           reset_flag,
+  input  logic           reset_answer,
   output logic [63:0]    read_data,
 
   // control and status
@@ -61,6 +64,7 @@
   port_state_t  state_next;
   logic         req_sync;
   logic         ring_port_sync;
+  logic         answer_sync;
   logic         ring_down;
   logic         accept;
   logic         abandon;
@@ -100,15 +104,34 @@
     .q   (ring_port_sync)
   );
 
+  pfv_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_answer_sync (
+    .clk (clk),
+    .d   (reset_answer),
+    .q   (answer_sync)
+  );
+
   assign ring_down = !ring_port_sync;
 
+  // Reset flag. A core reset far shorter than a ring_clk period is otherwise missed by the ring
+  // side, which would then raise req on a stale ready and later abandon a request we had taken.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      reset_flag <= 1'b1;
+    end else if (answer_sync) begin
+      reset_flag <= 1'b0;
+    end
+  end
+
   // Arming: a req already high when the port comes out of reset is never taken
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       armed <= 1'b0;
     end else if (ring_down) begin
       armed <= 1'b0;
-    end else if (!req_sync) begin
+    end else if (!req_sync && !reset_flag && !answer_sync) begin
       armed <= 1'b1;
     end
   end
diff -ruN a/rtl/pfv_rst_sync.sv b/rtl/pfv_rst_sync.sv
--- a/rtl/pfv_rst_sync.sv
+++ b/rtl/pfv_rst_sync.sv
@@ -8,6 +8,7 @@
 
   logic meta_q;
   logic port_q;
+  logic gate_q;
   logic pipe_q;
   logic out_q;
 
@@ -22,14 +23,27 @@
     end
   end
 
-  // Internal reset runs two cycles behind the port gate, so the asynchronous
+  // Internal reset runs two cycles behind the release stage, so the asynchronous
   // assertion reaches only the port gates and never a flop's D input.
   always_ff @(posedge clk) begin
     pipe_q <= port_q;
     out_q  <= pipe_q;
   end
 
-  assign port_n    = port_q;
+  // Port gate. It opens on the fourth edge after the pin rises, with the
+  // internal reset's release, so the registers behind the ports have been
+  // reset on the third and fourth edges even after a pulse with no edge
+  // inside. A register rather than logic, so it never glitches open while
+  // the stages change.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gate_q <= 1'b0;
+    end else begin
+      gate_q <= port_q & pipe_q;
+    end
+  end
+
+  assign port_n    = gate_q;
   assign rst_n_out = out_q;
 
 endmodule
diff -ruN a/rtl/pfv_tap.sv b/rtl/pfv_tap.sv
--- a/rtl/pfv_tap.sv
+++ b/rtl/pfv_tap.sv
@@ -96,19 +96,21 @@
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift_q <= IR_CAPTURE;
-      ir_q       <= IR_IDCODE;
-    end else begin
-      if (state_q == CAPTURE_IR) begin
-        ir_shift_q <= IR_CAPTURE;
-      end else if (state_q == SHIFT_IR) begin
-        ir_shift_q <= {tdi, ir_shift_q[3:1]};
-      end
-
-      if (state_q == RESET) begin
-        ir_q <= IR_IDCODE;
-      end else if (state_q == UPDATE_IR) begin
-        ir_q <= ir_shift_q;
-      end
+    end else if (state_q == CAPTURE_IR) begin
+      ir_shift_q <= IR_CAPTURE;
+    end else if (state_q == SHIFT_IR) begin
+      ir_shift_q <= {tdi, ir_shift_q[3:1]};
+    end
+  end
+
+  // Update-IR and Test-Logic-Reset act on the falling edge, as IEEE 1149.1 asks
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      ir_q <= IR_IDCODE;
+    end else if (state_q == RESET) begin
+      ir_q <= IR_IDCODE;
+    end else if (state_q == UPDATE_IR) begin
+      ir_q <= ir_shift_q;
     end
   end
 
@@ -157,8 +159,8 @@
     end
   end
 
-  // MBIST control register
-  always_ff @(posedge tck or negedge trst_n) begin
+  // MBIST control register, written on the falling edge in Update-DR
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ctrl_q <= 4'd0;
     end else if (state_q == RESET) begin
diff -ruN a/rtl/pfv_walker.sv b/rtl/pfv_walker.sv
--- a/rtl/pfv_walker.sv
+++ b/rtl/pfv_walker.sv
@@ -185,9 +185,10 @@
   // The skid keeps room for the beat that may be taken in this cycle, which lets fs_ready stay high
   // with one beat waiting, so a one-cycle stall costs one beat. Under stop_at_packet, fs_ready rises
   // only while a packet is open and never in two cycles in a row, so the end of the packet is seen
-  // before another beat can be taken.
+  // before another beat can be taken. The stop takes the open packet's beats even with enable low,
+  // since the memory test waits for that packet to end.
   assign skid_load     = {1'b0, skid_used_next} + {2'b0, fs_ready_q};
-  assign fs_ready_next = enable
+  assign fs_ready_next = (enable | stop_at_packet)
                        & ~walker_hold
                        & oq_room
                        & (skid_load <= 3'd2)
diff -ruN a/tb/pfv_tb.sv b/tb/pfv_tb.sv
--- a/tb/pfv_tb.sv
+++ b/tb/pfv_tb.sv
@@ -109,7 +109,8 @@
   real clk_period = 1.0667;
   int lanes = 0;
   int errors = 0;
-  real watchdog_ns = 400000.0;
+  localparam real WATCHDOG_NS = 400000.0;
+  real watchdog_ns = WATCHDOG_NS;
 
   task automatic fail(input string message);
     errors++;
@@ -130,6 +131,7 @@
   real clk_low;
   bit tck_run = 1'b1;
   bit tap_free = 1'b0;
+  real tck_period = TCK_PERIOD;
 
   initial begin
     clk = 1'b0;
@@ -162,9 +164,9 @@
     forever begin
       wait (tck_run);
       tck = 1'b1;
-      #(TCK_PERIOD / 2.0);
+      #(tck_period / 2.0);
       tck = 1'b0;
-      #(TCK_PERIOD / 2.0);
+      #(tck_period / 2.0);
     end
   end
 
@@ -428,6 +430,17 @@
     last_verdict_time = $realtime;
   endtask
 
+  // Ports that must stay closed after a reset, set by the runs of short resets. While
+  // closed_verdicts is set, a verdict is an offence of its own and is not matched to the list.
+  bit closed_stream = 1'b0;
+  bit closed_verdicts = 1'b0;
+  int closed_ready_edges = 0;
+  int closed_takes = 0;
+  real closed_ready_first = 0.0;
+  int closed_verdict_edges = 0;
+  real closed_verdict_first = 0.0;
+  logic [15:0] closed_verdict_flow = 16'h0000;
+
   always @(posedge clk) begin
     if (rst_n !== 1'b1) begin
       if (vd_valid !== 1'b0) fail("vd_valid high while rst_n is low");
@@ -437,7 +450,7 @@
       if (stall_prev && (vd_valid !== 1'b1 || vd_match !== stall_match || vd_flow !== stall_flow))
         fail($sformatf("verdict changed while vd_valid and not vd_ready: flow %h match %h became valid %b flow %h match %h",
                        stall_flow, stall_match, vd_valid, vd_flow, vd_match));
-      if (vd_valid === 1'b1 && vd_ready === 1'b1) check_verdict();
+      if (vd_valid === 1'b1 && vd_ready === 1'b1 && !closed_verdicts) check_verdict();
       if (vd_valid === 1'b1 && vd_ready !== 1'b1) vd_stall_cycles++;
       stall_prev = vd_valid === 1'b1 && vd_ready !== 1'b1;
       stall_match = vd_match;
@@ -467,6 +480,12 @@
     if (fs_ready !== 1'b0 || vd_valid !== 1'b0) fail("fs_ready or vd_valid still high just after rst_n fell");
   end
 
+  // A pulse with no clk edge inside also ends a stalled verdict and an open packet
+  always @(negedge rst_n) begin
+    stall_prev = 1'b0;
+    port_open = 1'b0;
+  end
+
   always @(negedge ring_rst_n) begin
     #0.02;
     if (ring_out !== 8'h00) fail($sformatf("ring_out %h just after ring_rst_n fell", ring_out));
@@ -496,6 +515,12 @@
   end
 
   // ring monitor: every byte comes back one ring_clk later, except an answered read
+  // After a short ring reset the check of the short resets judges ring_out for ring_cut_edges edges.
+  bit ring_pulse_fell = 1'b0;
+  int ring_cut_edges = 0;
+
+  always @(negedge ring_rst_n) ring_pulse_fell = 1'b1;
+
   logic [7:0] in_previous = 8'h00;
   int in_position = -1;
   int in_position_previous = -1;
@@ -513,31 +538,34 @@
     logic [7:0] now_out;
     now_in = ring_in;
     now_out = ring_out;
-    if (ring_rst_n !== 1'b1) begin
-      if (now_out !== 8'h00) fail($sformatf("ring_out %h during ring reset", now_out));
+    if (ring_rst_n !== 1'b1 || ring_pulse_fell) begin
+      if (ring_rst_n !== 1'b1 && now_out !== 8'h00) fail($sformatf("ring_out %h during ring reset", now_out));
+      ring_pulse_fell = 1'b0;
       in_position = -1;
       in_position_previous = -1;
       in_previous = 8'h00;
       in_read = 1'b0;
       in_read_previous = 1'b0;
     end else begin
-      if (in_read_previous && in_position_previous >= 11) begin
-        if (in_position_previous == 11) begin
-          answer_seen = now_out === 8'h01;
-          if (!answer_seen && now_out !== in_previous)
-            fail($sformatf("read frame byte 11 came back as %h", now_out));
-        end else if (answer_seen) begin
-          answer_bytes[8 * (in_position_previous - 12) +: 8] = now_out;
+      if (ring_cut_edges == 0) begin
+        if (in_read_previous && in_position_previous >= 11) begin
+          if (in_position_previous == 11) begin
+            answer_seen = now_out === 8'h01;
+            if (!answer_seen && now_out !== in_previous)
+              fail($sformatf("read frame byte 11 came back as %h", now_out));
+          end else if (answer_seen) begin
+            answer_bytes[8 * (in_position_previous - 12) +: 8] = now_out;
+          end else if (now_out !== in_previous) begin
+            fail($sformatf("unanswered read frame byte %0d came back as %h, sent %h", in_position_previous, now_out, in_previous));
+          end
+          if (in_position_previous == 19) begin
+            read_answered = answer_seen;
+            read_value = answer_bytes;
+            reads_done++;
+          end
         end else if (now_out !== in_previous) begin
-          fail($sformatf("unanswered read frame byte %0d came back as %h, sent %h", in_position_previous, now_out, in_previous));
-        end
-        if (in_position_previous == 19) begin
-          read_answered = answer_seen;
-          read_value = answer_bytes;
-          reads_done++;
+          fail($sformatf("ring_out %h, expected %h forwarded (frame byte %0d)", now_out, in_previous, in_position_previous));
         end
-      end else if (now_out !== in_previous) begin
-        fail($sformatf("ring_out %h, expected %h forwarded (frame byte %0d)", now_out, in_previous, in_position_previous));
       end
 
       if (in_position < 0 || in_position == 19) begin
@@ -1198,6 +1226,12 @@
     end
   end
 
+  real update_dr_fall = 0.0;
+
+  always @(negedge tck) begin
+    if (watch_state == TAP_UPDATE_DR) update_dr_fall = $realtime;
+  end
+
   // stream helpers
   longint expected_counter [7];
   string counter_names [7] = '{"verdicts released", "packets opened", "kept records", "dropped records",
@@ -2330,6 +2364,548 @@
                    status_last_shown + status_zero_shown, status_last_shown, status_zero_shown, status_captures));
   endtask
 
+  // Short resets, the requests they cut and the memory test's stop
+  // These runs make their own traffic. Each packet is one beat with one empty record of DNS type 1,
+  // which table entry 1 of bank 0 (written as 0) leaves uncovered, and a flow tag of its own, so a
+  // verdict from before a reset cannot pass for a later one.
+  localparam logic [15:0] OWN_FLOW = 16'h3000;
+  localparam int WRITE_CUT_ROUNDS = 80;
+
+  // The stop before a run: the start's synchronizer, the open packet's last beat at one beat every
+  // other cycle and its verdict, which takes well under the 276 cycles of a 255-byte record.
+  localparam int STOP_CYCLES = 300;
+
+  // The start bit crosses to clk through two flops, so one update lands on either of two clk edges.
+  localparam real UPDATE_SPREAD_CYCLES = 2.0;
+
+  task automatic own_packets(input int first, input int count);
+    for (int i = first; i < first + count; i++) begin
+      beat_mem[i] = '0;
+      beat_mem[i][325:320] = 6'd1;
+      beat_mem[i][343:328] = OWN_FLOW + 16'(i);
+      beat_mem[i][351:344] = 8'h01;
+      beat_mem[i][352] = 1'b1;
+      beat_mem[i][353] = 1'b1;
+      verdict_mem[i] = '0;
+      verdict_mem[i][399:384] = OWN_FLOW + 16'(i);
+    end
+  endtask
+
+  task automatic own_offer(input int first, input int count);
+    @(negedge clk);
+    drv_ptr = first;
+    drv_end = first + count;
+    drv_wait = -1;
+    drv_shown = 1'b0;
+    vd_ptr = first;
+    vd_end = first + count;
+  endtask
+
+  task automatic own_drain(input string label, input int limit_cycles);
+    int cycles;
+    cycles = 0;
+    while ((drv_ptr < drv_end || vd_ptr < vd_end) && cycles < limit_cycles) begin
+      @(posedge clk);
+      cycles++;
+    end
+    if (drv_ptr < drv_end || vd_ptr < vd_end) begin
+      fail($sformatf("%s: %0d beats and %0d verdicts still missing after %0d cycles",
+                     label, drv_end - drv_ptr, vd_end - vd_ptr, limit_cycles));
+      @(negedge clk);
+      drv_end = drv_ptr;
+      drv_shown = 1'b0;
+      vd_end = vd_ptr;
+    end
+  endtask
+
+  task automatic own_counters(input string label, input int packets);
+    read_expect(ADDR_OPENED, 64'(packets), {"packets_opened ", label});
+    read_expect(ADDR_RELEASED, 64'(packets), {"verdicts ", label});
+    read_expect(ADDR_DROPPED, 64'(packets), {"dropped_records ", label});
+  endtask
+
+  // closed ports, counted from the fall of a short reset
+  always @(posedge clk) begin
+    if (closed_stream && fs_ready === 1'b1) begin
+      if (closed_ready_edges == 0) closed_ready_first = $realtime;
+      closed_ready_edges++;
+      if (fs_valid === 1'b1) closed_takes++;
+    end
+    if (closed_verdicts && vd_valid === 1'b1) begin
+      if (closed_verdict_edges == 0) begin
+        closed_verdict_first = $realtime;
+        closed_verdict_flow = vd_flow;
+      end
+      closed_verdict_edges++;
+    end
+    if (closed_verdicts && !closed_stream && fs_valid === 1'b1 && fs_ready === 1'b1) closed_verdicts = 1'b0;
+  end
+
+  task automatic closed_start();
+    closed_ready_edges = 0;
+    closed_takes = 0;
+    closed_verdict_edges = 0;
+    closed_stream = 1'b1;
+    closed_verdicts = 1'b1;
+  endtask
+
+  task automatic closed_report(input string label);
+    string text;
+    text = "";
+    if (closed_ready_edges > 0)
+      text = $sformatf("fs_ready high at %0d clk edges from %0.3f ns and %0d beats taken, before CONTROL.enable was written again",
+                       closed_ready_edges, closed_ready_first, closed_takes);
+    if (closed_verdict_edges > 0) begin
+      if (text.len() > 0) text = {text, "; "};
+      text = {text, $sformatf("vd_valid high at %0d clk edges from %0.3f ns with flow %h, a packet from before the reset",
+                              closed_verdict_edges, closed_verdict_first, closed_verdict_flow)};
+    end
+    if (text.len() > 0) fail({label, ": ", text});
+  endtask
+
+  // rst_n low from fall for width ns, which must hold no clk edge
+  real pulse_fall = 0.0;
+  real pulse_rise = 0.0;
+
+  task automatic core_pulse(input real fall, input real width);
+    real edge_before;
+    #(fall - $realtime);
+    edge_before = clk_rise_time;
+    rst_n = 1'b0;
+    pulse_fall = $realtime;
+    closed_start();
+    #(width);
+    rst_n = 1'b1;
+    pulse_rise = $realtime;
+    if (clk_rise_time != edge_before)
+      fail($sformatf("a clk edge lay inside rst_n low from %0.3f to %0.3f ns, so the short pulse went unchecked", pulse_fall, pulse_rise));
+  endtask
+
+  // After a short core reset nothing is counted, and the CONTROL write opens the stream again
+  task automatic reopen_stream(input string label);
+    int start;
+    repeat (30) @(posedge clk);
+    read_expect(ADDR_OPENED, 64'h0, {"packets_opened after the ", label});
+    read_expect(ADDR_RELEASED, 64'h0, {"verdicts after the ", label});
+    read_expect(ADDR_CONTROL, 64'h0, {"CONTROL after the ", label});
+    start = ring_sent + ring_queue.size();
+    enable_stream(1'b1);
+    wait_ring_sent(start + 19);
+    @(negedge clk);
+    closed_stream = 1'b0;
+    vd_ptr = drv_ptr;
+  endtask
+
+  // ring_out after a short ring reset: idle, or the byte that ring_in carried one cycle before
+  real ring_rise_time = 0.0;
+  real ring_pulse_fall = 0.0;
+  real ring_pulse_rise = 0.0;
+  logic [7:0] ring_in_before = 8'h00;
+  int ring_cut_index = 0;
+  int ring_cut_offences = 0;
+  int ring_cut_edge = 0;
+  real ring_cut_first = 0.0;
+  logic [7:0] ring_cut_byte = 8'h00;
+  logic [7:0] ring_cut_forward = 8'h00;
+
+  always @(posedge ring_clk) begin
+    if (ring_cut_edges > 0) begin
+      ring_cut_index++;
+      if (ring_out !== 8'h00 && ring_out !== ring_in_before) begin
+        if (ring_cut_offences == 0) begin
+          ring_cut_first = $realtime;
+          ring_cut_byte = ring_out;
+          ring_cut_forward = ring_in_before;
+          ring_cut_edge = ring_cut_index;
+        end
+        ring_cut_offences++;
+      end
+      ring_cut_edges--;
+    end
+    ring_in_before = ring_in;
+    ring_rise_time = $realtime;
+  end
+
+  task automatic ring_pulse(input real fall, input real width);
+    real edge_before;
+    #(fall - $realtime);
+    edge_before = ring_rise_time;
+    ring_rst_n = 1'b0;
+    ring_queue.delete();
+    ring_pulse_fall = $realtime;
+    ring_cut_index = 0;
+    ring_cut_offences = 0;
+    ring_cut_edges = 30;
+    #(width);
+    ring_rst_n = 1'b1;
+    ring_pulse_rise = $realtime;
+    if (ring_rise_time != edge_before)
+      fail($sformatf("a ring_clk edge lay inside ring_rst_n low from %0.3f to %0.3f ns, so the short pulse went unchecked",
+                     ring_pulse_fall, ring_pulse_rise));
+  endtask
+
+  task automatic test_reset_short();
+    int next;
+    int start;
+    int reopened;
+    int cycles;
+    real delay;
+    real width;
+    real taken;
+    string label;
+    next = 0;
+    ring_write(8'h01, 16'h0001, 128'h0);
+    enable_stream(1'b1);
+    ring_flush();
+    vd_mode = 0;
+
+    // stream: a one-beat packet offered every cycle, the pulse in a cycle that takes one
+    for (int round = 0; round < 4; round++) begin
+      own_packets(next, 160);
+      own_offer(next, 160);
+      repeat ($urandom_range(60, 20)) @(posedge clk);
+      cycles = 0;
+      @(posedge clk);
+      while ((fs_valid !== 1'b1 || fs_ready !== 1'b1) && cycles < 1000) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (fs_ready !== 1'b1) fail($sformatf("stream round %0d: fs_ready never high before the pulse", round));
+      delay = random_ns(0.1, 0.4);
+      width = random_ns(0.1, clk_rise_period - delay - EDGE_MARGIN_NS);
+      core_pulse($realtime + delay, width);
+      label = $sformatf("stream round %0d, rst_n low from %0.3f to %0.3f ns", round, pulse_fall, pulse_rise);
+      reopen_stream(label);
+      reopened = drv_ptr;
+      own_drain(label, 4000);
+      own_counters({"after the ", label}, drv_end - reopened);
+      closed_report(label);
+      next = drv_end;
+    end
+
+    // verdict: one held with vd_ready low, and vd_ready high from the pulse on
+    for (int round = 0; round < 4; round++) begin
+      own_packets(next, 3);
+      vd_mode = 2;
+      own_offer(next, 3);
+      cycles = 0;
+      while ((drv_ptr < drv_end || vd_valid !== 1'b1) && cycles < 2000) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (vd_valid !== 1'b1) fail($sformatf("verdict round %0d: no verdict came to wait on vd_ready", round));
+      repeat ($urandom_range(20, 2)) @(posedge clk);
+      delay = random_ns(0.1, 0.4);
+      width = round == 0 ? 0.108 : random_ns(0.1, clk_rise_period - delay - EDGE_MARGIN_NS);
+      core_pulse($realtime + delay, width);
+      vd_mode = 0;
+      label = $sformatf("verdict round %0d, rst_n low from %0.3f to %0.3f ns", round, pulse_fall, pulse_rise);
+      reopen_stream(label);
+      own_packets(next + 3, 2);
+      own_offer(next + 3, 2);
+      own_drain(label, 2000);
+      own_counters({"after the ", label}, 2);
+      closed_report(label);
+      next += 5;
+    end
+
+    // ring: an ID read cut after the block has taken B11, with idle bytes from the release on
+    for (int round = 0; round < 4; round++) begin
+      ring_wait_sent();
+      ring_idle(4);
+      start = ring_sent + ring_queue.size();
+      ring_push(make_frame(1'b1, ring_id, 8'h00, ADDR_ID, 128'h0));
+      wait_ring_sent(start + 12);
+      @(posedge ring_clk);
+      taken = $realtime;
+      repeat ($urandom_range(1, 0)) @(posedge ring_clk);
+      width = random_ns(0.1, 1.5);
+      delay = random_ns(EDGE_MARGIN_NS, RING_PERIOD - width - EDGE_MARGIN_NS);
+      ring_pulse($realtime + delay, width);
+      label = $sformatf("ring round %0d, ring_rst_n low from %0.3f to %0.3f ns, B11 taken at %0.3f ns",
+                        round, ring_pulse_fall, ring_pulse_rise, taken);
+      wait (ring_cut_edges == 0);
+      if (ring_cut_offences > 0)
+        fail($sformatf("%s: ring_out %h at the ring_clk edge at %0.3f ns, edge %0d after the release, where only 00 or the forwarded %h may come (%0d such edges)",
+                       label, ring_cut_byte, ring_cut_first, ring_cut_edge, ring_cut_forward, ring_cut_offences));
+      ring_idle(20);
+      read_expect(ADDR_ID, {40'h0, 4'd1, 4'(lanes), 16'h5046}, {"ID after the ", label});
+    end
+    epilogue(0);
+  endtask
+
+  task automatic test_write_cut();
+    int start;
+    int misses;
+    int counted;
+    real b19;
+    real phase;
+    real offset;
+    real fall;
+    real width;
+    real edge_before;
+    logic [63:0] abandoned;
+    logic [63:0] abandoned_before;
+    logic [63:0] control;
+    string label;
+    misses = 0;
+    counted = 0;
+    read_value_of(ADDR_WRITES_ABANDONED, "writes_abandoned", abandoned_before);
+    read_expect(ADDR_CONTROL, 64'h0, "CONTROL before the cut writes");
+    for (int round = 0; round < WRITE_CUT_ROUNDS; round++) begin
+
+      // CONTROL.enable = 1 written, then rst_n low 3 to 14 clk cycles after the edge that takes B19,
+      // at a phase in the ring_clk period that steps through the whole period over the rounds
+      phase = RING_PERIOD * (real'(round) + real'($urandom_range(999, 0)) / 1000.0) / real'(WRITE_CUT_ROUNDS);
+      start = ring_sent + ring_queue.size();
+      enable_stream(1'b1);
+      wait_ring_sent(start + 20);
+      @(posedge ring_clk);
+      b19 = $realtime;
+      offset = phase + RING_PERIOD * real'($urandom_range(2, 0));
+      while (offset < 3.0 * clk_rise_period + 0.7 || offset > 14.0 * clk_rise_period)
+        offset = phase + RING_PERIOD * real'($urandom_range(2, 0));
+      width = random_ns(0.1, 0.5);
+      fall = b19 + offset;
+      edge_before = last_clk_rise(fall);
+      if (fall < edge_before + EDGE_MARGIN_NS) fall = edge_before + EDGE_MARGIN_NS;
+      if (fall + width > edge_before + clk_rise_period - EDGE_MARGIN_NS)
+        fall = edge_before + clk_rise_period - EDGE_MARGIN_NS - width;
+      core_pulse(fall, width);
+      label = $sformatf("round %0d, rst_n low from %0.3f to %0.3f ns, %0.2f clk cycles after the ring_clk edge at %0.3f ns that took B19",
+                        round, pulse_fall, pulse_rise, (pulse_fall - b19) / clk_rise_period, b19);
+
+      repeat (300) @(posedge clk);
+      read_value_of(ADDR_WRITES_ABANDONED, "writes_abandoned", abandoned);
+      read_value_of(ADDR_CONTROL, "CONTROL", control);
+      closed_stream = 1'b0;
+      closed_verdicts = 1'b0;
+      if (abandoned != abandoned_before) counted++;
+      if (control !== 64'h0 || closed_ready_edges > 0) begin
+        misses++;
+        if (misses <= 3)
+          fail($sformatf("%s: CONTROL reads %h and fs_ready was high at %0d clk edges after the fall (first at %0.3f ns), expected CONTROL 0 and fs_ready low; writes_abandoned went from %0d to %0d",
+                         label, control, closed_ready_edges, closed_ready_first, abandoned_before, abandoned));
+        if (control !== 64'h0) enable_stream(1'b0);
+      end
+      abandoned_before = abandoned;
+    end
+    info($sformatf("%0d cut CONTROL writes: %0d counted in writes_abandoned, %0d ended with CONTROL set or fs_ready high",
+                   WRITE_CUT_ROUNDS, counted, misses));
+    if (misses > 3) fail($sformatf("%0d of %0d rounds in all ended with CONTROL set or fs_ready high", misses, WRITE_CUT_ROUNDS));
+    epilogue(int'(abandoned_before));
+  endtask
+
+  task automatic test_mbist_open();
+    logic [3:0] runs [2] = '{4'b0101, 4'b0001};
+    logic [3:0] control;
+    logic [15:0] faults;
+    logic [15:0] expected;
+    logic [15:0] status;
+    logic [63:0] value;
+    bit answered;
+    bit done;
+    int next;
+    int cycles;
+    int bound;
+    real update;
+    string label;
+    planted_fail_bits(faults);
+    next = 0;
+    ring_write(8'h01, 16'h0001, 128'h0);
+    vd_mode = 0;
+    wait (tap_free);
+    for (int round = 0; round < 2; round++) begin
+      control = runs[round];
+      expected = faults & group_fail_mask(control);
+      label = control == 4'b0001 ? "run with no group" : "field-buffer run";
+
+      // a record of two bytes over a beat with fs_sop and a beat with fs_eop
+      own_packets(next, 2);
+      beat_mem[next][325:320] = 6'd2;
+      beat_mem[next][15:0] = 16'h4102;
+      beat_mem[next][353] = 1'b0;
+      beat_mem[next + 1][7:0] = 8'h42;
+      beat_mem[next + 1][352] = 1'b0;
+      enable_stream(1'b1);
+      ring_flush();
+      own_offer(next, 1);
+      cycles = 0;
+      while (drv_ptr < next + 1 && cycles < 2000) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (drv_ptr < next + 1) fail($sformatf("%s: the packet's first beat was not taken", label));
+
+      // disable with the packet open, start, then the rest of the packet and the CONTROL write
+      enable_stream(1'b0);
+      ring_read(ADDR_STATE, value, answered);
+      if (!answered || value[0] !== 1'b0 || value[3] !== 1'b0)
+        fail($sformatf("%s: STATE %h after CONTROL.enable was cleared with a packet open, expected enable and walker idle clear",
+                       label, value));
+      tap_mbist_control(4'b0000, 4'b0000);
+      tap_mbist_control(control, 4'b0000);
+      update = update_dr_fall;
+      @(negedge clk);
+      drv_end = next + 2;
+      enable_stream(1'b1);
+
+      // done within twice the march and the stop
+      bound = 2 * (group_cycles(control) + STOP_CYCLES);
+      done = 1'b0;
+      while (!done && $realtime - update < real'(bound) * clk_period) begin
+        tap_mbist_status(status);
+        done = status[0] === 1'b1;
+      end
+      if (!done) begin
+        ring_read(ADDR_STATE, value, answered);
+        fail($sformatf("%s: MBIST_STATUS %h %0.0f ns after the start's Update-DR at %0.3f ns, beyond the %0d clk cycles allowed (STATE %s, fs_ready %b, %0d of 2 beats taken)",
+                       label, status, $realtime - update, update, bound, answered ? $sformatf("%h", value) : "not answered",
+                       fs_ready, drv_ptr - next));
+      end else if (status[15:1] !== expected[15:1]) begin
+        fail($sformatf("%s: MBIST_STATUS %h, expected fail bits %h", label, status, expected));
+      end else begin
+        info($sformatf("%s: done %0.0f ns after the start's Update-DR", label, $realtime - update));
+      end
+
+      // the open packet's verdict, then the waiting CONTROL write
+      if (vd_ptr != next + 1) fail($sformatf("%s: the packet left open by the disable had no verdict by the time done was read", label));
+      cycles = 0;
+      while (fs_ready !== 1'b1 && cycles < 1000) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (fs_ready !== 1'b1) fail($sformatf("%s: fs_ready still low %0d cycles later, so the waiting CONTROL write was not performed", label, cycles));
+      read_expect(ADDR_CONTROL, 64'h1, {"CONTROL after the ", label});
+      read_expect(ADDR_STATE, STATE_ENABLE | STATE_MBIST_DONE | STATE_WALKER_IDLE | STATE_OQ_EMPTY, {"STATE after the ", label});
+      own_counters({"after the ", label}, 1);
+      if (done) begin
+        own_packets(next + 2, 1);
+        own_offer(next + 2, 1);
+        own_drain(label, 2000);
+        own_counters({"after a packet behind the ", label}, 2);
+      end
+      tap_mbist_control(4'b0000, control);
+
+      // the next round starts from a core reset
+      core_reset_assert();
+      abort_beats();
+      repeat (20) @(posedge clk);
+      #(random_ns(0.04, clk_period - 0.06));
+      rst_n = 1'b1;
+      next += 3;
+    end
+    epilogue(0);
+  endtask
+
+  task automatic test_tap_update();
+    real periods [4] = '{20.0, 80.0, 20.0, 80.0};
+    real counts [4];
+    real update;
+    real lowest;
+    real highest;
+    logic [15:0] faults;
+    int cycles;
+    planted_fail_bits(faults);
+    wait (tap_free);
+    lowest = 1.0e9;
+    highest = -1.0e9;
+    for (int i = 0; i < 4; i++) begin
+      tck_period = periods[i];
+      repeat ($urandom_range(4, 1)) tap_move(1'b0, 1'b0);
+      tap_mbist_control(4'b0100, i == 0 ? 4'b0000 : 4'b0101);
+      tap_mbist_control(4'b0101, 4'b0100);
+      update = update_dr_fall;
+
+      // a CONTROL write held by the run shows the run's end by fs_ready rising
+      cycles = 0;
+      while (fs_ready !== 1'b0 && cycles < 50) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (fs_ready !== 1'b0) fail($sformatf("tck period %0.0f ns: fs_ready still high 50 cycles after the start", periods[i]));
+      enable_stream(1'b1);
+      while (fs_ready !== 1'b1 && $realtime - update < 2.0 * real'(FBUF_GROUP_CYCLES + STOP_CYCLES) * clk_period)
+        @(posedge clk);
+      if (fs_ready !== 1'b1) begin
+        fail($sformatf("tck period %0.0f ns: fs_ready still low %0.0f ns after the falling tck edge in Update-DR at %0.3f ns",
+                       periods[i], $realtime - update, update));
+        counts[i] = 0.0;
+      end else begin
+        counts[i] = ($realtime - update) / clk_rise_period;
+        info($sformatf("tck period %0.0f ns: fs_ready high at the clk edge %0.2f cycles after the falling tck edge in Update-DR at %0.3f ns",
+                       periods[i], counts[i], update));
+        if (counts[i] < real'(FBUF_GROUP_CYCLES) || counts[i] > real'(FBUF_GROUP_CYCLES + STOP_CYCLES))
+          fail($sformatf("tck period %0.0f ns: the field-buffer run ended %0.2f clk cycles after its update, outside %0d to %0d",
+                         periods[i], counts[i], FBUF_GROUP_CYCLES, FBUF_GROUP_CYCLES + STOP_CYCLES));
+      end
+      if (counts[i] < lowest) lowest = counts[i];
+      if (counts[i] > highest) highest = counts[i];
+      tap_wait_mbist_done(60000.0, 1'b0, faults & FAIL_FBUF);
+    end
+    if (highest - lowest > UPDATE_SPREAD_CYCLES)
+      fail($sformatf("the run ends %0.2f, %0.2f, %0.2f and %0.2f clk cycles after the falling tck edge in Update-DR at tck periods of %0.0f, %0.0f, %0.0f and %0.0f ns, which differ by %0.2f, more than %0.0f",
+                     counts[0], counts[1], counts[2], counts[3], periods[0], periods[1], periods[2], periods[3],
+                     highest - lowest, UPDATE_SPREAD_CYCLES));
+    tck_period = TCK_PERIOD;
+    tap_mbist_control(4'b0000, 4'b0101);
+    epilogue(0);
+  endtask
+
+  // Runs that another run can carry after its own test (+reset_short, +write_cut, +mbist_open and
+  // +tap_update), each from a fresh start of the block, the TAP and the bench
+  string addon_names [4] = '{"reset_short", "write_cut", "mbist_open", "tap_update"};
+  int carried_verdicts = 0;
+
+  task automatic addon_restart(input string name);
+    abort_beats();
+    ring_flush();
+    wait (tap_free);
+    wait (!status_reset_armed);
+    repeat (20) @(posedge clk);
+    tap_free = 1'b0;
+    carried_verdicts += vd_ptr;
+    test_name = name;
+    watchdog_ns = $realtime + WATCHDOG_NS;
+    info("carried run, from fresh resets");
+
+    // The carried run makes its own traffic, so nothing of the case it follows may judge it.
+    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
+    for (int i = 0; i < MAX_VERDICTS; i++) verdict_mem[i] = '0;
+    @(negedge clk);
+    drv_ptr = 0;
+    drv_end = 0;
+    drv_wait = -1;
+    drv_shown = 1'b0;
+    vd_ptr = 0;
+    vd_end = 0;
+
+    // bench settings back to their defaults
+    vd_mode = 0;
+    vd_ready_percent = 60;
+    drv_gap_percent = 0;
+    ready_must_be_low = 1'b0;
+    mbist_watch = 1'b0;
+    alt_choice = 0;
+    frames_dropped_expected = 0;
+    closed_stream = 1'b0;
+    closed_verdicts = 1'b0;
+    tck_period = TCK_PERIOD;
+    tck_run = 1'b1;
+
+    tms = 1'b1;
+    tdi = 1'b0;
+    prologue();
+    fork
+      begin
+        tap_move(1'b0, 1'b0);
+        tap_dr_idcode_after_reset();
+        tap_check_idcode();
+        tap_free = 1'b1;
+      end
+    join_none
+  endtask
+
   // watchdog
   initial begin
     #1.0;
@@ -2366,7 +2942,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     case_path = {"tests/cases/", test_name};
-    if (test_name != "status_reset") load_case();
+    if (!(test_name inside {"status_reset", "reset_short", "write_cut", "mbist_open", "tap_update"})) load_case();
     prologue();
     planted_fail_bits(watch_planted);
     fork
@@ -2392,6 +2968,10 @@
       "mbist": test_mbist();
       "stale": test_stale();
       "status_reset": test_status_reset();
+      "reset_short": test_reset_short();
+      "write_cut": test_write_cut();
+      "mbist_open": test_mbist_open();
+      "tap_update": test_tap_update();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -2403,8 +2983,26 @@
       if (faults != 0 && !plants_checked) closing_memory_test();
     end
 
+    // carried runs
+    begin
+      string main_test;
+      main_test = test_name;
+      foreach (addon_names[i]) begin
+        if (addon_names[i] == main_test || !$test$plusargs(addon_names[i])) continue;
+        addon_restart(addon_names[i]);
+        case (addon_names[i])
+          "reset_short": test_reset_short();
+          "write_cut": test_write_cut();
+          "mbist_open": test_mbist_open();
+          default: test_tap_update();
+        endcase
+      end
+      test_name = main_test;
+    end
+
+    wait (tap_free);
     repeat (20) @(posedge clk);
-    info($sformatf("%0d beats taken, %0d verdicts checked, %0d errors", taken_beats, vd_ptr, errors));
+    info($sformatf("%0d beats taken, %0d verdicts checked, %0d errors", taken_beats, carried_verdicts + vd_ptr, errors));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
