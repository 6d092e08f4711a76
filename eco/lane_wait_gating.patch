# ============================================================================
# lane_wait_gating.patch : lane clock gate also closed while waiting
# ============================================================================

--- a/rtl/lane/lane.sv
+++ b/rtl/lane/lane.sv
@@ -84,10 +84,18 @@
   // ==========================================================================
 
-  // Open during reset so that every gated valid flag takes its reset value
+  // Open during reset from its second edge, once window_wait has cleared
-  logic gate_enable;
-  logic gated_clk;
-
-  assign gate_enable = run_pin | ~reset_n;
+  logic       gate_enable;
+  logic       gated_clk;
+  logic       window_wait;
+  logic [1:0] half_ready;
+  logic       next_half;
+  logic       next_ready;
+
+  // A waiting lane closes the gate, but keeps it open from the cycle in
+  // which its next half is ready, because the stepper loads the new
+  // window's steps on the edge on which the window starts.
+  assign next_ready  = half_ready[next_half];
+  assign gate_enable = (run_pin | ~reset_n) & (~window_wait | next_ready);
 
   pam_clock_gate u_clock_gate (
     .clk         (clk),
@@ -102,7 +110,7 @@
 
   logic             write_half;
   logic             ready;
-  logic             window_wait;
+  logic             window_start;
   logic [2:0]       phase;
   logic             issue_valid;
   logic             issue_half;
@@ -149,6 +157,9 @@
     .write_half      (write_half),
     .win_ready       (ready),
     .window_wait     (window_wait),
+    .half_ready      (half_ready),
+    .next_half       (next_half),
+    .window_start    (window_start),
     .phase           (phase),
     .issue_valid     (issue_valid),
     .issue_half      (issue_half),
@@ -386,4 +397,12 @@
     end
   end
 
+  // Gate open on every edge that loads a window's steps or moves its voxels
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      assert (gate_enable || !(window_start || issue_valid || frame_valid || map_valid
+                               || sample_valid || interp_valid || rotate_valid));
+    end
+  end
+
 endmodule
--- a/rtl/lane/lane_ctrl.sv
+++ b/rtl/lane/lane_ctrl.sv
@@ -17,6 +17,9 @@
   output logic             write_half,
   output logic             win_ready,
   output logic             window_wait,
+  output logic [1:0]       half_ready,
+  output logic             next_half,
+  output logic             window_start,
 
   // Voxel issue
   output logic [2:0]       phase,
@@ -228,7 +231,6 @@
   logic       writing;
   logic [1:0] ready;
   logic [1:0] busy;
-  logic       next_half;
   logic [9:0] issue_count;
 
   logic       window_written;
@@ -283,6 +285,10 @@
   // after the last beat of a window that fills the lane.
   assign win_ready = ~writing_next & ~ready_next[write_half_next] & ~busy_next[write_half_next];
 
+  // Taps of the lane's wait gating
+  assign half_ready   = ready;
+  assign window_start = start;
+
   // ==========================================================================
   // Issue
   // ==========================================================================
