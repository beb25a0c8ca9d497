==============================================================================
queue_read_early.patch    Write queue read in the last slot of a drain
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -263,7 +263,7 @@
         map_steady_q <= 1'b1;
 
       drain_half <= drain_half_next;
-      seq_idle   <= ~close_now & (~drain_active | drain_end);
+      seq_idle   <= ~close_now & (~drain_active | drain_end | (packet & (slot == LAST_SLOT_SECOND)));
       step       <= step_next;
       slot       <= slot_next;
       packet     <= packet_next;
