// ==========================================================================
// eqv_pads.v    Stand-in I/O cells for the equivalence check
// ==========================================================================

// Stand-ins for the kit's I/O cells, for the equivalence check only. Both
// designs read them in place of the I/O library, because eqcheck keeps a
// library pad as a black box, and the held test_mode and scan_en ports would
// then never reach the scan logic behind their pads.

`default_nettype none

// Signal pads

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

// Supply pads, kept as boxes without pins and paired by instance name

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule

`default_nettype wire
