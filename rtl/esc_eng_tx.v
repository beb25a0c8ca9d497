// ==========================================================================
// esc_eng_tx.v    Engine port serializer with CRC-16
// ==========================================================================

`default_nettype none

module esc_eng_tx (
  input  wire        clk2,
  input  wire        rst_n,
  input  wire        quiet,
  input  wire        tx_valid,
  input  wire        tx_first,
  input  wire        tx_last,
  input  wire        tx_single,
  input  wire [31:0] tx_data,
  output reg  [7:0]  eng_data,
  output reg         eng_valid
);

  localparam [15:0] CRC_POLY = 16'h1021;
  localparam [15:0] CRC_INIT = 16'hFFFF;

  reg        in_packet;
  reg [23:0] rest;
  reg [1:0]  rest_count;
  reg        crc_due;
  reg        crc_low_due;
  reg [15:0] crc;

  // --------------------------------------------------------------------------
  // Byte selection
  // --------------------------------------------------------------------------

  // A word is taken on the CLK2 edge that sees tx_valid, and its high
  // byte goes straight to the output register on that edge. Outside a
  // packet, only a header word is taken.
  wire take_word = tx_valid & (in_packet | tx_first);
  wire rest_left = (rest_count != 2'd0);

  reg        send_byte;
  reg [7:0]  data_byte;
  reg [15:0] crc_start;

  always @* begin
    send_byte = 1'b1;
    data_byte = 8'd0;
    crc_start = crc;
    if (take_word) begin
      data_byte = tx_data[31:24];
      if (tx_first)
        crc_start = CRC_INIT;
    end else if (rest_left) begin
      data_byte = rest[23:16];
    end else begin
      send_byte = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // CRC-16 over one byte, high bit first
  // --------------------------------------------------------------------------

  reg [15:0] crc_next;

  always @* begin : crc_byte
    integer i;

    crc_next = crc_start;
    for (i = 7; i >= 0; i = i - 1) begin
      if (crc_next[15] ^ data_byte[i])
        crc_next = {crc_next[14:0], 1'b0} ^ CRC_POLY;
      else
        crc_next = {crc_next[14:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Serializer and output registers
  // --------------------------------------------------------------------------

  // Quiet clears the port on the next edge and drops the packet in
  // flight. The CRC bytes follow the last byte of a tx_last word with
  // no gap.
  always @(posedge clk2 or negedge rst_n) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      rest        <= 24'd0;
      rest_count  <= 2'd0;
      crc_due     <= 1'b0;
      crc_low_due <= 1'b0;
      crc         <= CRC_INIT;
      eng_data    <= 8'd0;
      eng_valid   <= 1'b0;
    end else if (quiet) begin
      in_packet   <= 1'b0;
      rest_count  <= 2'd0;
      crc_due     <= 1'b0;
      crc_low_due <= 1'b0;
      eng_data    <= 8'd0;
      eng_valid   <= 1'b0;
    end else if (send_byte) begin
      eng_data  <= data_byte;
      eng_valid <= 1'b1;
      crc       <= crc_next;
      if (take_word) begin
        in_packet  <= ~tx_last;
        rest       <= tx_data[23:0];
        rest_count <= tx_single ? 2'd0 : 2'd3;
        crc_due    <= tx_last;
      end else begin
        rest       <= {rest[15:0], 8'd0};
        rest_count <= rest_count - 2'd1;
      end
    end else if (crc_due) begin
      eng_data    <= crc[15:8];
      eng_valid   <= 1'b1;
      crc_due     <= 1'b0;
      crc_low_due <= 1'b1;
    end else if (crc_low_due) begin
      eng_data    <= crc[7:0];
      eng_valid   <= 1'b1;
      crc_low_due <= 1'b0;
    end else begin
      eng_data  <= 8'd0;
      eng_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
