==============================================================================
close_not_counted.patch    Link loss in the close cycle left out
==============================================================================

--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -223,7 +223,7 @@
       half_clear <= 2'b00;
 
       // Link losses while filling, the open and close cycles included
-      half_lost <= half_lost | (half_filling & {2{link_lost}});
+      half_lost <= half_lost | (half_filling & ~({close_half, ~close_half} & {2{close_now}}) & {2{link_lost}});
 
       // Open
       if (open_now) begin
