diff -ruN a/rtl/esc_bank.v b/rtl/esc_bank.v
--- a/rtl/esc_bank.v
+++ b/rtl/esc_bank.v
@@ -7,6 +7,7 @@
 module esc_bank (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
   input  wire        wr_en,
   input  wire [7:0]  wr_addr,
   input  wire [31:0] wr_data,
@@ -22,23 +23,55 @@
   reg [31:0] data_q;
   wire [31:0] macro_data;
 
-  // Input register, write wins
+  // Input register, write wins. The enables stay on the free clock because
+  // the macro needs them to fall after each access.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      enable_q  <= 1'b0;
-      write_q   <= 1'b0;
-      read_q    <= 1'b0;
-      address_q <= 8'd0;
-      data_q    <= 32'd0;
+      enable_q <= 1'b0;
+      write_q  <= 1'b0;
+      read_q   <= 1'b0;
     end else begin
-      enable_q  <= wr_en | rd_en;
-      write_q   <= wr_en;
-      read_q    <= rd_en & ~wr_en;
-      address_q <= wr_en ? wr_addr : rd_addr;
-      data_q    <= wr_data;
+      enable_q <= wr_en | rd_en;
+      write_q  <= wr_en;
+      read_q   <= rd_en & ~wr_en;
     end
   end
 
+  // Gated address register
+  wire address_clock;
+  wire address_load = wr_en | rd_en;
+
+  esc_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (address_load),
+    .test_enable (scan_en),
+    .gclk        (address_clock)
+  );
+
+  always @(posedge address_clock or negedge rst_n) begin
+    if (!rst_n)
+      address_q <= 8'd0;
+    else
+      address_q <= wr_en ? wr_addr : (rd_en ? rd_addr : address_q);
+  end
+
+  // Gated data register
+  wire data_clock;
+
+  esc_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (scan_en),
+    .gclk        (data_clock)
+  );
+
+  always @(posedge data_clock or negedge rst_n) begin
+    if (!rst_n)
+      data_q <= 32'd0;
+    else
+      data_q <= wr_en ? wr_data : data_q;
+  end
+
   esc_sram u_sram (
     .clk        (clk),
     .enable     (enable_q),
diff -ruN a/rtl/esc_core.v b/rtl/esc_core.v
--- a/rtl/esc_core.v
+++ b/rtl/esc_core.v
@@ -682,6 +682,7 @@
   ) u_wxbar (
     .clk          (clk),
     .rst_n        (rst_dp_n),
+    .scan_en      (scan_en),
     .phase        (phase),
     .hold_rx      (hold_rx),
     .u_smp_valid  (u_smp_valid),
@@ -717,6 +718,7 @@
   esc_bank u_bank0 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[0]),
     .wr_addr (wr_addr[7:0]),
     .wr_data (wr_data[31:0]),
@@ -728,6 +730,7 @@
   esc_bank u_bank1 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[1]),
     .wr_addr (wr_addr[15:8]),
     .wr_data (wr_data[63:32]),
@@ -739,6 +742,7 @@
   esc_bank u_bank2 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[2]),
     .wr_addr (wr_addr[23:16]),
     .wr_data (wr_data[95:64]),
@@ -750,6 +754,7 @@
   esc_bank u_bank3 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[3]),
     .wr_addr (wr_addr[31:24]),
     .wr_data (wr_data[127:96]),
@@ -761,6 +766,7 @@
   esc_bank u_bank4 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[4]),
     .wr_addr (wr_addr[39:32]),
     .wr_data (wr_data[159:128]),
@@ -772,6 +778,7 @@
   esc_bank u_bank5 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[5]),
     .wr_addr (wr_addr[47:40]),
     .wr_data (wr_data[191:160]),
@@ -783,6 +790,7 @@
   esc_bank u_bank6 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[6]),
     .wr_addr (wr_addr[55:48]),
     .wr_data (wr_data[223:192]),
@@ -794,6 +802,7 @@
   esc_bank u_bank7 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[7]),
     .wr_addr (wr_addr[63:56]),
     .wr_data (wr_data[255:224]),
@@ -805,6 +814,7 @@
   esc_bank u_bank8 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[8]),
     .wr_addr (wr_addr[71:64]),
     .wr_data (wr_data[287:256]),
@@ -816,6 +826,7 @@
   esc_bank u_bank9 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[9]),
     .wr_addr (wr_addr[79:72]),
     .wr_data (wr_data[319:288]),
