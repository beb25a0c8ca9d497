// ==========================================================================
// esc_core.v    Core of the concentrator, all units
// ==========================================================================

`default_nettype none

module esc_core #(
  parameter integer LINES = 40
) (
  input  wire        clk_pad,
  input  wire        rst_pad_n,
  input  wire        test_mode,
  input  wire        scan_en,
  // The scan chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  scan_out,

  input  wire [31:0] link_data,
  input  wire [7:0]  link_slot,

  output wire        bclk,
  output wire        bsync,
  output wire [7:0]  eng0_data,
  output wire        eng0_valid,
  output wire        eclk0,
  output wire [7:0]  eng1_data,
  output wire        eng1_valid,
  output wire        eclk1
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Clocks, resets and timer
  wire              clk;
  wire              clk2;
  wire              clk4;
  wire              rst_ctl_n;
  wire              rst_dp_n;
  wire              rst_tx_n;
  wire              rst_rx_n;
  wire [1:0]        phase;
  wire [5:0]        tm_slot;
  wire [4:0]        tm_frame;
  wire [7:0]        tm_window;
  wire              tm_start;
  wire [5:0]        rx_slot;
  wire [4:0]        rx_frame;
  wire [7:0]        rx_window;

  // Link receivers, link k in slice k
  wire [7:0]        smp_valid;
  wire [8*6-1:0]    smp_line;
  wire [8*2-1:0]    smp_tone;
  wire [8*8-1:0]    smp_i;
  wire [8*8-1:0]    smp_q;
  wire [8*4-1:0]    smp_exp;
  wire [7:0]        smp_parity;
  wire [7:0]        res_valid;
  wire [8*6-1:0]    res_line;
  wire [7:0]        res_good;
  wire [7:0]        res_parity;
  wire [7:0]        rx_aligned;
  wire [7:0]        rx_parity;
  wire [7:0]        rx_done;
  wire              cfg_valid;
  wire [3:0]        cfg_nibble;

  // Unpackers
  wire [7:0]        u_smp_valid;
  wire [8*6-1:0]    u_smp_line;
  wire [8*2-1:0]    u_smp_tone;
  wire [8*32-1:0]   u_smp_data;
  wire [7:0]        u_smp_parity;
  wire [7:0]        u_res_valid;
  wire [8*6-1:0]    u_res_line;
  wire [7:0]        u_res_good;
  wire [7:0]        u_res_parity;
  wire [7:0]        u_aligned;
  wire [7:0]        u_parity;
  wire [7:0]        u_done;

  // Store
  wire [11:0]       wr_en;
  wire [12*8-1:0]   wr_addr;
  wire [12*32-1:0]  wr_data;
  wire [11:0]       rd_en;
  wire [12*8-1:0]   rd_addr;
  wire [12*32-1:0]  rd_data;
  wire [1:0]        fill_done;
  wire              vq_valid;
  wire              vq_half;
  wire [2:0]        vq_link;
  wire [5:0]        vq_line;

  // Sequencer and configuration
  wire [1:0]        half_filling;
  wire [1:0]        half_active;
  wire [1:0]        half_clear;
  wire [3:0]        half_exp0;
  wire [3:0]        half_exp1;
  wire              seq_idle;
  wire [8:0]        map_index;
  wire [3:0]        tone_index;
  wire              map_en;
  wire [2:0]        map_link;
  wire [5:0]        map_line;
  wire [7:0]        tone_value;
  wire [3:0]        exponent;
  wire              cfg_pending;
  wire [2:0]        soft_reset;
  wire              hold_rx;
  wire              quiet;
  wire              tx_valid;
  wire              tx_first;
  wire              tx_last;
  wire              tx_single;
  wire [31:0]       tx0_data;
  wire [31:0]       tx1_data;

  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Clock generator
  // --------------------------------------------------------------------------

  esc_clkgen #(
    .LINES (LINES)
  ) u_clkgen (
    .clk_pad    (clk_pad),
    .rst_pad_n  (rst_pad_n),
    .test_mode  (test_mode),
    .soft_reset (soft_reset),
    .clk        (clk),
    .clk2       (clk2),
    .clk4       (clk4),
    .rst_ctl_n  (rst_ctl_n),
    .rst_dp_n   (rst_dp_n),
    .rst_tx_n   (rst_tx_n),
    .rst_rx_n   (rst_rx_n),
    .phase      (phase),
    .tm_slot    (tm_slot),
    .tm_frame   (tm_frame),
    .tm_window  (tm_window),
    .tm_start   (tm_start),
    .rx_slot    (rx_slot),
    .rx_frame   (rx_frame),
    .rx_window  (rx_window),
    .bclk       (bclk),
    .bsync      (bsync),
    .eclk0      (eclk0),
    .eclk1      (eclk1)
  );

  // --------------------------------------------------------------------------
  // Link receivers
  // --------------------------------------------------------------------------

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (0)
  ) u_link_rx0 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[3:0]),
    .link_slot  (link_slot[0]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[0]),
    .smp_line   (smp_line[5:0]),
    .smp_tone   (smp_tone[1:0]),
    .smp_i      (smp_i[7:0]),
    .smp_q      (smp_q[7:0]),
    .smp_exp    (smp_exp[3:0]),
    .smp_parity (smp_parity[0]),
    .res_valid  (res_valid[0]),
    .res_line   (res_line[5:0]),
    .res_good   (res_good[0]),
    .res_parity (res_parity[0]),
    .rx_aligned (rx_aligned[0]),
    .rx_parity  (rx_parity[0]),
    .rx_done    (rx_done[0]),
    .cfg_valid  (cfg_valid),
    .cfg_nibble (cfg_nibble)
  );

  // Only link 0 carries configuration packets
  /* verilator lint_off PINCONNECTEMPTY */
  esc_link_rx #(
    .LINES (LINES),
    .LINK  (1)
  ) u_link_rx1 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[7:4]),
    .link_slot  (link_slot[1]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[1]),
    .smp_line   (smp_line[11:6]),
    .smp_tone   (smp_tone[3:2]),
    .smp_i      (smp_i[15:8]),
    .smp_q      (smp_q[15:8]),
    .smp_exp    (smp_exp[7:4]),
    .smp_parity (smp_parity[1]),
    .res_valid  (res_valid[1]),
    .res_line   (res_line[11:6]),
    .res_good   (res_good[1]),
    .res_parity (res_parity[1]),
    .rx_aligned (rx_aligned[1]),
    .rx_parity  (rx_parity[1]),
    .rx_done    (rx_done[1]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (2)
  ) u_link_rx2 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[11:8]),
    .link_slot  (link_slot[2]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[2]),
    .smp_line   (smp_line[17:12]),
    .smp_tone   (smp_tone[5:4]),
    .smp_i      (smp_i[23:16]),
    .smp_q      (smp_q[23:16]),
    .smp_exp    (smp_exp[11:8]),
    .smp_parity (smp_parity[2]),
    .res_valid  (res_valid[2]),
    .res_line   (res_line[17:12]),
    .res_good   (res_good[2]),
    .res_parity (res_parity[2]),
    .rx_aligned (rx_aligned[2]),
    .rx_parity  (rx_parity[2]),
    .rx_done    (rx_done[2]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (3)
  ) u_link_rx3 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[15:12]),
    .link_slot  (link_slot[3]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[3]),
    .smp_line   (smp_line[23:18]),
    .smp_tone   (smp_tone[7:6]),
    .smp_i      (smp_i[31:24]),
    .smp_q      (smp_q[31:24]),
    .smp_exp    (smp_exp[15:12]),
    .smp_parity (smp_parity[3]),
    .res_valid  (res_valid[3]),
    .res_line   (res_line[23:18]),
    .res_good   (res_good[3]),
    .res_parity (res_parity[3]),
    .rx_aligned (rx_aligned[3]),
    .rx_parity  (rx_parity[3]),
    .rx_done    (rx_done[3]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (4)
  ) u_link_rx4 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[19:16]),
    .link_slot  (link_slot[4]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[4]),
    .smp_line   (smp_line[29:24]),
    .smp_tone   (smp_tone[9:8]),
    .smp_i      (smp_i[39:32]),
    .smp_q      (smp_q[39:32]),
    .smp_exp    (smp_exp[19:16]),
    .smp_parity (smp_parity[4]),
    .res_valid  (res_valid[4]),
    .res_line   (res_line[29:24]),
    .res_good   (res_good[4]),
    .res_parity (res_parity[4]),
    .rx_aligned (rx_aligned[4]),
    .rx_parity  (rx_parity[4]),
    .rx_done    (rx_done[4]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (5)
  ) u_link_rx5 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[23:20]),
    .link_slot  (link_slot[5]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[5]),
    .smp_line   (smp_line[35:30]),
    .smp_tone   (smp_tone[11:10]),
    .smp_i      (smp_i[47:40]),
    .smp_q      (smp_q[47:40]),
    .smp_exp    (smp_exp[23:20]),
    .smp_parity (smp_parity[5]),
    .res_valid  (res_valid[5]),
    .res_line   (res_line[35:30]),
    .res_good   (res_good[5]),
    .res_parity (res_parity[5]),
    .rx_aligned (rx_aligned[5]),
    .rx_parity  (rx_parity[5]),
    .rx_done    (rx_done[5]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (6)
  ) u_link_rx6 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[27:24]),
    .link_slot  (link_slot[6]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[6]),
    .smp_line   (smp_line[41:36]),
    .smp_tone   (smp_tone[13:12]),
    .smp_i      (smp_i[55:48]),
    .smp_q      (smp_q[55:48]),
    .smp_exp    (smp_exp[27:24]),
    .smp_parity (smp_parity[6]),
    .res_valid  (res_valid[6]),
    .res_line   (res_line[41:36]),
    .res_good   (res_good[6]),
    .res_parity (res_parity[6]),
    .rx_aligned (rx_aligned[6]),
    .rx_parity  (rx_parity[6]),
    .rx_done    (rx_done[6]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  esc_link_rx #(
    .LINES (LINES),
    .LINK  (7)
  ) u_link_rx7 (
    .clk4       (clk4),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .link_data  (link_data[31:28]),
    .link_slot  (link_slot[7]),
    .tm_slot    (rx_slot),
    .tm_frame   (rx_frame),
    .tm_window  (rx_window),
    .smp_valid  (smp_valid[7]),
    .smp_line   (smp_line[47:42]),
    .smp_tone   (smp_tone[15:14]),
    .smp_i      (smp_i[63:56]),
    .smp_q      (smp_q[63:56]),
    .smp_exp    (smp_exp[31:28]),
    .smp_parity (smp_parity[7]),
    .res_valid  (res_valid[7]),
    .res_line   (res_line[47:42]),
    .res_good   (res_good[7]),
    .res_parity (res_parity[7]),
    .rx_aligned (rx_aligned[7]),
    .rx_parity  (rx_parity[7]),
    .rx_done    (rx_done[7]),
    .cfg_valid  (),
    .cfg_nibble ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Unpackers
  // --------------------------------------------------------------------------

  esc_unpack u_unpack0 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[0]),
    .smp_line     (smp_line[5:0]),
    .smp_tone     (smp_tone[1:0]),
    .smp_i        (smp_i[7:0]),
    .smp_q        (smp_q[7:0]),
    .smp_exp      (smp_exp[3:0]),
    .smp_parity   (smp_parity[0]),
    .res_valid    (res_valid[0]),
    .res_line     (res_line[5:0]),
    .res_good     (res_good[0]),
    .res_parity   (res_parity[0]),
    .rx_aligned   (rx_aligned[0]),
    .rx_parity    (rx_parity[0]),
    .rx_done      (rx_done[0]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[0]),
    .u_smp_line   (u_smp_line[5:0]),
    .u_smp_tone   (u_smp_tone[1:0]),
    .u_smp_data   (u_smp_data[31:0]),
    .u_smp_parity (u_smp_parity[0]),
    .u_res_valid  (u_res_valid[0]),
    .u_res_line   (u_res_line[5:0]),
    .u_res_good   (u_res_good[0]),
    .u_res_parity (u_res_parity[0]),
    .u_aligned    (u_aligned[0]),
    .u_parity     (u_parity[0]),
    .u_done       (u_done[0])
  );

  esc_unpack u_unpack1 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[1]),
    .smp_line     (smp_line[11:6]),
    .smp_tone     (smp_tone[3:2]),
    .smp_i        (smp_i[15:8]),
    .smp_q        (smp_q[15:8]),
    .smp_exp      (smp_exp[7:4]),
    .smp_parity   (smp_parity[1]),
    .res_valid    (res_valid[1]),
    .res_line     (res_line[11:6]),
    .res_good     (res_good[1]),
    .res_parity   (res_parity[1]),
    .rx_aligned   (rx_aligned[1]),
    .rx_parity    (rx_parity[1]),
    .rx_done      (rx_done[1]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[1]),
    .u_smp_line   (u_smp_line[11:6]),
    .u_smp_tone   (u_smp_tone[3:2]),
    .u_smp_data   (u_smp_data[63:32]),
    .u_smp_parity (u_smp_parity[1]),
    .u_res_valid  (u_res_valid[1]),
    .u_res_line   (u_res_line[11:6]),
    .u_res_good   (u_res_good[1]),
    .u_res_parity (u_res_parity[1]),
    .u_aligned    (u_aligned[1]),
    .u_parity     (u_parity[1]),
    .u_done       (u_done[1])
  );

  esc_unpack u_unpack2 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[2]),
    .smp_line     (smp_line[17:12]),
    .smp_tone     (smp_tone[5:4]),
    .smp_i        (smp_i[23:16]),
    .smp_q        (smp_q[23:16]),
    .smp_exp      (smp_exp[11:8]),
    .smp_parity   (smp_parity[2]),
    .res_valid    (res_valid[2]),
    .res_line     (res_line[17:12]),
    .res_good     (res_good[2]),
    .res_parity   (res_parity[2]),
    .rx_aligned   (rx_aligned[2]),
    .rx_parity    (rx_parity[2]),
    .rx_done      (rx_done[2]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[2]),
    .u_smp_line   (u_smp_line[17:12]),
    .u_smp_tone   (u_smp_tone[5:4]),
    .u_smp_data   (u_smp_data[95:64]),
    .u_smp_parity (u_smp_parity[2]),
    .u_res_valid  (u_res_valid[2]),
    .u_res_line   (u_res_line[17:12]),
    .u_res_good   (u_res_good[2]),
    .u_res_parity (u_res_parity[2]),
    .u_aligned    (u_aligned[2]),
    .u_parity     (u_parity[2]),
    .u_done       (u_done[2])
  );

  esc_unpack u_unpack3 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[3]),
    .smp_line     (smp_line[23:18]),
    .smp_tone     (smp_tone[7:6]),
    .smp_i        (smp_i[31:24]),
    .smp_q        (smp_q[31:24]),
    .smp_exp      (smp_exp[15:12]),
    .smp_parity   (smp_parity[3]),
    .res_valid    (res_valid[3]),
    .res_line     (res_line[23:18]),
    .res_good     (res_good[3]),
    .res_parity   (res_parity[3]),
    .rx_aligned   (rx_aligned[3]),
    .rx_parity    (rx_parity[3]),
    .rx_done      (rx_done[3]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[3]),
    .u_smp_line   (u_smp_line[23:18]),
    .u_smp_tone   (u_smp_tone[7:6]),
    .u_smp_data   (u_smp_data[127:96]),
    .u_smp_parity (u_smp_parity[3]),
    .u_res_valid  (u_res_valid[3]),
    .u_res_line   (u_res_line[23:18]),
    .u_res_good   (u_res_good[3]),
    .u_res_parity (u_res_parity[3]),
    .u_aligned    (u_aligned[3]),
    .u_parity     (u_parity[3]),
    .u_done       (u_done[3])
  );

  esc_unpack u_unpack4 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[4]),
    .smp_line     (smp_line[29:24]),
    .smp_tone     (smp_tone[9:8]),
    .smp_i        (smp_i[39:32]),
    .smp_q        (smp_q[39:32]),
    .smp_exp      (smp_exp[19:16]),
    .smp_parity   (smp_parity[4]),
    .res_valid    (res_valid[4]),
    .res_line     (res_line[29:24]),
    .res_good     (res_good[4]),
    .res_parity   (res_parity[4]),
    .rx_aligned   (rx_aligned[4]),
    .rx_parity    (rx_parity[4]),
    .rx_done      (rx_done[4]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[4]),
    .u_smp_line   (u_smp_line[29:24]),
    .u_smp_tone   (u_smp_tone[9:8]),
    .u_smp_data   (u_smp_data[159:128]),
    .u_smp_parity (u_smp_parity[4]),
    .u_res_valid  (u_res_valid[4]),
    .u_res_line   (u_res_line[29:24]),
    .u_res_good   (u_res_good[4]),
    .u_res_parity (u_res_parity[4]),
    .u_aligned    (u_aligned[4]),
    .u_parity     (u_parity[4]),
    .u_done       (u_done[4])
  );

  esc_unpack u_unpack5 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[5]),
    .smp_line     (smp_line[35:30]),
    .smp_tone     (smp_tone[11:10]),
    .smp_i        (smp_i[47:40]),
    .smp_q        (smp_q[47:40]),
    .smp_exp      (smp_exp[23:20]),
    .smp_parity   (smp_parity[5]),
    .res_valid    (res_valid[5]),
    .res_line     (res_line[35:30]),
    .res_good     (res_good[5]),
    .res_parity   (res_parity[5]),
    .rx_aligned   (rx_aligned[5]),
    .rx_parity    (rx_parity[5]),
    .rx_done      (rx_done[5]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[5]),
    .u_smp_line   (u_smp_line[35:30]),
    .u_smp_tone   (u_smp_tone[11:10]),
    .u_smp_data   (u_smp_data[191:160]),
    .u_smp_parity (u_smp_parity[5]),
    .u_res_valid  (u_res_valid[5]),
    .u_res_line   (u_res_line[35:30]),
    .u_res_good   (u_res_good[5]),
    .u_res_parity (u_res_parity[5]),
    .u_aligned    (u_aligned[5]),
    .u_parity     (u_parity[5]),
    .u_done       (u_done[5])
  );

  esc_unpack u_unpack6 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[6]),
    .smp_line     (smp_line[41:36]),
    .smp_tone     (smp_tone[13:12]),
    .smp_i        (smp_i[55:48]),
    .smp_q        (smp_q[55:48]),
    .smp_exp      (smp_exp[27:24]),
    .smp_parity   (smp_parity[6]),
    .res_valid    (res_valid[6]),
    .res_line     (res_line[41:36]),
    .res_good     (res_good[6]),
    .res_parity   (res_parity[6]),
    .rx_aligned   (rx_aligned[6]),
    .rx_parity    (rx_parity[6]),
    .rx_done      (rx_done[6]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[6]),
    .u_smp_line   (u_smp_line[41:36]),
    .u_smp_tone   (u_smp_tone[13:12]),
    .u_smp_data   (u_smp_data[223:192]),
    .u_smp_parity (u_smp_parity[6]),
    .u_res_valid  (u_res_valid[6]),
    .u_res_line   (u_res_line[41:36]),
    .u_res_good   (u_res_good[6]),
    .u_res_parity (u_res_parity[6]),
    .u_aligned    (u_aligned[6]),
    .u_parity     (u_parity[6]),
    .u_done       (u_done[6])
  );

  esc_unpack u_unpack7 (
    .clk4         (clk4),
    .rst_n        (rst_rx_n),
    .smp_valid    (smp_valid[7]),
    .smp_line     (smp_line[47:42]),
    .smp_tone     (smp_tone[15:14]),
    .smp_i        (smp_i[63:56]),
    .smp_q        (smp_q[63:56]),
    .smp_exp      (smp_exp[31:28]),
    .smp_parity   (smp_parity[7]),
    .res_valid    (res_valid[7]),
    .res_line     (res_line[47:42]),
    .res_good     (res_good[7]),
    .res_parity   (res_parity[7]),
    .rx_aligned   (rx_aligned[7]),
    .rx_parity    (rx_parity[7]),
    .rx_done      (rx_done[7]),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .u_smp_valid  (u_smp_valid[7]),
    .u_smp_line   (u_smp_line[47:42]),
    .u_smp_tone   (u_smp_tone[15:14]),
    .u_smp_data   (u_smp_data[255:224]),
    .u_smp_parity (u_smp_parity[7]),
    .u_res_valid  (u_res_valid[7]),
    .u_res_line   (u_res_line[47:42]),
    .u_res_good   (u_res_good[7]),
    .u_res_parity (u_res_parity[7]),
    .u_aligned    (u_aligned[7]),
    .u_parity     (u_parity[7]),
    .u_done       (u_done[7])
  );

  // --------------------------------------------------------------------------
  // Write crossbar
  // --------------------------------------------------------------------------

  esc_wxbar #(
    .LINES (LINES)
  ) u_wxbar (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .phase        (phase),
    .hold_rx      (hold_rx),
    .u_smp_valid  (u_smp_valid),
    .u_smp_line   (u_smp_line),
    .u_smp_tone   (u_smp_tone),
    .u_smp_data   (u_smp_data),
    .u_smp_parity (u_smp_parity),
    .u_res_valid  (u_res_valid),
    .u_res_line   (u_res_line),
    .u_res_good   (u_res_good),
    .u_res_parity (u_res_parity),
    .u_aligned    (u_aligned),
    .u_parity     (u_parity),
    .u_done       (u_done),
    .half_filling (half_filling),
    .half_active  (half_active),
    .half_clear   (half_clear),
    .vq_half      (vq_half),
    .vq_link      (vq_link),
    .vq_line      (vq_line),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .fill_done    (fill_done),
    .vq_valid     (vq_valid)
  );

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------

  esc_bank u_bank0 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data[31:0]),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data[31:0])
  );

  esc_bank u_bank1 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[15:8]),
    .wr_data (wr_data[63:32]),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[15:8]),
    .rd_data (rd_data[63:32])
  );

  esc_bank u_bank2 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr[23:16]),
    .wr_data (wr_data[95:64]),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[23:16]),
    .rd_data (rd_data[95:64])
  );

  esc_bank u_bank3 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr[31:24]),
    .wr_data (wr_data[127:96]),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[31:24]),
    .rd_data (rd_data[127:96])
  );

  esc_bank u_bank4 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[4]),
    .wr_addr (wr_addr[39:32]),
    .wr_data (wr_data[159:128]),
    .rd_en   (rd_en[4]),
    .rd_addr (rd_addr[39:32]),
    .rd_data (rd_data[159:128])
  );

  esc_bank u_bank5 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[5]),
    .wr_addr (wr_addr[47:40]),
    .wr_data (wr_data[191:160]),
    .rd_en   (rd_en[5]),
    .rd_addr (rd_addr[47:40]),
    .rd_data (rd_data[191:160])
  );

  esc_bank u_bank6 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[6]),
    .wr_addr (wr_addr[55:48]),
    .wr_data (wr_data[223:192]),
    .rd_en   (rd_en[6]),
    .rd_addr (rd_addr[55:48]),
    .rd_data (rd_data[223:192])
  );

  esc_bank u_bank7 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[7]),
    .wr_addr (wr_addr[63:56]),
    .wr_data (wr_data[255:224]),
    .rd_en   (rd_en[7]),
    .rd_addr (rd_addr[63:56]),
    .rd_data (rd_data[255:224])
  );

  esc_bank u_bank8 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[8]),
    .wr_addr (wr_addr[71:64]),
    .wr_data (wr_data[287:256]),
    .rd_en   (rd_en[8]),
    .rd_addr (rd_addr[71:64]),
    .rd_data (rd_data[287:256])
  );

  esc_bank u_bank9 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[9]),
    .wr_addr (wr_addr[79:72]),
    .wr_data (wr_data[319:288]),
    .rd_en   (rd_en[9]),
    .rd_addr (rd_addr[79:72]),
    .rd_data (rd_data[319:288])
  );

  esc_bank u_bank10 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[10]),
    .wr_addr (wr_addr[87:80]),
    .wr_data (wr_data[351:320]),
    .rd_en   (rd_en[10]),
    .rd_addr (rd_addr[87:80]),
    .rd_data (rd_data[351:320])
  );

  esc_bank u_bank11 (
    .clk     (clk),
    .rst_n   (rst_dp_n),
    .wr_en   (wr_en[11]),
    .wr_addr (wr_addr[95:88]),
    .wr_data (wr_data[383:352]),
    .rd_en   (rd_en[11]),
    .rd_addr (rd_addr[95:88]),
    .rd_data (rd_data[383:352])
  );

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  esc_rseq #(
    .LINES (LINES)
  ) u_rseq (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .phase        (phase),
    .tm_start     (tm_start),
    .tm_window    (tm_window),
    .tm_frame     (tm_frame),
    .fill_done    (fill_done),
    .cfg_pending  (cfg_pending),
    .exponent     (exponent),
    .map_en       (map_en),
    .map_link     (map_link),
    .map_line     (map_line),
    .tone_value   (tone_value),
    .vq_valid     (vq_valid),
    .rd_data      (rd_data),
    .half_filling (half_filling),
    .half_active  (half_active),
    .half_clear   (half_clear),
    .half_exp0    (half_exp0),
    .half_exp1    (half_exp1),
    .seq_idle     (seq_idle),
    .map_index    (map_index),
    .tone_index   (tone_index),
    .vq_half      (vq_half),
    .vq_link      (vq_link),
    .vq_line      (vq_line),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .tx_valid     (tx_valid),
    .tx_first     (tx_first),
    .tx_last      (tx_last),
    .tx_single    (tx_single),
    .tx0_data     (tx0_data),
    .tx1_data     (tx1_data)
  );

  // --------------------------------------------------------------------------
  // Engine transmitters
  // --------------------------------------------------------------------------

  esc_eng_tx u_eng_tx0 (
    .clk2      (clk2),
    .rst_n     (rst_tx_n),
    .quiet     (quiet),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .tx_last   (tx_last),
    .tx_single (tx_single),
    .tx_data   (tx0_data),
    .eng_data  (eng0_data),
    .eng_valid (eng0_valid)
  );

  esc_eng_tx u_eng_tx1 (
    .clk2      (clk2),
    .rst_n     (rst_tx_n),
    .quiet     (quiet),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .tx_last   (tx_last),
    .tx_single (tx_single),
    .tx_data   (tx1_data),
    .eng_data  (eng1_data),
    .eng_valid (eng1_valid)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  esc_config #(
    .LINES (LINES)
  ) u_config (
    .clk         (clk),
    .rst_n       (rst_ctl_n),
    .phase       (phase),
    .cfg_valid   (cfg_valid),
    .cfg_nibble  (cfg_nibble),
    .seq_idle    (seq_idle),
    .map_index   (map_index),
    .tone_index  (tone_index),
    .scan_en     (scan_en),
    .map_en      (map_en),
    .map_link    (map_link),
    .map_line    (map_line),
    .tone_value  (tone_value),
    .exponent    (exponent),
    .cfg_pending (cfg_pending),
    .soft_reset  (soft_reset),
    .hold_rx     (hold_rx),
    .quiet       (quiet)
  );

endmodule

`default_nettype wire
