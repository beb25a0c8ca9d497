// ==========================================================================
// esc_wxbar.v    Write crossbar, validity and drop bits
// ==========================================================================

`default_nettype none

module esc_wxbar #(
  parameter integer LINES = 40
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [1:0]       phase,
  input  wire             hold_rx,

  input  wire [7:0]       u_smp_valid,
  input  wire [8*6-1:0]   u_smp_line,
  input  wire [8*2-1:0]   u_smp_tone,
  input  wire [8*32-1:0]  u_smp_data,
  input  wire [7:0]       u_smp_parity,
  input  wire [7:0]       u_res_valid,
  input  wire [8*6-1:0]   u_res_line,
  input  wire [7:0]       u_res_good,
  input  wire [7:0]       u_res_parity,
  input  wire [7:0]       u_aligned,
  input  wire [7:0]       u_parity,
  input  wire [7:0]       u_done,

  input  wire [1:0]       half_filling,
  input  wire [1:0]       half_active,
  input  wire [1:0]       half_clear,

  input  wire             vq_half,
  input  wire [2:0]       vq_link,
  input  wire [5:0]       vq_line,

  output reg  [11:0]      wr_en,
  output reg  [12*8-1:0]  wr_addr,
  output reg  [12*32-1:0] wr_data,
  output reg  [1:0]       fill_done,
  output reg              vq_valid
);

  // First line of the second and third SRAM of a link group
  localparam integer SECOND_FIRST     = (LINES + 2) / 3;
  localparam integer THIRD_FIRST      = (2 * LINES + 2) / 3;
  localparam [5:0]   SECOND_BANK_LINE = SECOND_FIRST[5:0];
  localparam [5:0]   THIRD_BANK_LINE  = THIRD_FIRST[5:0];
  localparam integer BITS             = 2 * 8 * LINES;

  // --------------------------------------------------------------------------
  // Capture from the receive domain
  // --------------------------------------------------------------------------

  // The unpacker outputs change on the CLK4 edge that starts phase 0 and
  // are taken on the edge that ends it. While hold_rx is set, every link
  // reads as idle and out of alignment.
  wire capture = (phase == 2'd0);

  reg [7:0]      smp_valid_q;
  reg [8*6-1:0]  smp_line_q;
  reg [8*2-1:0]  smp_tone_q;
  reg [8*32-1:0] smp_data_q;
  reg [7:0]      smp_parity_q;
  reg [7:0]      res_valid_q;
  reg [8*6-1:0]  res_line_q;
  reg [7:0]      res_good_q;
  reg [7:0]      res_parity_q;
  reg [7:0]      aligned_q;
  reg [7:0]      parity_q;
  reg [7:0]      done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q  <= 8'd0;
      smp_line_q   <= {8*6{1'b0}};
      smp_tone_q   <= {8*2{1'b0}};
      smp_data_q   <= {8*32{1'b0}};
      smp_parity_q <= 8'd0;
      res_valid_q  <= 8'd0;
      res_line_q   <= {8*6{1'b0}};
      res_good_q   <= 8'd0;
      res_parity_q <= 8'd0;
      aligned_q    <= 8'd0;
      parity_q     <= 8'd0;
      done_q       <= 8'd0;
    end else if (capture) begin
      smp_valid_q  <= u_smp_valid & {8{~hold_rx}};
      smp_line_q   <= u_smp_line;
      smp_tone_q   <= u_smp_tone;
      smp_data_q   <= u_smp_data;
      smp_parity_q <= u_smp_parity;
      res_valid_q  <= u_res_valid & {8{~hold_rx}};
      res_line_q   <= u_res_line;
      res_good_q   <= u_res_good;
      res_parity_q <= u_res_parity;
      aligned_q    <= u_aligned & {8{~hold_rx}};
      parity_q     <= u_parity;
      done_q       <= u_done;
    end
  end

  // --------------------------------------------------------------------------
  // Per-link requests
  // --------------------------------------------------------------------------

  // Link k owns the cycle of phase (k mod 4) + 1 after the capture
  reg [3:0]  slot_active;
  reg [7:0]  link_turn;
  reg [7:0]  sample_write;
  reg [7:0]  sample_drop;
  reg [7:0]  result_write;
  reg [23:0] link_bank;

  always @* begin : request_logic
    integer k;

    slot_active[0] = (phase == 2'd1);
    slot_active[1] = (phase == 2'd2);
    slot_active[2] = (phase == 2'd3);
    slot_active[3] = (phase == 2'd0);

    for (k = 0; k < 8; k = k + 1) begin
      link_turn[k]    = slot_active[k % 4];
      sample_write[k] = link_turn[k] & smp_valid_q[k] & half_filling[smp_parity_q[k]];
      sample_drop[k]  = link_turn[k] & smp_valid_q[k] & ~half_filling[smp_parity_q[k]];
      result_write[k] = link_turn[k] & res_valid_q[k] & half_active[res_parity_q[k]];

      // SRAM (3 * line) / LINES within the link group
      link_bank[3*k]   = (smp_line_q[6*k +: 6] < SECOND_BANK_LINE);
      link_bank[3*k+1] = (smp_line_q[6*k +: 6] >= SECOND_BANK_LINE) & (smp_line_q[6*k +: 6] < THIRD_BANK_LINE);
      link_bank[3*k+2] = (smp_line_q[6*k +: 6] >= THIRD_BANK_LINE);
    end
  end

  // --------------------------------------------------------------------------
  // Write crossbar
  // --------------------------------------------------------------------------

  // Links 0 to 3 feed SRAMs 0 to 2 and 6 to 8, links 4 to 7 feed SRAMs
  // 3 to 5 and 9 to 11. Only one link of a group has its turn in a cycle,
  // so the requests of a group are simply OR-ed.
  reg [7:0]  group_addr [0:1];
  reg [31:0] group_data [0:1];
  always @* begin : crossbar
    integer group;
    integer link;
    integer k;
    integer j;

    for (group = 0; group < 2; group = group + 1) begin
      group_addr[group] = 8'd0;
      group_data[group] = 32'd0;
      for (k = 0; k < 4; k = k + 1) begin
        link = 4 * group + k;
        group_addr[group] = group_addr[group] | ({smp_tone_q[2*link +: 2], k[1:0], smp_line_q[6*link +: 4]} & {8{link_turn[link]}});
        group_data[group] = group_data[group] | (smp_data_q[32*link +: 32] & {32{link_turn[link]}});
      end
    end

    for (j = 0; j < 12; j = j + 1) begin
      wr_en[j] = 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        link = 4 * ((j % 6) / 3) + k;
        if (sample_write[link] && link_bank[3*link + (j % 3)] && (smp_parity_q[link] == (j >= 6)))
          wr_en[j] = 1'b1;
      end
      wr_addr[8*j +: 8]   = group_addr[(j % 6) / 3];
      wr_data[32*j +: 32] = group_data[(j % 6) / 3];
    end
  end

  // --------------------------------------------------------------------------
  // Validity and drop bits
  // --------------------------------------------------------------------------

  // Bit (half, link, line) sits at (8 * half + link) * LINES + line. A
  // clear from the sequencer wins over a set in the same cycle.
  reg [BITS-1:0] valid_q;
  reg [BITS-1:0] drop_q;
  reg [BITS-1:0] valid_next;
  reg [BITS-1:0] drop_next;

  always @* begin : bit_update
    integer h;
    integer k;
    integer s;

    valid_next = valid_q;
    drop_next  = drop_q;
    for (h = 0; h < 2; h = h + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        for (s = 0; s < LINES; s = s + 1) begin
          if (half_clear[h]) begin
            valid_next[(8 * h + k) * LINES + s] = 1'b0;
            drop_next[(8 * h + k) * LINES + s]  = 1'b0;
          end else begin
            if (sample_drop[k] && (smp_parity_q[k] == h[0]) && (smp_line_q[6*k +: 6] == s[5:0]))
              drop_next[(8 * h + k) * LINES + s] = 1'b1;
            if (result_write[k] && (res_parity_q[k] == h[0]) && (res_line_q[6*k +: 6] == s[5:0]))
              valid_next[(8 * h + k) * LINES + s] = res_good_q[k] & ~drop_q[(8 * h + k) * LINES + s];
          end
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= {BITS{1'b0}};
      drop_q  <= {BITS{1'b0}};
    end else begin
      valid_q <= valid_next;
      drop_q  <= drop_next;
    end
  end

  // --------------------------------------------------------------------------
  // Fill done
  // --------------------------------------------------------------------------

  // Updated with the next capture, once link 3 and link 7 have made their
  // requests, so a close that follows never cuts a write of this capture.
  reg [1:0] fill_done_next;

  always @* begin : done_scan
    integer h;
    integer k;

    fill_done_next = 2'b11;
    for (h = 0; h < 2; h = h + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        if (aligned_q[k] && !(done_q[k] && (parity_q[k] == h[0])))
          fill_done_next[h] = 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_done <= 2'b00;
    else if (capture)
      fill_done <= fill_done_next;
  end

  // --------------------------------------------------------------------------
  // Validity lookup
  // --------------------------------------------------------------------------

  reg [LINES-1:0] vq_row;

  always @* begin : validity_lookup
    integer s;

    vq_row = valid_q[{vq_half, vq_link} * LINES +: LINES];
    vq_valid = 1'b0;
    for (s = 0; s < LINES; s = s + 1) begin
      if (vq_line == s[5:0])
        vq_valid = vq_row[s];
    end
  end

endmodule

`default_nettype wire
