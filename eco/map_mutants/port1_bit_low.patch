==============================================================================
port1_bit_low.patch    Flags bit 2 sent on port 0 only
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -473,7 +473,7 @@
       tx_single <= bitmap_word;
       if (header_word) begin
         tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 5'd0, ~map_steady_q, half_lost[drain_half], deadline_flag};
-        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 5'd0, ~map_steady_q, half_lost[drain_half], deadline_flag};
+        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 5'd0, 1'b0, half_lost[drain_half], deadline_flag};
       end else if (sample_word) begin
         tx0_data <= sample_port0;
         tx1_data <= sample_port1;
