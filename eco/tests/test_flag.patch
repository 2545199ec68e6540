Test difference of the fix stage, applied only to a copy of rtl/ and never to rtl/. It adds STICKY[6], set by a transfer refused with ERROR.

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -215,6 +215,19 @@
     end
   end
 
+  // Refused transfers, cleared with the sticky flags
+  logic refused_flag;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      refused_flag <= 1'b0;
+    end else if (error_first) begin
+      refused_flag <= 1'b1;
+    end else if (clear_sticky_request) begin
+      refused_flag <= 1'b0;
+    end
+  end
+
   assign write_done = complete && data_write;
 
   // Update request and dirty flag
@@ -316,7 +329,7 @@
       WORD_UPDATE:         hrdata = {29'd0, dirty_flag, 1'b0, update_busy || reload_busy};
       WORD_STATUS:         hrdata = {status.frame_count, 10'd0, status.shadow_loaded, status.solver_busy,
                                      status.table_ready, status.table_valid, status.active_table};
-      WORD_STICKY:         hrdata = {26'd0, status.sticky_gains_late, status.sticky_read_too_long,
+      WORD_STICKY:         hrdata = {25'd0, refused_flag, status.sticky_gains_late, status.sticky_read_too_long,
                                      status.sticky_order_error, status.sticky_reloaded,
                                      status.sticky_frame_not_fitted, status.sticky_segment_dropped};
       WORD_SOLVE_CYCLES:   hrdata = {16'd0, status.solve_cycles};
