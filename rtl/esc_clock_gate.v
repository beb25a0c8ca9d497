// ==========================================================================
// esc_clock_gate.v    Clock gate wrapper around the kit cell
// ==========================================================================

`default_nettype none

module esc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
