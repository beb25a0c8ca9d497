diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -50,7 +50,7 @@
       "+test=config +seed=4",
       "+test=softreset +seed=5 +then=linkreset +then_seed=14",
       "+test=rstn +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
-      "+test=contention +seed=7",
+      "+test=contention +seed=7 +then=dpreset +then_seed=15",
       "+test=workload +seed=8",
       "+test=unfinished +seed=12 +then=linklost +then_seed=13"
     ]
diff -ruN a/rtl/esc_config.v b/rtl/esc_config.v
--- a/rtl/esc_config.v
+++ b/rtl/esc_config.v
@@ -29,6 +29,7 @@
 
   output reg  [2:0] soft_reset,
   output reg        hold_rx,
+  output reg        hold_dp,
   output reg        quiet
 );
 
@@ -60,7 +61,10 @@
   reg       nibble_valid_q;
   reg [5:0] gap_q;
 
-  wire capture = (phase == 2'd0);
+  // Link 0's receiver is cleared without a clock by a receive soft reset,
+  // so its nibbles are not taken while the receive hold is set.
+  wire capture      = (phase == 2'd0);
+  wire nibble_taken = capture & cfg_valid & ~hold_rx;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -68,10 +72,10 @@
       nibble_valid_q <= 1'b0;
       gap_q          <= 6'd0;
     end else begin
-      nibble_valid_q <= capture & cfg_valid;
-      if (capture & cfg_valid)
+      nibble_valid_q <= nibble_taken;
+      if (nibble_taken)
         nibble_q <= cfg_nibble;
-      if (capture & cfg_valid)
+      if (nibble_taken)
         gap_q <= 6'd0;
       else if (capture & (gap_q != GAP_LIMIT))
         gap_q <= gap_q + 6'd1;
@@ -159,7 +163,9 @@
   wire [19:0] entry_head = queue_q[read_pointer_q];
 
   wire push = commit & (line_target | tone_target) & (queue_count_q != 3'd4);
-  wire pop  = seq_idle & (queue_count_q != 3'd0);
+  // seq_idle is cleared without a clock by a datapath soft reset, so the
+  // queue is not read while the datapath hold is set.
+  wire pop  = seq_idle & ~hold_dp & (queue_count_q != 3'd0);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -301,7 +307,10 @@
 
   // Cycles count from the commit: holds at 0, reset from 8 to 39, holds
   // released at 64. The outputs are registers because they reach the
-  // asynchronous inputs of the reset synchronizers.
+  // asynchronous inputs of the reset synchronizers. The datapath hold ends
+  // with the reset at 40, because the datapath leaves reset on clock edges
+  // and the unpackers must follow the exponents of a window that opens
+  // before 64.
   //
   // The sequence starts and ends on phase-3 edges, where CLK2 falls, so
   // quiet changes with the receive hold and the transmitters take it on
@@ -320,19 +329,23 @@
       sequence_domains_q <= 3'd0;
       soft_reset         <= 3'd0;
       hold_rx            <= 1'b0;
+      hold_dp            <= 1'b0;
       quiet              <= 1'b0;
     end else if (sequence_start) begin
       sequence_active_q  <= 1'b1;
       sequence_count_q   <= 6'd0;
       sequence_domains_q <= data[2:0];
       hold_rx            <= data[0];
+      hold_dp            <= data[2];
       quiet              <= data[1] | data[2];
     end else if (sequence_active_q) begin
       sequence_count_q <= sequence_count_q + 6'd1;
       if (sequence_count_q == 6'd7)
         soft_reset <= sequence_domains_q;
-      if (sequence_count_q == 6'd39)
+      if (sequence_count_q == 6'd39) begin
         soft_reset <= 3'd0;
+        hold_dp    <= 1'b0;
+      end
       if (sequence_count_q == 6'd63) begin
         sequence_active_q <= 1'b0;
         hold_rx           <= 1'b0;
diff -ruN a/rtl/esc_core.v b/rtl/esc_core.v
--- a/rtl/esc_core.v
+++ b/rtl/esc_core.v
@@ -115,6 +115,7 @@
   wire              map_write;
   wire [2:0]        soft_reset;
   wire              hold_rx;
+  wire              hold_dp;
   wire              quiet;
   wire              tx_valid;
   wire              tx_first;
@@ -428,6 +429,7 @@
     .rx_done      (rx_done[0]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[0]),
     .u_smp_line   (u_smp_line[5:0]),
     .u_smp_tone   (u_smp_tone[1:0]),
@@ -461,6 +463,7 @@
     .rx_done      (rx_done[1]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[1]),
     .u_smp_line   (u_smp_line[11:6]),
     .u_smp_tone   (u_smp_tone[3:2]),
@@ -494,6 +497,7 @@
     .rx_done      (rx_done[2]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[2]),
     .u_smp_line   (u_smp_line[17:12]),
     .u_smp_tone   (u_smp_tone[5:4]),
@@ -527,6 +531,7 @@
     .rx_done      (rx_done[3]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[3]),
     .u_smp_line   (u_smp_line[23:18]),
     .u_smp_tone   (u_smp_tone[7:6]),
@@ -560,6 +565,7 @@
     .rx_done      (rx_done[4]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[4]),
     .u_smp_line   (u_smp_line[29:24]),
     .u_smp_tone   (u_smp_tone[9:8]),
@@ -593,6 +599,7 @@
     .rx_done      (rx_done[5]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[5]),
     .u_smp_line   (u_smp_line[35:30]),
     .u_smp_tone   (u_smp_tone[11:10]),
@@ -626,6 +633,7 @@
     .rx_done      (rx_done[6]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[6]),
     .u_smp_line   (u_smp_line[41:36]),
     .u_smp_tone   (u_smp_tone[13:12]),
@@ -659,6 +667,7 @@
     .rx_done      (rx_done[7]),
     .half_exp0    (half_exp0),
     .half_exp1    (half_exp1),
+    .hold_dp      (hold_dp),
     .u_smp_valid  (u_smp_valid[7]),
     .u_smp_line   (u_smp_line[47:42]),
     .u_smp_tone   (u_smp_tone[15:14]),
@@ -959,6 +968,7 @@
     .map_write   (map_write),
     .soft_reset  (soft_reset),
     .hold_rx     (hold_rx),
+    .hold_dp     (hold_dp),
     .quiet       (quiet)
   );
 
diff -ruN a/rtl/esc_unpack.v b/rtl/esc_unpack.v
--- a/rtl/esc_unpack.v
+++ b/rtl/esc_unpack.v
@@ -27,6 +27,7 @@
 
   input  wire [3:0]  half_exp0,
   input  wire [3:0]  half_exp1,
+  input  wire        hold_dp,
 
   output reg         u_smp_valid,
   output reg  [5:0]  u_smp_line,
@@ -49,7 +50,9 @@
   // --------------------------------------------------------------------------
 
   // The exponents come from the CLK domain and are copied here first, so
-  // that the shifter below is timed in CLK4 and not as a crossing.
+  // that the shifter below is timed in CLK4 and not as a crossing. The
+  // copies hold while a datapath soft reset clears the exponents, since
+  // that clear is not timed.
   reg [3:0] exponent0_q;
   reg [3:0] exponent1_q;
 
@@ -57,7 +60,7 @@
     if (!rst_n) begin
       exponent0_q <= 4'd0;
       exponent1_q <= 4'd0;
-    end else begin
+    end else if (!hold_dp) begin
       exponent0_q <= half_exp0;
       exponent1_q <= half_exp1;
     end
diff -ruN a/rtl/esc_wxbar.v b/rtl/esc_wxbar.v
--- a/rtl/esc_wxbar.v
+++ b/rtl/esc_wxbar.v
@@ -75,12 +75,16 @@
   reg [7:0]      done_q;
   /* verilator lint_on MULTIDRIVEN */
 
-  // One gate per link
+  // Two gates per link. The receiver's outputs are cleared without a clock
+  // by a receive soft reset, so while the receive hold is set the flags are
+  // taken low and the fields below them are not loaded at all.
   genvar link_index;
 
   generate
     for (link_index = 0; link_index < 8; link_index = link_index + 1) begin : g_capture
       wire capture_clock;
+      wire field_clock;
+      wire field_capture = capture & ~hold_rx;
 
       esc_clock_gate u_gate (
         .clk         (clk),
@@ -89,31 +93,44 @@
         .gclk        (capture_clock)
       );
 
+      esc_clock_gate u_field_gate (
+        .clk         (clk),
+        .enable      (field_capture),
+        .test_enable (scan_en),
+        .gclk        (field_clock)
+      );
+
       always @(posedge capture_clock or negedge rst_n) begin
         if (!rst_n) begin
-          smp_valid_q[link_index]         <= 1'b0;
+          smp_valid_q[link_index] <= 1'b0;
+          res_valid_q[link_index] <= 1'b0;
+          aligned_q[link_index]   <= 1'b0;
+        end else if (capture) begin
+          smp_valid_q[link_index] <= u_smp_valid[link_index] & ~hold_rx;
+          res_valid_q[link_index] <= u_res_valid[link_index] & ~hold_rx;
+          aligned_q[link_index]   <= u_aligned[link_index] & ~hold_rx;
+        end
+      end
+
+      always @(posedge field_clock or negedge rst_n) begin
+        if (!rst_n) begin
           smp_line_q[6*link_index +: 6]   <= 6'd0;
           smp_tone_q[2*link_index +: 2]   <= 2'd0;
           smp_data_q[32*link_index +: 32] <= 32'd0;
           smp_parity_q[link_index]        <= 1'b0;
-          res_valid_q[link_index]         <= 1'b0;
           res_line_q[6*link_index +: 6]   <= 6'd0;
           res_good_q[link_index]          <= 1'b0;
           res_parity_q[link_index]        <= 1'b0;
-          aligned_q[link_index]           <= 1'b0;
           parity_q[link_index]            <= 1'b0;
           done_q[link_index]              <= 1'b0;
-        end else if (capture) begin
-          smp_valid_q[link_index]         <= u_smp_valid[link_index] & ~hold_rx;
+        end else if (field_capture) begin
           smp_line_q[6*link_index +: 6]   <= u_smp_line[6*link_index +: 6];
           smp_tone_q[2*link_index +: 2]   <= u_smp_tone[2*link_index +: 2];
           smp_data_q[32*link_index +: 32] <= u_smp_data[32*link_index +: 32];
           smp_parity_q[link_index]        <= u_smp_parity[link_index];
-          res_valid_q[link_index]         <= u_res_valid[link_index] & ~hold_rx;
           res_line_q[6*link_index +: 6]   <= u_res_line[6*link_index +: 6];
           res_good_q[link_index]          <= u_res_good[link_index];
           res_parity_q[link_index]        <= u_res_parity[link_index];
-          aligned_q[link_index]           <= u_aligned[link_index] & ~hold_rx;
           parity_q[link_index]            <= u_parity[link_index];
           done_q[link_index]              <= u_done[link_index];
         end
diff -ruN a/tb/esc_hold_probe.sv b/tb/esc_hold_probe.sv
--- a/tb/esc_hold_probe.sv
+++ b/tb/esc_hold_probe.sv
@@ -0,0 +1,60 @@
+// ==============================================================================
+// esc_hold_probe.sv    Datapath reset holds seen inside the RTL
+// ==============================================================================
+
+`timescale 1ns/1ps
+
+// A second top beside esc_tb, for RTL runs only. From the commit cycle C of
+// every soft reset write with data bit 2, no line-map or tone-map write may
+// land in C + 1 to C + 41, a write still queued in C + 41 must land in
+// C + 42, and no unpacker may change its copies of the common exponents in
+// C + 1 to C + 40 (specification, section 2.2).
+module esc_hold_probe;
+
+  wire [63:0] exponent_copies = {
+    esc_tb.dut.u_core.u_unpack7.exponent1_q, esc_tb.dut.u_core.u_unpack7.exponent0_q,
+    esc_tb.dut.u_core.u_unpack6.exponent1_q, esc_tb.dut.u_core.u_unpack6.exponent0_q,
+    esc_tb.dut.u_core.u_unpack5.exponent1_q, esc_tb.dut.u_core.u_unpack5.exponent0_q,
+    esc_tb.dut.u_core.u_unpack4.exponent1_q, esc_tb.dut.u_core.u_unpack4.exponent0_q,
+    esc_tb.dut.u_core.u_unpack3.exponent1_q, esc_tb.dut.u_core.u_unpack3.exponent0_q,
+    esc_tb.dut.u_core.u_unpack2.exponent1_q, esc_tb.dut.u_core.u_unpack2.exponent0_q,
+    esc_tb.dut.u_core.u_unpack1.exponent1_q, esc_tb.dut.u_core.u_unpack1.exponent0_q,
+    esc_tb.dut.u_core.u_unpack0.exponent1_q, esc_tb.dut.u_core.u_unpack0.exponent0_q
+  };
+
+  wire       reset_start = esc_tb.dut.u_core.u_config.sequence_start === 1'b1 &&
+                           esc_tb.dut.u_core.u_config.data[2] === 1'b1;
+  wire       map_write   = esc_tb.dut.u_core.u_config.map_write;
+  wire [2:0] queued      = esc_tb.dut.u_core.u_config.queue_count_q;
+
+  longint      commit;
+  bit          active;
+  bit          waiting;
+  logic [63:0] exponents;
+
+  always @(negedge esc_tb.clk) begin
+    if (active) begin
+      if (esc_tb.cycle <= commit + 40 && exponent_copies !== exponents)
+        esc_tb.fail($sformatf("exponent copies %h in cycle C + %0d of a datapath reset, %h in C", exponent_copies,
+                              esc_tb.cycle - commit, exponents));
+      if (esc_tb.cycle <= commit + 41 && map_write !== 1'b0)
+        esc_tb.fail($sformatf("map write landed in cycle C + %0d while the datapath was held",
+                              esc_tb.cycle - commit));
+      if (esc_tb.cycle == commit + 41 && queued != 3'd0) waiting = 1;
+      if (esc_tb.cycle == commit + 42) begin
+        if (waiting && map_write !== 1'b1) esc_tb.fail("queued map write did not land in cycle C + 42");
+        $display("HOLD PROBE: datapath reset committed in cycle %0d, %s", commit,
+                 !waiting ? "no write queued" : map_write === 1'b1 ? "queued write landed in C + 42" :
+                 "queued write not landed in C + 42");
+        active = 0;
+      end
+    end
+    if (reset_start && !active) begin
+      active    = 1;
+      waiting   = 0;
+      commit    = esc_tb.cycle;
+      exponents = exponent_copies;
+    end
+  end
+
+endmodule
diff -ruN a/tb/esc_tb.sv b/tb/esc_tb.sv
--- a/tb/esc_tb.sv
+++ b/tb/esc_tb.sv
@@ -1547,6 +1547,51 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Datapath reset during a drain
+  // ---------------------------------------------------------------------------
+
+  // A packet commits 6 cycles after the CLK4 edge that takes its last nibble
+  localparam int COMMIT_DELAY = 6;
+
+  // Windows 1 and 2 open with a written exponent. Window 1 closes early and
+  // drains, a line-map write commits in its drain and waits in the queue, and
+  // a datapath reset commits in cycle C, once window 2 has opened and the
+  // second packets of window 1 have started. The ports are checked here; the
+  // holds inside the chip are checked by tb/esc_hold_probe.sv in RTL runs.
+  task automatic run_dpreset();
+    longint capture;
+
+    make_cards(1, 20);
+    card[0].offset = 3;
+    foreach (card[link]) begin
+      early_starts(link, 0, 0);
+      early_starts(link, 1, 0);
+    end
+    send_config(12'h300, 16'h0005, 0, 12);
+    send_config(12'h045, 16'h8000 | (3 << 6) | 12, 1, 21);
+    send_config(12'h3F0, 16'h0004, 2, 1);
+    model.commit_delay = COMMIT_DELAY;
+    apply_reset(0, 1);
+    wait (timer_known);
+
+    capture = config_capture(2, 1);
+    wait_cycle(capture + COMMIT_DELAY + 64);
+    $display("RESULT datapath reset: commit in cycle %0d, phase %0d", capture + COMMIT_DELAY,
+             phase_of(capture + COMMIT_DELAY));
+    if (phase_of(capture + COMMIT_DELAY) != 2) fail("datapath reset write out of place");
+
+    drain_expected(cycle + WINDOW);
+    if (packets_whole != 6 || packets_cut != 2)
+      fail($sformatf("%0d packets whole and %0d cut, expected 6 whole and the second packets of window 1 cut",
+                     packets_whole, packets_cut));
+    check_flags(0, 8'h04, "first window after the chip reset");
+    check_commit(12'h300, 16'h0005, "filling", "exponent write before window 1 opens");
+    check_commit(12'h045, 16'h8000 | (3 << 6) | 12, "draining", "line-map write in the drain of window 1");
+    check_commit(12'h3F0, 16'h0004, "draining", "datapath reset in the drain of window 1");
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Map-change flag
   // ---------------------------------------------------------------------------
 
@@ -1615,6 +1660,7 @@
       "unfinished": run_unfinished();
       "linklost":   run_linklost();
       "linkreset":  run_linkreset();
+      "dpreset":    run_dpreset();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ruN a/tests/cases/bench_runs.txt b/tests/cases/bench_runs.txt
--- a/tests/cases/bench_runs.txt
+++ b/tests/cases/bench_runs.txt
@@ -16,6 +16,6 @@
 +test=config +seed=4
 +test=softreset +seed=5 +then=linkreset +then_seed=14
 +test=rstn +seed=6 random
-+test=contention +seed=7
++test=contention +seed=7 +then=dpreset +then_seed=15
 +test=workload +seed=8
 +test=unfinished +seed=12 +then=linklost +then_seed=13
