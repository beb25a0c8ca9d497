==============================================================================
drain_end_ignored.patch    Drain end never clears the map-change flag
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -259,8 +259,6 @@
       // half drains, so the flag holds from the close to the last word.
       if (map_write)
         map_steady_q <= 1'b0;
-      else if (drain_end)
-        map_steady_q <= 1'b1;
 
       drain_half <= drain_half_next;
       seq_idle   <= ~close_now & (~drain_active | drain_end);
