==============================================================================
open_not_clearing.patch    Window open keeps the old link-loss flag
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -227,7 +227,7 @@
 
       // Open
       if (open_now) begin
-        half_lost[open_half]    <= link_lost;
+        half_lost[open_half]    <= half_lost[open_half] | link_lost;
         half_filling[open_half] <= 1'b1;
         half_clear[open_half]   <= 1'b1;
         newest_half             <= open_half;
