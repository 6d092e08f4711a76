# ============================================================================
# sticky_overflow.patch : STATUS.OVF, sticky accumulation overflow flag
# ============================================================================

--- a/rtl/top/pam_core_regs.sv
+++ b/rtl/top/pam_core_regs.sv
@@ -31,6 +31,7 @@
   input  logic        volume_done,
   input  logic        window_error,
   input  logic        collision,
+  input  logic        overflow,
   input  logic [31:0] volume_cycles,
   input  logic [31:0] lane_wait,
   input  logic [31:0] volume_count,
@@ -73,6 +74,7 @@
   logic        window_error_flag;
   logic        collision_flag;
   logic        collision_seen;
+  logic        overflow_flag;
   logic        ctb_ready_seen;
   logic        arm_next;
   logic        irq_enable_next;
@@ -164,12 +166,14 @@
       done              <= 1'b0;
       window_error_flag <= 1'b0;
       collision_flag    <= 1'b0;
+      overflow_flag     <= 1'b0;
     end else begin
       collision_seen    <= collision;
       ctb_ready_seen    <= ctb_ready;
       done              <= done_next;
       window_error_flag <= window_error | (window_error_flag & !(status_write & write_data[4]));
       collision_flag    <= collision_seen | (collision_flag & !(status_write & write_data[6]));
+      overflow_flag     <= overflow | (overflow_flag & !(status_write & write_data[5]));
     end
   end
 
@@ -188,7 +192,7 @@
   // so a core reset cannot change data that the APB side is about to take.
   assign status_value = {25'd0,
                          collision_flag,
-                         1'b0,
+                         overflow_flag,
                          window_error_flag,
                          done,
                          !ctb_ready_seen,
--- a/rtl/top/pam_tile_seq.sv
+++ b/rtl/top/pam_tile_seq.sv
@@ -31,6 +31,7 @@
   input  logic [3:0]   win_wait,
   input  logic         forward,
   input  logic         overflow,
+  output logic         overflow_seen,
   output logic [1:0]   win_gen,
   output logic         busy,
   output logic         volume_done,
@@ -51,7 +52,6 @@
   logic       drain_parity;
   logic       wait_any;
   logic       forward_seen;
-  logic       overflow_seen;
 
   logic       fetch_active;
   logic       fetch_need;
--- a/rtl/top/pambiche.sv
+++ b/rtl/top/pambiche.sv
@@ -203,6 +203,7 @@
   logic        tile_sent;
   logic        accum_fwd;
   logic        accum_ovf;
+  logic        overflow_seen;
   logic        accum_collision;
   logic        volume_done;
   logic [31:0] volume_cycles;
@@ -232,6 +233,7 @@
     .win_wait           (win_wait),
     .forward            (accum_fwd),
     .overflow           (accum_ovf),
+    .overflow_seen      (overflow_seen),
     .win_gen            (win_gen),
     .busy               (busy),
     .volume_done        (volume_done),
@@ -318,6 +320,7 @@
     .volume_done        (volume_done),
     .window_error       (window_error),
     .collision          (accum_collision),
+    .overflow           (overflow_seen),
     .volume_cycles      (volume_cycles),
     .lane_wait          (lane_wait),
     .volume_count       (volume_count),
