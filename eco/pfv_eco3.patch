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
