==============================================================================
counted_while_draining.patch    Link losses counted for a draining half
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -223,7 +223,7 @@
       half_clear <= 2'b00;
 
       // Link losses while filling, the open and close cycles included
-      half_lost <= half_lost | (half_filling & {2{link_lost}});
+      half_lost <= half_lost | (half_active & {2{link_lost}});
 
       // Open
       if (open_now) begin
