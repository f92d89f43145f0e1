--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -168,10 +168,11 @@
     end
   end
 
-  // Not reset, so that a ring reset in mid-transfer cannot change the word
-  // that the core is about to capture.
+  // Not reset, and not loaded while the ring is in reset. The cleared request
+  // lets the core copy the word once more, and that copy must be the last
+  // word sent.
   always_ff @(posedge ring_clk) begin
-    if (bundle_load) begin
+    if (bundle_load & ring_rst_n) begin
       bundle_data <= {control, ffe_leak, ffe_step, dfe_step, lock_threshold};
     end
   end
--- a/rtl/status_sender.sv
+++ b/rtl/status_sender.sv
@@ -58,10 +58,11 @@
   // ---------------------------------------------------------------------------
   // Status word
   // ---------------------------------------------------------------------------
-  // Not reset, so that a reset in mid-transfer cannot change the word that the
-  // ring is about to capture.
+  // Not reset, and not loaded while the core is in reset. The cleared request
+  // lets the ring copy the word once more, and that copy must be the last
+  // word sent.
   always_ff @(posedge clk) begin
-    if (load) begin
+    if (load & rst_n) begin
       status_data <= {mse, lock, error_pending | beat_error};
     end
   end
