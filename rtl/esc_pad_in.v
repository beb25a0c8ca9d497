// ==========================================================================
// esc_pad_in.v    Input pad wrapper
// ==========================================================================

`default_nettype none

module esc_pad_in (
  input  wire pad,
  output wire core
);

  // The kit model declares pad as inout, and a simulator refuses an input
  // port wired straight to it, so the port passes through a plain net.
  wire pad_net;

  assign pad_net = pad;

  // Supply pins are joined by the ring's abutment and global connections,
  // so the instance names only its signal pins.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );
  /* verilator lint_on PINMISSING */

endmodule

`default_nettype wire