@@ -827,6 +838,7 @@
   esc_bank u_bank10 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[10]),
     .wr_addr (wr_addr[87:80]),
     .wr_data (wr_data[351:320]),
@@ -838,6 +850,7 @@
   esc_bank u_bank11 (
     .clk     (clk),
     .rst_n   (rst_dp_n),
+    .scan_en (scan_en),
     .wr_en   (wr_en[11]),
     .wr_addr (wr_addr[95:88]),
     .wr_data (wr_data[383:352]),
diff -ruN a/rtl/esc_wxbar.v b/rtl/esc_wxbar.v
--- a/rtl/esc_wxbar.v
+++ b/rtl/esc_wxbar.v
@@ -9,6 +9,7 @@
 ) (
   input  wire             clk,
   input  wire             rst_n,
+  input  wire             scan_en,
   input  wire [1:0]       phase,
   input  wire             hold_rx,
 
@@ -57,6 +58,9 @@
   // reads as idle and out of alignment.
   wire capture = (phase == 2'd0);
 
+  // The registers keep their names and each gate below loads its own
+  // slice, so the lint check sees several clocks on one signal.
+  /* verilator lint_off MULTIDRIVEN */
   reg [7:0]      smp_valid_q;
   reg [8*6-1:0]  smp_line_q;
   reg [8*2-1:0]  smp_tone_q;
@@ -69,36 +73,53 @@
   reg [7:0]      aligned_q;
   reg [7:0]      parity_q;
   reg [7:0]      done_q;
+  /* verilator lint_on MULTIDRIVEN */
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      smp_valid_q  <= 8'd0;
-      smp_line_q   <= {8*6{1'b0}};
-      smp_tone_q   <= {8*2{1'b0}};
-      smp_data_q   <= {8*32{1'b0}};
-      smp_parity_q <= 8'd0;
-      res_valid_q  <= 8'd0;
-      res_line_q   <= {8*6{1'b0}};
-      res_good_q   <= 8'd0;
-      res_parity_q <= 8'd0;
-      aligned_q    <= 8'd0;
-      parity_q     <= 8'd0;
-      done_q       <= 8'd0;
-    end else if (capture) begin
-      smp_valid_q  <= u_smp_valid & {8{~hold_rx}};
-      smp_line_q   <= u_smp_line;
-      smp_tone_q   <= u_smp_tone;
-      smp_data_q   <= u_smp_data;
-      smp_parity_q <= u_smp_parity;
-      res_valid_q  <= u_res_valid & {8{~hold_rx}};
-      res_line_q   <= u_res_line;
-      res_good_q   <= u_res_good;
-      res_parity_q <= u_res_parity;
-      aligned_q    <= u_aligned & {8{~hold_rx}};
-      parity_q     <= u_parity;
-      done_q       <= u_done;
+  // One gate per link
+  genvar link_index;
+
+  generate
+    for (link_index = 0; link_index < 8; link_index = link_index + 1) begin : g_capture
+      wire capture_clock;
+
+      esc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (capture),
+        .test_enable (scan_en),
+        .gclk        (capture_clock)
+      );
+
+      always @(posedge capture_clock or negedge rst_n) begin
+        if (!rst_n) begin
+          smp_valid_q[link_index]         <= 1'b0;
+          smp_line_q[6*link_index +: 6]   <= 6'd0;
+          smp_tone_q[2*link_index +: 2]   <= 2'd0;
+          smp_data_q[32*link_index +: 32] <= 32'd0;
+          smp_parity_q[link_index]        <= 1'b0;
+          res_valid_q[link_index]         <= 1'b0;
+          res_line_q[6*link_index +: 6]   <= 6'd0;
+          res_good_q[link_index]          <= 1'b0;
+          res_parity_q[link_index]        <= 1'b0;
+          aligned_q[link_index]           <= 1'b0;
+          parity_q[link_index]            <= 1'b0;
+          done_q[link_index]              <= 1'b0;
+        end else if (capture) begin
+          smp_valid_q[link_index]         <= u_smp_valid[link_index] & ~hold_rx;
+          smp_line_q[6*link_index +: 6]   <= u_smp_line[6*link_index +: 6];
+          smp_tone_q[2*link_index +: 2]   <= u_smp_tone[2*link_index +: 2];
+          smp_data_q[32*link_index +: 32] <= u_smp_data[32*link_index +: 32];
+          smp_parity_q[link_index]        <= u_smp_parity[link_index];
+          res_valid_q[link_index]         <= u_res_valid[link_index] & ~hold_rx;
+          res_line_q[6*link_index +: 6]   <= u_res_line[6*link_index +: 6];
+          res_good_q[link_index]          <= u_res_good[link_index];
+          res_parity_q[link_index]        <= u_res_parity[link_index];
+          aligned_q[link_index]           <= u_aligned[link_index] & ~hold_rx;
+          parity_q[link_index]            <= u_parity[link_index];
+          done_q[link_index]              <= u_done[link_index];
+        end
+      end
     end
-  end
+  endgenerate
 
   // --------------------------------------------------------------------------
   // Per-link requests
@@ -139,7 +160,9 @@
 
   // Links 0 to 3 feed SRAMs 0 to 2 and 6 to 8, links 4 to 7 feed SRAMs
   // 3 to 5 and 9 to 11. Only one link of a group has its turn in a cycle,
-  // so the requests of a group are simply OR-ed.
+  // so the requests of a group are simply OR-ed. A link drives the bus only
+  // when its sample is written, so that the bus stays at zero between writes
+  // instead of stepping through the links.
   reg [7:0]  group_addr [0:1];
   reg [31:0] group_data [0:1];
   always @* begin : crossbar
@@ -153,8 +176,8 @@
       group_data[group] = 32'd0;
       for (k = 0; k < 4; k = k + 1) begin
         link = 4 * group + k;
-        group_addr[group] = group_addr[group] | ({smp_tone_q[2*link +: 2], k[1:0], smp_line_q[6*link +: 4]} & {8{link_turn[link]}});
-        group_data[group] = group_data[group] | (smp_data_q[32*link +: 32] & {32{link_turn[link]}});
+        group_addr[group] = group_addr[group] | ({smp_tone_q[2*link +: 2], k[1:0], smp_line_q[6*link +: 4]} & {8{sample_write[link]}});
+        group_data[group] = group_data[group] | (smp_data_q[32*link +: 32] & {32{sample_write[link]}});
       end
     end
 
@@ -176,8 +199,10 @@
 
   // Bit (half, link, line) sits at (8 * half + link) * LINES + line. A
   // clear from the sequencer wins over a set in the same cycle.
+  /* verilator lint_off MULTIDRIVEN */
   reg [BITS-1:0] valid_q;
   reg [BITS-1:0] drop_q;
+  /* verilator lint_on MULTIDRIVEN */
   reg [BITS-1:0] valid_next;
   reg [BITS-1:0] drop_next;
 
@@ -205,15 +230,40 @@
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      valid_q <= {BITS{1'b0}};
-      drop_q  <= {BITS{1'b0}};
-    end else begin
-      valid_q <= valid_next;
-      drop_q  <= drop_next;
+  // The bits of one half and link update together behind one gate, opened
+  // by the group's update condition. The next state holds without it.
+  genvar half;
+
+  generate
+    for (half = 0; half < 2; half = half + 1) begin : g_half
+      for (link_index = 0; link_index < 8; link_index = link_index + 1) begin : g_link
+        localparam integer FIRST  = (8 * half + link_index) * LINES;
+        localparam [0:0]   PARITY = half;
+
+        wire group_clock;
+        wire group_update = half_clear[half]
+                          | (sample_drop[link_index] & (smp_parity_q[link_index] == PARITY))
+                          | (result_write[link_index] & (res_parity_q[link_index] == PARITY));
+
+        esc_clock_gate u_gate (
+          .clk         (clk),
+          .enable      (group_update),
+          .test_enable (scan_en),
+          .gclk        (group_clock)
+        );
+
+        always @(posedge group_clock or negedge rst_n) begin
+          if (!rst_n) begin
+            valid_q[FIRST +: LINES] <= {LINES{1'b0}};
+            drop_q[FIRST +: LINES]  <= {LINES{1'b0}};
+          end else begin
+            valid_q[FIRST +: LINES] <= valid_next[FIRST +: LINES];
+            drop_q[FIRST +: LINES]  <= drop_next[FIRST +: LINES];
+          end
+        end
+      end
     end
-  end
+  endgenerate
 
   // --------------------------------------------------------------------------
   // Fill done
