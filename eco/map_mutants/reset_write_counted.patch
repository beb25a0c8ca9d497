==============================================================================
reset_write_counted.patch    Soft reset writes counted as map changes
==============================================================================

--- a/rtl/esc_config.v
+++ b/rtl/esc_config.v
@@ -200,7 +200,7 @@
   // A write taken from the queue lands one cycle later, and counts as
   // pending until then so that no window closes in between.
   assign cfg_pending = (queue_count_q != 3'd0) | apply_valid_q;
-  assign map_write   = apply_valid_q;
+  assign map_write   = apply_valid_q | (commit & reset_target);
 
   // --------------------------------------------------------------------------
   // Line map
