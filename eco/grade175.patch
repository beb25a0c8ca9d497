diff -ruN a/rtl/esc_bank.v b/rtl/esc_bank.v
--- a/rtl/esc_bank.v
+++ b/rtl/esc_bank.v
@@ -19,6 +19,7 @@
   reg        enable_q;
   reg        write_q;
   reg        read_q;
+  reg [1:0]  read_flag;
   reg [7:0]  address_q;
   reg [31:0] data_q;
   wire [31:0] macro_data;
@@ -82,16 +83,34 @@
     .read_data  (macro_data)
   );
 
-  // The read register loads A_DOUT on every edge with no enable, because
-  // the macro output leaves about 0.65 ns for the flop setup. The macro
-  // holds its output between reads, so rd_data stays valid until the next.
+  // Two-cycle read: the read register loads A_DOUT on the second edge after
+  // the macro's read edge and holds it until the next read.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
-      rd_data <= 32'd0;
+      read_flag <= 2'b00;
     else
+      read_flag <= {read_flag[0], read_q};
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      rd_data <= 32'd0;
+    else if (read_flag[1])
       rd_data <= macro_data;
   end
 
+`ifndef SYNTHESIS
+  // No read on the edge after a read, from the first reset on
+  reg reset_seen = 1'b0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      reset_seen <= 1'b1;
+    else if (reset_seen && read_q && read_flag[0])
+      $error("%m: macro read on two edges in a row");
+  end
+`endif
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/esc_rseq.v b/rtl/esc_rseq.v
--- a/rtl/esc_rseq.v
+++ b/rtl/esc_rseq.v
@@ -93,14 +93,12 @@
   //   E+11   last SRAM write, link with k mod 4 = 0 (worst case)   T
   //   E+13   fill_done set after the link 3 and 7 requests
   //   E+14   close, draining set, tone_index for the port 0 header
-  //   E+15   tone_value of port 0 registered
-  //   E+16   tone_value of port 1 registered
-  //   E+17   header words to the transmitters, map_index = 0
-  //   E+18   map entry of logical line 0 registered
-  //   E+19   rd_en and rd_addr for port 0
-  //   E+20   bank input register
-  //   E+21   SRAM clock edge
-  //   E+22   bank read register
+  //   E+15   tone_value of port 0 registered, map_index = 0
+  //   E+16   tone_value of port 1 registered, map entry of logical line 0
+  //   E+17   header words to the transmitters, rd_en and rd_addr for port 0
+  //   E+18   bank input register
+  //   E+19   SRAM clock edge of port 0 (port 1 two edges later)
+  //   E+21   bank read register of port 0
   //   E+23   sample for port 0 registered (port 1 one edge later)
   //   E+25   sample words to the transmitters, one slot after the header
   //   E+26   transmitter output register drives I[15:8] on the pin
@@ -304,12 +302,13 @@
   // Line-map lookups
   // --------------------------------------------------------------------------
 
-  // A sample slot looks up its logical line on the word edge one slot
-  // ahead. The bitmap runs one lookup per cycle, from step 4 of the last
-  // sample slot, and each result lands three edges later.
+  // A sample slot looks up its logical line at step 5 of the slot ahead,
+  // the first from the header slot after the close. The bitmap runs one
+  // lookup per cycle, from step 4 of the last sample slot, and each result
+  // lands three edges later.
   reg bitmap_run;
 
-  wire sample_lookup = word_edge & (slot < LAST_SAMPLE_SLOT);
+  wire sample_lookup = drain_active & (step == 3'd5) & (slot < LAST_SAMPLE_SLOT);
   wire bitmap_start  = drain_active & (slot == LAST_SAMPLE_SLOT) & (step == 3'd4);
 
   always @(posedge clk or negedge rst_n) begin
@@ -353,14 +352,17 @@
   // SRAM reads
   // --------------------------------------------------------------------------
 
-  // Port 0 reads at step 1 and port 1 at step 2, from the same SRAM
+  // Two-cycle read: port 0 reads at step 7 of the slot ahead and port 1 at
+  // step 1, from the same SRAM, two edges apart
   reg [11:0] entry_bank;
   reg [7:0]  read_address;
   reg [11:0] sample_bank;
   reg        sample_keep;
 
   wire sample_period = drain_active & (slot != 9'd0) & (slot <= LAST_SAMPLE_SLOT);
-  wire read_step     = sample_period & ((step == 3'd1) | (step == 3'd2));
+  wire read_port0    = drain_active & (step == 3'd7) & (slot < LAST_SAMPLE_SLOT);
+  wire read_port1    = sample_period & (step == 3'd1);
+  wire read_step     = read_port0 | read_port1;
 
   // SRAM 6 * half + 3 * (link / 4) + (3 * line) / LINES
   reg [2:0] entry_third;
@@ -385,7 +387,7 @@
       rd_en <= 12'd0;
       if (read_step) begin
         rd_en        <= entry_bank & {12{entry_en}};
-        read_address <= {packet, step == 3'd2, entry_link[1:0], entry_line[3:0]};
+        read_address <= {packet, read_port1, entry_link[1:0], entry_line[3:0]};
         sample_bank  <= entry_bank;
         sample_keep  <= entry_en;
       end
