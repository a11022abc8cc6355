# =============================================================================
# rtl.patch
# Hand-over of a tile counts as busy; no pending push during a core reset
# =============================================================================

--- a/rtl/kgrid_axil.sv
+++ b/rtl/kgrid_axil.sv
@@ -69,7 +69,8 @@
     logic       origin_full;
 
     assign busy = loader_busy || compute_busy;
-    assign origin_pending = origin_toggle != push_seen;
+    // A core reset clears push_seen at a core edge, origin_toggle at a cfg edge.
+    assign origin_pending = core_rst_n && (origin_toggle != push_seen);
     assign origin_level = {1'b0, queue_level} + {2'b00, origin_pending};
     assign origin_full = origin_level >= 3'd2;
 
--- a/rtl/kgrid_sequencer.sv
+++ b/rtl/kgrid_sequencer.sv
@@ -319,12 +319,13 @@
   // Busy
   // ---------------------------------------------------------------------------
 
+  // The hand-over of a tile counts, because gen_active rises only at its edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       compute_busy <= 1'b0;
     end
     else begin
-      compute_busy <= gen_active || dispatch_valid || (outstanding != '0) || output_valid;
+      compute_busy <= tile_accept || gen_active || dispatch_valid || (outstanding != '0) || output_valid;
     end
   end
 
