--- a/rtl/alwar_ssq.v
+++ b/rtl/alwar_ssq.v
@@ -80,20 +80,21 @@
     .rst_n_out (core_rst_n)
   );
 
-  // The lane gate's later revision closes it with a registered issue stall. The register
-  // stands here on the running clock, holding 0, so that the revision only drives its input.
+  // The lane gate's own closed state, a kept register on the running clock that also stalls issue
   wire lane_hold;
+  wire lane_hold_next;
+  wire lane_open;
 
   ssq_hook_reg u_lane_hold (
     .clk   (clk),
     .rst_n (core_rst_n),
-    .d     (1'b0),
+    .d     (lane_hold_next),
     .q     (lane_hold)
   );
 
   ssq_clock_gate u_cg_lane (
     .clk         (clk),
-    .enable      (en_lane),
+    .enable      (lane_open),
     .test_enable (test_mode),
     .gated_clk   (clk_lane)
   );
@@ -175,6 +176,8 @@
   wire [31:0]  coef_wdata;
   wire         coef_grant;
   wire [127:0] coef_rdata;
+  wire         stream_busy;
+  wire         coef_active;
 
   ssq_regs #(
     .LANES (LANES)
@@ -194,6 +197,8 @@
     .en_lane        (en_lane),
     .en_exec        (en_exec),
     .en_access      (en_access),
+    .stream_busy    (stream_busy),
+    .coef_active    (coef_active),
     .start          (start),
     .acc_first      (acc_first),
     .exe_first      (exe_first),
@@ -356,6 +361,10 @@
   wire               wb_slot;
   wire [6:0]         wb_word;
   wire               wb_busy;
+  wire [1:0]         wb_phase;
+  wire [2:0]         exec_state;
+  wire               exec_input_held;
+  wire [1:0]         e1_e2_valid;
   wire [LANES*12-1:0] lane_operand;
   wire [LANES*8-1:0]  lane_coefficient;
   wire [LANES*12-1:0] lane_result;
@@ -377,6 +386,9 @@
     .exec_active    (exec_active),
     .bundle_issued  (bundle_issued),
     .steer_posted   (steer_posted),
+    .seq_state      (exec_state),
+    .input_held     (exec_input_held),
+    .e1_e2_valid    (e1_e2_valid),
     .in_ready_empty (in_ready_empty),
     .in_ready_head  (in_ready_head),
     .in_ready_pop   (in_ready_pop),
@@ -487,9 +499,47 @@
     .rb_a_en     (rb_a_en),
     .rb_a_addr   (rb_a_addr),
     .rb_a_din    (rb_a_din),
-    .wb_busy     (wb_busy)
+    .wb_busy     (wb_busy),
+    .wb_phase    (wb_phase)
   );
 
+  // LANE GATE HOLD
+  // Besides its enable's own terms, the lane gate closes from a steer until the restarted stream
+  // can start a tile, and after four idle cycles of a stream. It closes only with E1 to E6 and
+  // write-back empty, with the sequencer out of RUN and DRAIN and not in WAIT with an input slot
+  // held or queued, so that no bundle can issue in the next cycle. Every term is a register.
+  localparam [2:0] EXEC_WAIT = 3'd3;
+
+  reg  [1:0] lane_idle_count;
+  reg        lane_recovery;
+
+  // E1's read flag (ib_b_en) also covers a preload read
+  wire lane_drained = ~(|{e1_e2_valid, ib_b_en, e3_valid, e4_valid, e5_valid, e6_close, wb_start, wb_phase});
+  wire exec_running = exec_state[2] & ~exec_state[1];
+  wire exec_steering = exec_state[1] & ~exec_state[0];
+  wire exec_tile_due = (exec_state == EXEC_WAIT) & (exec_input_held | ~in_ready_empty);
+  wire lane_quiet = stream_busy & lane_drained & ~exec_running & ~exec_tile_due;
+  wire lane_recovery_next = lane_quiet & (lane_recovery | exec_steering);
+
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      lane_idle_count <= 2'd0;
+      lane_recovery <= 1'b0;
+    end else begin
+      if (!lane_quiet) begin
+        lane_idle_count <= 2'd0;
+      end else if (lane_idle_count != 2'd3) begin
+        lane_idle_count <= lane_idle_count + 2'd1;
+      end
+      lane_recovery <= lane_recovery_next;
+    end
+  end
+
+  assign lane_hold_next = lane_recovery_next | (lane_quiet & (lane_idle_count == 2'd3));
+
+  // A coefficient access from AHB opens the gate whatever the hold
+  assign lane_open = ((stream_busy | exec_active) & ~lane_hold) | coef_active;
+
   // ACCESS SIDE
   wire        rd_req_valid;
   wire [25:0] rd_req_addr;
--- a/rtl/ssq_exec_seq.v
+++ b/rtl/ssq_exec_seq.v
@@ -16,6 +16,9 @@
   output wire         exec_active,
   output wire         bundle_issued,
   output wire         steer_posted,
+  output wire [2:0]   seq_state,       // register
+  output wire         input_held,      // register
+  output wire [1:0]   e1_e2_valid,     // registers, E2 high
   // tokens
   input  wire         in_ready_empty,
   input  wire [1:0]   in_ready_head,   // {epoch, slot}
@@ -860,6 +863,9 @@
   assign exec_active = active;
   assign bundle_issued = issue;
   assign steer_posted = steer;
+  assign seq_state = state;
+  assign input_held = in_held;
+  assign e1_e2_valid = {e2_valid, e1_valid};
 
   assign in_ready_pop = waiting & ~in_held & ~in_ready_empty;
   assign in_ready_flush = steer | start;
--- a/rtl/ssq_regs.v
+++ b/rtl/ssq_regs.v
@@ -19,6 +19,8 @@
   output wire         en_lane,
   output wire         en_exec,
   output wire         en_access,
+  output wire         stream_busy,     // register, BUSY
+  output wire         coef_active,     // register, coefficient access in flight
   // stream control
   output wire         start,           // one-cycle pulse
   output wire [1:0]   acc_first,
@@ -452,6 +454,8 @@
   assign en_exec = busy | cfg_we_exec_q | coef_busy | exec_active;
   assign en_lane = busy | coef_busy | exec_active;
   assign en_access = busy | cfg_we_acc_q | access_active | waking;
+  assign stream_busy = busy;
+  assign coef_active = coef_busy;
 
   assign start = start_q;
   assign acc_first = acc_first_q;
--- a/rtl/ssq_writeback.v
+++ b/rtl/ssq_writeback.v
@@ -11,7 +11,8 @@
   output wire                rb_a_en,  // result banks' port A, write only, all four banks
   output wire [7:0]          rb_a_addr,
   output wire [4*32-1:0]     rb_a_din, // bank k at [32k+31:32k]: lanes 2k (low) and 2k+1 (high) of the half
-  output wire                wb_busy   // a write-back in W1, W2 or W3
+  output wire                wb_busy,  // a write-back in W1, W2 or W3
+  output wire [1:0]          wb_phase  // registers, W3 high
 );
 
   reg         second_q;                // in W2
@@ -81,5 +82,6 @@
   assign rb_a_en = en_q;
   assign rb_a_addr = addr_q;
   assign wb_busy = wb_start || second_q || third_q;
+  assign wb_phase = {third_q, second_q};
 
 endmodule
