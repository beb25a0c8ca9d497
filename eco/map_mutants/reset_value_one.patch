==============================================================================
reset_value_one.patch    Map-change register resets to steady
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -217,7 +217,7 @@
       drain_half    <= 1'b0;
       deadline_flag <= 1'b0;
       half_lost     <= 2'b00;
-      map_steady_q  <= 1'b0;
+      map_steady_q  <= 1'b1;
       seq_idle      <= 1'b1;
       step          <= 3'd0;
       slot          <= 9'd0;
