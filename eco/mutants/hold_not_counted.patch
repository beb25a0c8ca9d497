==============================================================================
hold_not_counted.patch    Receive hold not counted as a link loss
==============================================================================

--- a/rtl/esc_wxbar.v
+++ b/rtl/esc_wxbar.v
@@ -253,7 +253,7 @@
     if (!rst_n)
       link_lost <= 1'b0;
     else
-      link_lost <= capture & |(aligned_q & ~(u_aligned & {8{~hold_rx}}));
+      link_lost <= capture & |(aligned_q & ~u_aligned);
   end
 
   // --------------------------------------------------------------------------
