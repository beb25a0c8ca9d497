==============================================================================
bad_crc_counted.patch    Map writes counted before their CRC check
==============================================================================

--- a/rtl/esc_config.v
+++ b/rtl/esc_config.v
@@ -200,7 +200,7 @@
   // A write taken from the queue lands one cycle later, and counts as
   // pending until then so that no window closes in between.
   assign cfg_pending = (queue_count_q != 3'd0) | apply_valid_q;
-  assign map_write   = apply_valid_q;
+  assign map_write   = apply_valid_q | (packet_end_q & (line_target | tone_target));
 
   // --------------------------------------------------------------------------
   // Line map
