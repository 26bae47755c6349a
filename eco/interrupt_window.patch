diff -ru a/rtl/cmt.sv b/rtl/cmt.sv
--- a/rtl/cmt.sv	2026-12-20 22:29:04.406872733 +0000
+++ b/rtl/cmt.sv	2026-12-20 22:29:04.619975191 +0000
@@ -355,6 +355,16 @@
     .head_stop           (head_stop),
     .irq_valid           (irq_valid),
     .irq_line            (irq_line),
+    .cp_valid            (cp_valid),
+    .cp_thread           (cp_thread),
+    .cp_index            (cp_index),
+    .cp_fault            (cp_fault),
+    .cp_restart          (cp_restart),
+    .completion_valid    (completion_valid),
+    .completion_thread   (completion_thread),
+    .completion_index    (completion_index),
+    .completion_fault    (completion_fault),
+    .completion_restart  (completion_restart),
     .tracker_cause       (tracker_cause),
     .tracker_address     (tracker_address),
     .vbase               (vbase),
diff -ru a/rtl/recovery_ctrl.sv b/rtl/recovery_ctrl.sv
--- a/rtl/recovery_ctrl.sv	2026-12-20 22:29:04.407178231 +0000
+++ b/rtl/recovery_ctrl.sv	2026-12-20 22:29:04.619666635 +0000
@@ -21,6 +21,18 @@
   input  logic [1:0]   irq_valid,
   input  logic [5:0]   irq_line,
 
+  // completions at the ports and captured
+  input  logic [5:0]   cp_valid,
+  input  logic [5:0]   cp_thread,
+  input  logic [47:0]  cp_index,
+  input  logic [5:0]   cp_fault,
+  input  logic [5:0]   cp_restart,
+  input  logic [5:0]   completion_valid,
+  input  logic [5:0]   completion_thread,
+  input  logic [47:0]  completion_index,
+  input  logic [5:0]   completion_fault,
+  input  logic [5:0]   completion_restart,
+
   // oldest stop records and vector bases
   input  logic [11:0]  tracker_cause,
   input  logic [95:0]  tracker_address,
@@ -101,6 +113,29 @@
   logic [1:0] decide_serialize;
   logic [1:0] decide_interrupt;
 
+  // A fault or restart completion to the head reaches its status bits two
+  // cycles after the ports. It holds an interrupt off over both cycles, or an
+  // interrupt decided in between would flush an entry that has already run.
+  logic [1:0] head_marking;
+
+  always_comb begin
+    head_marking = '0;
+    for (int thread = 0; thread < 2; thread++) begin
+      for (int port = 0; port < 6; port++) begin
+        if (cp_valid[port] && (cp_fault[port] || cp_restart[port])
+            && (cp_thread[port] == 1'(thread))
+            && (cp_index[8*port +: 8] == head[8*thread +: 8])) begin
+          head_marking[thread] = 1'b1;
+        end
+        if (completion_valid[port] && (completion_fault[port] || completion_restart[port])
+            && (completion_thread[port] == 1'(thread))
+            && (completion_index[8*port +: 8] == head[8*thread +: 8])) begin
+          head_marking[thread] = 1'b1;
+        end
+      end
+    end
+  end
+
   for (genvar thread = 0; thread < 2; thread++) begin : g_decide
     assign occupied[thread]         = occupancy[9*thread +: 9] != 9'd0;
     assign decide_fault[thread]     = ~busy_q[thread] & head_fault[thread];
@@ -108,7 +143,7 @@
 
     // A faulting or serializing head, done or not, holds an interrupt off. A
     // serializing entry may already have run, and a flush would run it again.
-    assign decide_interrupt[thread] = ~busy_q[thread] & ~head_stop[thread]
+    assign decide_interrupt[thread] = ~busy_q[thread] & ~head_stop[thread] & ~head_marking[thread]
                                     & irq_valid[thread] & occupied[thread];
     assign decide[thread]           = decide_fault[thread] | decide_serialize[thread]
                                     | decide_interrupt[thread];
