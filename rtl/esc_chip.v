// ==========================================================================
// esc_chip.v    Chip top, pad ring and core
// ==========================================================================

`default_nettype none

module esc_chip #(
  parameter integer LINES = 40
) (
  input  wire       clk,
  input  wire       rst_n,
  output wire       bclk,
  output wire       bsync,

  input  wire [3:0] link0_data,
  input  wire       link0_slot,
  input  wire [3:0] link1_data,
  input  wire       link1_slot,
  input  wire [3:0] link2_data,
  input  wire       link2_slot,
  input  wire [3:0] link3_data,
  input  wire       link3_slot,
  input  wire [3:0] link4_data,
  input  wire       link4_slot,
  input  wire [3:0] link5_data,
  input  wire       link5_slot,
  input  wire [3:0] link6_data,
  input  wire       link6_slot,
  input  wire [3:0] link7_data,
  input  wire       link7_slot,

  output wire [7:0] eng0_data,
  output wire       eng0_valid,
  output wire       eclk0,
  output wire [7:0] eng1_data,
  output wire       eng1_valid,
  output wire       eclk1,

  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // --------------------------------------------------------------------------
  // Core side of the pads
  // --------------------------------------------------------------------------

  wire        clk_core;
  wire        rst_n_core;
  wire        bclk_core;
  wire        bsync_core;
  wire [31:0] link_data_core;
  wire [7:0]  link_slot_core;
  wire [7:0]  eng0_data_core;
  wire        eng0_valid_core;
  wire        eclk0_core;
  wire [7:0]  eng1_data_core;
  wire        eng1_valid_core;
  wire        eclk1_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;

  // --------------------------------------------------------------------------
  // Clock, reset and backplane timing pads
  // --------------------------------------------------------------------------

  esc_pad_in  pad_clk   (.pad (clk),   .core (clk_core));
  esc_pad_in  pad_rst_n (.pad (rst_n), .core (rst_n_core));
  esc_pad_out pad_bclk  (.core (bclk_core),  .pad (bclk));
  esc_pad_out pad_bsync (.core (bsync_core), .pad (bsync));

  // --------------------------------------------------------------------------
  // Link pads
  // --------------------------------------------------------------------------

  esc_pad_in  pad_link0_data_0 (.pad (link0_data[0]), .core (link_data_core[0]));
  esc_pad_in  pad_link0_data_1 (.pad (link0_data[1]), .core (link_data_core[1]));
  esc_pad_in  pad_link0_data_2 (.pad (link0_data[2]), .core (link_data_core[2]));
  esc_pad_in  pad_link0_data_3 (.pad (link0_data[3]), .core (link_data_core[3]));
  esc_pad_in  pad_link0_slot   (.pad (link0_slot),    .core (link_slot_core[0]));

  esc_pad_in  pad_link1_data_0 (.pad (link1_data[0]), .core (link_data_core[4]));
  esc_pad_in  pad_link1_data_1 (.pad (link1_data[1]), .core (link_data_core[5]));
  esc_pad_in  pad_link1_data_2 (.pad (link1_data[2]), .core (link_data_core[6]));
  esc_pad_in  pad_link1_data_3 (.pad (link1_data[3]), .core (link_data_core[7]));
  esc_pad_in  pad_link1_slot   (.pad (link1_slot),    .core (link_slot_core[1]));

  esc_pad_in  pad_link2_data_0 (.pad (link2_data[0]), .core (link_data_core[8]));
  esc_pad_in  pad_link2_data_1 (.pad (link2_data[1]), .core (link_data_core[9]));
  esc_pad_in  pad_link2_data_2 (.pad (link2_data[2]), .core (link_data_core[10]));
  esc_pad_in  pad_link2_data_3 (.pad (link2_data[3]), .core (link_data_core[11]));
  esc_pad_in  pad_link2_slot   (.pad (link2_slot),    .core (link_slot_core[2]));

  esc_pad_in  pad_link3_data_0 (.pad (link3_data[0]), .core (link_data_core[12]));
  esc_pad_in  pad_link3_data_1 (.pad (link3_data[1]), .core (link_data_core[13]));
  esc_pad_in  pad_link3_data_2 (.pad (link3_data[2]), .core (link_data_core[14]));
  esc_pad_in  pad_link3_data_3 (.pad (link3_data[3]), .core (link_data_core[15]));
  esc_pad_in  pad_link3_slot   (.pad (link3_slot),    .core (link_slot_core[3]));

  esc_pad_in  pad_link4_data_0 (.pad (link4_data[0]), .core (link_data_core[16]));
  esc_pad_in  pad_link4_data_1 (.pad (link4_data[1]), .core (link_data_core[17]));
  esc_pad_in  pad_link4_data_2 (.pad (link4_data[2]), .core (link_data_core[18]));
  esc_pad_in  pad_link4_data_3 (.pad (link4_data[3]), .core (link_data_core[19]));
  esc_pad_in  pad_link4_slot   (.pad (link4_slot),    .core (link_slot_core[4]));

  esc_pad_in  pad_link5_data_0 (.pad (link5_data[0]), .core (link_data_core[20]));
  esc_pad_in  pad_link5_data_1 (.pad (link5_data[1]), .core (link_data_core[21]));
  esc_pad_in  pad_link5_data_2 (.pad (link5_data[2]), .core (link_data_core[22]));
  esc_pad_in  pad_link5_data_3 (.pad (link5_data[3]), .core (link_data_core[23]));
  esc_pad_in  pad_link5_slot   (.pad (link5_slot),    .core (link_slot_core[5]));

  esc_pad_in  pad_link6_data_0 (.pad (link6_data[0]), .core (link_data_core[24]));
  esc_pad_in  pad_link6_data_1 (.pad (link6_data[1]), .core (link_data_core[25]));
  esc_pad_in  pad_link6_data_2 (.pad (link6_data[2]), .core (link_data_core[26]));
  esc_pad_in  pad_link6_data_3 (.pad (link6_data[3]), .core (link_data_core[27]));
  esc_pad_in  pad_link6_slot   (.pad (link6_slot),    .core (link_slot_core[6]));

  esc_pad_in  pad_link7_data_0 (.pad (link7_data[0]), .core (link_data_core[28]));
  esc_pad_in  pad_link7_data_1 (.pad (link7_data[1]), .core (link_data_core[29]));
  esc_pad_in  pad_link7_data_2 (.pad (link7_data[2]), .core (link_data_core[30]));
  esc_pad_in  pad_link7_data_3 (.pad (link7_data[3]), .core (link_data_core[31]));
  esc_pad_in  pad_link7_slot   (.pad (link7_slot),    .core (link_slot_core[7]));

  // --------------------------------------------------------------------------
  // Engine pads
  // --------------------------------------------------------------------------

  esc_pad_out pad_eng0_data_0 (.core (eng0_data_core[0]), .pad (eng0_data[0]));
  esc_pad_out pad_eng0_data_1 (.core (eng0_data_core[1]), .pad (eng0_data[1]));
  esc_pad_out pad_eng0_data_2 (.core (eng0_data_core[2]), .pad (eng0_data[2]));
  esc_pad_out pad_eng0_data_3 (.core (eng0_data_core[3]), .pad (eng0_data[3]));
  esc_pad_out pad_eng0_data_4 (.core (eng0_data_core[4]), .pad (eng0_data[4]));
  esc_pad_out pad_eng0_data_5 (.core (eng0_data_core[5]), .pad (eng0_data[5]));
  esc_pad_out pad_eng0_data_6 (.core (eng0_data_core[6]), .pad (eng0_data[6]));
  esc_pad_out pad_eng0_data_7 (.core (eng0_data_core[7]), .pad (eng0_data[7]));
  esc_pad_out pad_eng0_valid  (.core (eng0_valid_core),   .pad (eng0_valid));
  esc_pad_out pad_eclk0       (.core (eclk0_core),        .pad (eclk0));

  esc_pad_out pad_eng1_data_0 (.core (eng1_data_core[0]), .pad (eng1_data[0]));
  esc_pad_out pad_eng1_data_1 (.core (eng1_data_core[1]), .pad (eng1_data[1]));
  esc_pad_out pad_eng1_data_2 (.core (eng1_data_core[2]), .pad (eng1_data[2]));
  esc_pad_out pad_eng1_data_3 (.core (eng1_data_core[3]), .pad (eng1_data[3]));
  esc_pad_out pad_eng1_data_4 (.core (eng1_data_core[4]), .pad (eng1_data[4]));
  esc_pad_out pad_eng1_data_5 (.core (eng1_data_core[5]), .pad (eng1_data[5]));
  esc_pad_out pad_eng1_data_6 (.core (eng1_data_core[6]), .pad (eng1_data[6]));
  esc_pad_out pad_eng1_data_7 (.core (eng1_data_core[7]), .pad (eng1_data[7]));
  esc_pad_out pad_eng1_valid  (.core (eng1_valid_core),   .pad (eng1_valid));
  esc_pad_out pad_eclk1       (.core (eclk1_core),        .pad (eclk1));

  // --------------------------------------------------------------------------
  // Test pads
  // --------------------------------------------------------------------------

  esc_pad_in  pad_test_mode  (.pad (test_mode),   .core (test_mode_core));
  esc_pad_in  pad_scan_en    (.pad (scan_en),     .core (scan_en_core));
  esc_pad_in  pad_scan_in_0  (.pad (scan_in[0]),  .core (scan_in_core[0]));
  esc_pad_in  pad_scan_in_1  (.pad (scan_in[1]),  .core (scan_in_core[1]));
  esc_pad_in  pad_scan_in_2  (.pad (scan_in[2]),  .core (scan_in_core[2]));
  esc_pad_in  pad_scan_in_3  (.pad (scan_in[3]),  .core (scan_in_core[3]));
  esc_pad_out pad_scan_out_0 (.core (scan_out_core[0]), .pad (scan_out[0]));
  esc_pad_out pad_scan_out_1 (.core (scan_out_core[1]), .pad (scan_out[1]));
  esc_pad_out pad_scan_out_2 (.core (scan_out_core[2]), .pad (scan_out[2]));
  esc_pad_out pad_scan_out_3 (.core (scan_out_core[3]), .pad (scan_out[3]));

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  // Supply pads drive no net, so they are marked keep to survive synthesis
  /* verilator lint_off PINMISSING */
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n1 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w1 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();

  (* keep *) sg13g2_IOPadVdd   pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();
  /* verilator lint_on PINMISSING */

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  esc_core #(
    .LINES (LINES)
  ) u_core (
    .clk_pad    (clk_core),
    .rst_pad_n  (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .link_data  (link_data_core),
    .link_slot  (link_slot_core),
    .bclk       (bclk_core),
    .bsync      (bsync_core),
    .eng0_data  (eng0_data_core),
    .eng0_valid (eng0_valid_core),
    .eclk0      (eclk0_core),
    .eng1_data  (eng1_data_core),
    .eng1_valid (eng1_valid_core),
    .eclk1      (eclk1_core)
  );

endmodule

`default_nettype wire
