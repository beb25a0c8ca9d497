==============================================================================
flag_tied_low.patch    Header flags bit 1 tied to 0
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -462,8 +462,8 @@
       tx_last   <= (slot == LAST_BITMAP_SLOT);
       tx_single <= bitmap_word;
       if (header_word) begin
-        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
-        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
+        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
+        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
       end else if (sample_word) begin
         tx0_data <= sample_port0;
         tx1_data <= sample_port1;
