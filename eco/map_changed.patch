--- a/rtl/esc_config.v
+++ b/rtl/esc_config.v
@@ -25,6 +25,7 @@
   output wire [7:0] tone_value,
   output wire [3:0] exponent,
   output wire       cfg_pending,
+  output wire       map_write,
 
   output reg  [2:0] soft_reset,
   output reg        hold_rx,
@@ -199,6 +200,7 @@
   // A write taken from the queue lands one cycle later, and counts as
   // pending until then so that no window closes in between.
   assign cfg_pending = (queue_count_q != 3'd0) | apply_valid_q;
+  assign map_write   = apply_valid_q;
 
   // --------------------------------------------------------------------------
   // Line map
--- a/rtl/esc_core.v
+++ b/rtl/esc_core.v
@@ -112,6 +112,7 @@
   wire [7:0]        tone_value;
   wire [3:0]        exponent;
   wire              cfg_pending;
+  wire              map_write;
   wire [2:0]        soft_reset;
   wire              hold_rx;
   wire              quiet;
@@ -861,6 +862,7 @@
     .fill_done    (fill_done),
     .link_lost    (link_lost),
     .cfg_pending  (cfg_pending),
+    .map_write    (map_write),
     .exponent     (exponent),
     .map_en       (map_en),
     .map_link     (map_link),
@@ -941,6 +943,7 @@
     .tone_value  (tone_value),
     .exponent    (exponent),
     .cfg_pending (cfg_pending),
+    .map_write   (map_write),
     .soft_reset  (soft_reset),
     .hold_rx     (hold_rx),
     .quiet       (quiet)
--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -19,6 +19,7 @@
   input  wire [1:0]        fill_done,
   input  wire              link_lost,
   input  wire              cfg_pending,
+  input  wire              map_write,
   input  wire [3:0]        exponent,
 
   input  wire              map_en,
@@ -119,6 +120,7 @@
   reg       drain_half;
   reg       deadline_flag;
   reg [1:0] half_lost;
+  reg       map_steady_q;
 
   wire       open_half = tm_window[0];
   wire       block_start = (tm_window[1:0] == 2'b00);
@@ -215,6 +217,7 @@
       drain_half    <= 1'b0;
       deadline_flag <= 1'b0;
       half_lost     <= 2'b00;
+      map_steady_q  <= 1'b0;
       seq_idle      <= 1'b1;
       step          <= 3'd0;
       slot          <= 9'd0;
@@ -252,6 +255,13 @@
       if (drain_end)
         draining <= 2'b00;
 
+      // Map change since the last drain ended. Writes land only while no
+      // half drains, so the flag holds from the close to the last word.
+      if (map_write)
+        map_steady_q <= 1'b0;
+      else if (drain_end)
+        map_steady_q <= 1'b1;
+
       drain_half <= drain_half_next;
       seq_idle   <= ~close_now & (~drain_active | drain_end);
       step       <= step_next;
@@ -462,8 +472,8 @@
       tx_last   <= (slot == LAST_BITMAP_SLOT);
       tx_single <= bitmap_word;
       if (header_word) begin
-        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
-        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 6'd0, half_lost[drain_half], deadline_flag};
+        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 5'd0, ~map_steady_q, half_lost[drain_half], deadline_flag};
+        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 5'd0, ~map_steady_q, half_lost[drain_half], deadline_flag};
       end else if (sample_word) begin
         tx0_data <= sample_port0;
         tx1_data <= sample_port1;
