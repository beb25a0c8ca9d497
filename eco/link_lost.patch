diff --git a/rtl/esc_core.v b/rtl/esc_core.v
index 1dc9eb6..f410c27 100644
--- a/rtl/esc_core.v
+++ b/rtl/esc_core.v
@@ -91,6 +91,7 @@ module esc_core #(
   wire [12*8-1:0]   rd_addr;
   wire [12*32-1:0]  rd_data;
   wire [1:0]        fill_done;
+  wire              link_lost;
   wire              vq_valid;
   wire              vq_half;
   wire [2:0]        vq_link;
@@ -704,6 +705,7 @@ module esc_core #(
     .wr_addr      (wr_addr),
     .wr_data      (wr_data),
     .fill_done    (fill_done),
+    .link_lost    (link_lost),
     .vq_valid     (vq_valid)
   );
 
@@ -857,6 +859,7 @@ module esc_core #(
     .tm_window    (tm_window),
     .tm_frame     (tm_frame),
     .fill_done    (fill_done),
+    .link_lost    (link_lost),
     .cfg_pending  (cfg_pending),
     .exponent     (exponent),
     .map_en       (map_en),
diff --git a/rtl/esc_rseq.v b/rtl/esc_rseq.v
index 4fde82e..b4bb577 100644
--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -17,6 +17,7 @@ module esc_rseq #(
   input  wire [7:0]        tm_window,
   input  wire [4:0]        tm_frame,
   input  wire [1:0]        fill_done,
+  input  wire              link_lost,
   input  wire              cfg_pending,
   input  wire [3:0]        exponent,
 
@@ -117,6 +118,7 @@ module esc_rseq #(
   reg       newest_half;
   reg       drain_half;
   reg       deadline_flag;
+  reg [1:0] half_lost;
 
   wire       open_half = tm_window[0];
   wire       block_start = (tm_window[1:0] == 2'b00);
@@ -212,6 +214,7 @@ module esc_rseq #(
       newest_half   <= 1'b0;
       drain_half    <= 1'b0;
       deadline_flag <= 1'b0;
+      half_lost     <= 2'b00;
       seq_idle      <= 1'b1;
       step          <= 3'd0;
       slot          <= 9'd0;
@@ -219,8 +222,12 @@ module esc_rseq #(
     end else begin
       half_clear <= 2'b00;
 
+      // Link losses while filling, the open and close cycles included
+      half_lost <= half_lost | (half_filling & {2{link_lost}});
+
       // Open
       if (open_now) begin
+        half_lost[open_half]    <= link_lost;
         half_filling[open_half] <= 1'b1;
         half_clear[open_half]   <= 1'b1;
         newest_half             <= open_half;
@@ -455,8 +462,8 @@ module esc_rseq #(
       tx_last   <= (slot == LAST_BITMAP_SLOT);
       tx_single <= bitmap_word;
       if (header_word) begin
-        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
-        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
+        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
+        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
       end else if (sample_word) begin
         tx0_data <= sample_port0;
         tx1_data <= sample_port1;
diff --git a/rtl/esc_wxbar.v b/rtl/esc_wxbar.v
index 81196c2..28f916f 100644
--- a/rtl/esc_wxbar.v
+++ b/rtl/esc_wxbar.v
@@ -37,6 +37,7 @@ module esc_wxbar #(
   output reg  [12*8-1:0]  wr_addr,
   output reg  [12*32-1:0] wr_data,
   output reg  [1:0]       fill_done,
+  output reg              link_lost,
   output reg              vq_valid
 );
 
@@ -242,6 +243,19 @@ module esc_wxbar #(
       fill_done <= fill_done_next;
   end
 
+  // --------------------------------------------------------------------------
+  // Alignment losses
+  // --------------------------------------------------------------------------
+
+  // A link that was aligned at the last capture and is not at this one is
+  // lost in the cycle after this capture. A receive hold counts as a loss.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      link_lost <= 1'b0;
+    else
+      link_lost <= capture & |(aligned_q & ~(u_aligned & {8{~hold_rx}}));
+  end
+
   // --------------------------------------------------------------------------
   // Validity lookup
   // --------------------------------------------------------------------------
