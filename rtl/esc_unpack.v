// ==========================================================================
// esc_unpack.v    Exponent realignment and saturation
// ==========================================================================

`default_nettype none

module esc_unpack (
  input  wire        clk4,
  input  wire        rst_n,

  input  wire        smp_valid,
  input  wire [5:0]  smp_line,
  input  wire [1:0]  smp_tone,
  input  wire [7:0]  smp_i,
  input  wire [7:0]  smp_q,
  input  wire [3:0]  smp_exp,
  input  wire        smp_parity,

  input  wire        res_valid,
  input  wire [5:0]  res_line,
  input  wire        res_good,
  input  wire        res_parity,

  input  wire        rx_aligned,
  input  wire        rx_parity,
  input  wire        rx_done,

  input  wire [3:0]  half_exp0,
  input  wire [3:0]  half_exp1,

  output reg         u_smp_valid,
  output reg  [5:0]  u_smp_line,
  output reg  [1:0]  u_smp_tone,
  output reg  [31:0] u_smp_data,
  output reg         u_smp_parity,

  output reg         u_res_valid,
  output reg  [5:0]  u_res_line,
  output reg         u_res_good,
  output reg         u_res_parity,

  output reg         u_aligned,
  output reg         u_parity,
  output reg         u_done
);

  // --------------------------------------------------------------------------
  // Common exponents
  // --------------------------------------------------------------------------

  // The exponents come from the CLK domain and are copied here first, so
  // that the shifter below is timed in CLK4 and not as a crossing.
  reg [3:0] exponent0_q;
  reg [3:0] exponent1_q;

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      exponent0_q <= 4'd0;
      exponent1_q <= 4'd0;
    end else begin
      exponent0_q <= half_exp0;
      exponent1_q <= half_exp1;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and saturation
  // --------------------------------------------------------------------------

  // The mantissa is placed at bit 15 and shifted right by 15 - (E - C),
  // so one arithmetic shift covers both signs of E - C and rounds down.
  function [15:0] realign;
    input [7:0] mantissa;
    input [4:0] amount;
    reg signed [22:0] placed;
    reg signed [22:0] shifted;
    reg               over;
    reg               under;
    begin
      placed  = {mantissa, 15'd0};
      shifted = placed >>> amount;
      over    = ~shifted[22] & (shifted[21:15] != 7'h00);
      under   = shifted[22] & ((shifted[21:15] != 7'h7F) | (shifted[14:0] == 15'd0));
      if (over)
        realign = 16'h7FFF;
      else if (under)
        realign = 16'h8001;
      else
        realign = shifted[15:0];
    end
  endfunction

  wire [3:0]  common       = smp_parity ? exponent1_q : exponent0_q;
  wire [4:0]  shift_amount = 5'd15 + {1'b0, common} - {1'b0, smp_exp};
  wire [15:0] value_i      = realign(smp_i, shift_amount);
  wire [15:0] value_q      = realign(smp_q, shift_amount);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      u_smp_valid  <= 1'b0;
      u_smp_line   <= 6'd0;
      u_smp_tone   <= 2'd0;
      u_smp_data   <= 32'd0;
      u_smp_parity <= 1'b0;
      u_res_valid  <= 1'b0;
      u_res_line   <= 6'd0;
      u_res_good   <= 1'b0;
      u_res_parity <= 1'b0;
      u_aligned    <= 1'b0;
      u_parity     <= 1'b0;
      u_done       <= 1'b1;
    end else begin
      u_smp_valid <= smp_valid;
      u_res_valid <= res_valid;
      u_aligned   <= rx_aligned;
      u_parity    <= rx_parity;
      u_done      <= rx_done;

      if (smp_valid) begin
        u_smp_line   <= smp_line;
        u_smp_tone   <= smp_tone;
        u_smp_data   <= {value_i, value_q};
        u_smp_parity <= smp_parity;
      end

      if (res_valid) begin
        u_res_line   <= res_line;
        u_res_good   <= res_good;
        u_res_parity <= res_parity;
      end
    end
  end

endmodule

`default_nettype wire
