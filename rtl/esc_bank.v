// ==========================================================================
// esc_bank.v    SRAM bank with input and read registers
// ==========================================================================

`default_nettype none

module esc_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [31:0] wr_data,
  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  output reg  [31:0] rd_data
);

  reg        enable_q;
  reg        write_q;
  reg        read_q;
  reg [7:0]  address_q;
  reg [31:0] data_q;
  wire [31:0] macro_data;

  // Input register, write wins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= 8'd0;
      data_q    <= 32'd0;
    end else begin
      enable_q  <= wr_en | rd_en;
      write_q   <= wr_en;
      read_q    <= rd_en & ~wr_en;
      address_q <= wr_en ? wr_addr : rd_addr;
      data_q    <= wr_data;
    end
  end

  esc_sram u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .read       (read_q),
    .address    (address_q),
    .write_data (data_q),
    .read_data  (macro_data)
  );

  // The read register loads A_DOUT on every edge with no enable, because
  // the macro output leaves about 0.65 ns for the flop setup. The macro
  // holds its output between reads, so rd_data stays valid until the next.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_data <= 32'd0;
    else
      rd_data <= macro_data;
  end

endmodule

`default_nettype wire
