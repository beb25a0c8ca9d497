==============================================================================
cleared_at_close.patch    Map-change flag cleared at the close
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -259,7 +259,7 @@
       // half drains, so the flag holds from the close to the last word.
       if (map_write)
         map_steady_q <= 1'b0;
-      else if (drain_end)
+      else if (close_now)
         map_steady_q <= 1'b1;
 
       drain_half <= drain_half_next;
