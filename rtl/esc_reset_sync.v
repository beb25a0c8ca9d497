// ==========================================================================
// esc_reset_sync.v    Two-stage reset synchronizer with test bypass
// ==========================================================================

`default_nettype none

module esc_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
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

  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

`default_nettype wire
