==============================================================================
landed_write_ignored.patch    Landed-write strobe left out of the flag
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -257,9 +257,7 @@
 
       // Map change since the last drain ended. Writes land only while no
       // half drains, so the flag holds from the close to the last word.
-      if (map_write)
-        map_steady_q <= 1'b0;
-      else if (drain_end)
+      if (drain_end)
         map_steady_q <= 1'b1;
 
       drain_half <= drain_half_next;
