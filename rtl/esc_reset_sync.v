// ==========================================================================
// esc_reset_sync.v    Two-stage reset synchronizer with test bypass
// ==========================================================================

`default_nettype none

module esc_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n,
  output wire rst_sync_n
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_sync_n = stage2_q;

  // The test bypass is a kit mux cell, so that synthesis cannot fold rst_in_n
  // into the released reset. Folded, the reset of every register was an AND
  // of rst_in_n and the second stage, which is no plain synchronizer output.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule

`default_nettype wire
