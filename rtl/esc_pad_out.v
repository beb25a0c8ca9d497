// ==========================================================================
// esc_pad_out.v    Output pad wrapper, 16 mA
// ==========================================================================

`default_nettype none

module esc_pad_out (
  input  wire core,
  output wire pad
);

  // Supply pins are joined by the ring's abutment and global connections,
  // so the instance names only its signal pins.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut30mA u_cell (
    .c2p   (core),
    .pad   (pad)
  );
  /* verilator lint_on PINMISSING */

endmodule

`default_nettype wire
