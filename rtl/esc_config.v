// ==========================================================================
// esc_config.v    Configuration parser, maps and soft resets
// ==========================================================================

`default_nettype none

module esc_config #(
  parameter LINES = 40
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] phase,

  input  wire       cfg_valid,
  input  wire [3:0] cfg_nibble,

  input  wire       seq_idle,
  input  wire [8:0] map_index,
  input  wire [3:0] tone_index,
  input  wire       scan_en,

  output wire       map_en,
  output wire [2:0] map_link,
  output wire [5:0] map_line,
  output wire [7:0] tone_value,
  output wire [3:0] exponent,
  output wire       cfg_pending,

  output reg  [2:0] soft_reset,
  output reg        hold_rx,
  output reg        quiet
);

  localparam integer SLOTS     = 5 * LINES / 4;
  localparam integer ENTRIES   = 8 * LINES;
  localparam [5:0]   GAP_LIMIT = SLOTS[5:0];
  localparam [11:0]  MAP_END   = ENTRIES[11:0];
  localparam [5:0]   LINE_END  = LINES[5:0];

  function [15:0] crc_nibble;
    input [15:0] crc;
    input [3:0]  nibble;
    integer      bit_index;
    reg          feedback;
    begin
      crc_nibble = crc;
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback   = crc_nibble[15] ^ nibble[bit_index];
        crc_nibble = {crc_nibble[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Nibble capture
  // --------------------------------------------------------------------------

  reg [3:0] nibble_q;
  reg       nibble_valid_q;
  reg [5:0] gap_q;

  wire capture = (phase == 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q       <= 4'd0;
      nibble_valid_q <= 1'b0;
      gap_q          <= 6'd0;
    end else begin
      nibble_valid_q <= capture & cfg_valid;
      if (capture & cfg_valid)
        nibble_q <= cfg_nibble;
      if (capture & cfg_valid)
        gap_q <= 6'd0;
      else if (capture & (gap_q != GAP_LIMIT))
        gap_q <= gap_q + 6'd1;
    end
  end

  // Link 0 gives a nibble every frame while it is aligned. A frame with
  // no nibble means that alignment was lost, and the parser starts over.
  wire stream_lost = (gap_q == GAP_LIMIT);

  // --------------------------------------------------------------------------
  // Packet parser
  // --------------------------------------------------------------------------

  reg [3:0]  count_q;
  reg [15:0] crc_q;
  reg [27:0] fields_q;
  reg        packet_end_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 4'd0;
      crc_q        <= 16'd0;
      fields_q     <= 28'd0;
      packet_end_q <= 1'b0;
    end else begin
      packet_end_q <= nibble_valid_q & (count_q == 4'd11) & ~stream_lost;

      if (stream_lost) begin
        count_q <= 4'd0;
      end else if (nibble_valid_q & (count_q == 4'd0)) begin
        if (nibble_q == 4'hA) begin
          count_q <= 4'd1;
          crc_q   <= crc_nibble(16'hFFFF, nibble_q);
        end
      end else if (nibble_valid_q) begin
        count_q <= (count_q == 4'd11) ? 4'd0 : count_q + 4'd1;
        crc_q   <= crc_nibble(crc_q, nibble_q);
        if (count_q <= 4'd7)
          fields_q <= {fields_q[23:0], nibble_q};
      end
    end
  end

  // A nibble is taken at the phase-1 edge, so a packet always commits in
  // phase 2 and the soft reset sequence steps on phase-3 edges, where
  // neither CLK2 nor CLK4 rises. The reset synchronizers then see each
  // removal one CLK period before their next edge, in silicon and in
  // zero-delay simulation alike.
  wire commit = packet_end_q & (crc_q == 16'd0);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  wire [11:0] address = fields_q[27:16];
  // Data bits 14:9 belong to no register.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] data    = fields_q[15:0];
  /* verilator lint_on UNUSEDSIGNAL */

  wire line_target     = (address < MAP_END) & (data[5:0] < LINE_END);
  wire tone_target     = (address[11:4] == 8'h20);
  wire exponent_target = (address == 12'h300);
  wire reset_target    = (address == 12'h3F0) & (data[2:0] != 3'd0);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  // Entry: tone flag, index, value
  reg [19:0] queue_q [0:3];
  reg [1:0]  write_pointer_q;
  reg [1:0]  read_pointer_q;
  reg [2:0]  queue_count_q;

  reg        apply_valid_q;
  reg        apply_tone_q;
  reg [8:0]  apply_index_q;
  reg [9:0]  apply_value_q;

  wire [19:0] entry_line = {1'b0, address[8:0], data[15], data[8:6], data[5:0]};
  wire [19:0] entry_tone = {1'b1, 5'd0, address[3:0], 2'd0, data[7:0]};
  wire [19:0] entry_new  = tone_target ? entry_tone : entry_line;
  wire [19:0] entry_head = queue_q[read_pointer_q];

  wire push = commit & (line_target | tone_target) & (queue_count_q != 3'd4);
  wire pop  = seq_idle & (queue_count_q != 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q[0]      <= 20'd0;
      queue_q[1]      <= 20'd0;
      queue_q[2]      <= 20'd0;
      queue_q[3]      <= 20'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      queue_count_q   <= 3'd0;
      apply_valid_q   <= 1'b0;
      apply_tone_q    <= 1'b0;
      apply_index_q   <= 9'd0;
      apply_value_q   <= 10'd0;
    end else begin
      if (push) begin
        queue_q[write_pointer_q] <= entry_new;
        write_pointer_q          <= write_pointer_q + 2'd1;
      end

      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;

      if (push & ~pop)
        queue_count_q <= queue_count_q + 3'd1;
      else if (pop & ~push)
        queue_count_q <= queue_count_q - 3'd1;

      apply_valid_q <= pop;
      if (pop) begin
        apply_tone_q  <= entry_head[19];
        apply_index_q <= entry_head[18:10];
        apply_value_q <= entry_head[9:0];
      end
    end
  end

  // A write taken from the queue lands one cycle later, and counts as
  // pending until then so that no window closes in between.
  assign cfg_pending = (queue_count_q != 3'd0) | apply_valid_q;

  // --------------------------------------------------------------------------
  // Line map
  // --------------------------------------------------------------------------

  wire [9:0] map_table [0:511];

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_map
      localparam [8:0] INDEX      = entry;
      localparam integer LINK_NUMBER = entry / LINES;
      localparam integer LINE_NUMBER = entry % LINES;
      localparam [2:0]   RESET_LINK  = LINK_NUMBER[2:0];
      localparam [5:0]   RESET_LINE  = LINE_NUMBER[5:0];

      wire       entry_clock;
      wire       entry_write = apply_valid_q & ~apply_tone_q & (apply_index_q == INDEX);
      reg  [9:0] entry_q;

      esc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n)
          entry_q <= {1'b1, RESET_LINK, RESET_LINE};
        else
          entry_q <= apply_value_q;
      end

      assign map_table[entry] = entry_q;
    end

    for (entry = ENTRIES; entry < 512; entry = entry + 1) begin : g_map_spare
      assign map_table[entry] = 10'd0;
    end
  endgenerate

  assign {map_en, map_link, map_line} = map_table[map_index];

  // --------------------------------------------------------------------------
  // Tone map
  // --------------------------------------------------------------------------

  wire [7:0] tone_table [0:15];

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_tone
      localparam [8:0] INDEX      = entry;
      localparam [7:0] RESET_TONE = entry;

      wire       entry_clock;
      wire       entry_write = apply_valid_q & apply_tone_q & (apply_index_q == INDEX);
      reg  [7:0] entry_q;

      esc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n)
          entry_q <= RESET_TONE;
        else
          entry_q <= apply_value_q[7:0];
      end

      assign tone_table[entry] = entry_q;
    end
  endgenerate

  assign tone_value = tone_table[tone_index];

  // --------------------------------------------------------------------------
  // Common exponent
  // --------------------------------------------------------------------------

  reg [3:0] exponent_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      exponent_q <= 4'd0;
    else if (commit & exponent_target)
      exponent_q <= data[3:0];
  end

  assign exponent = exponent_q;

  // --------------------------------------------------------------------------
  // Soft reset sequence
  // --------------------------------------------------------------------------

  // Cycles count from the commit: holds at 0, reset from 8 to 39, holds
  // released at 64. The outputs are registers because they reach the
  // asynchronous inputs of the reset synchronizers.
  //
  // The sequence starts and ends on phase-3 edges, where CLK2 falls, so
  // quiet changes with the receive hold and the transmitters take it on
  // the next CLK2 edge. A copy of quiet that waited for a CLK2 falling
  // edge of its own would quieten the ports one CLK2 period late.
  reg       sequence_active_q;
  reg [5:0] sequence_count_q;
  reg [2:0] sequence_domains_q;

  wire sequence_start = commit & reset_target & ~sequence_active_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active_q  <= 1'b0;
      sequence_count_q   <= 6'd0;
      sequence_domains_q <= 3'd0;
      soft_reset         <= 3'd0;
      hold_rx            <= 1'b0;
      quiet              <= 1'b0;
    end else if (sequence_start) begin
      sequence_active_q  <= 1'b1;
      sequence_count_q   <= 6'd0;
      sequence_domains_q <= data[2:0];
      hold_rx            <= data[0];
      quiet              <= data[1] | data[2];
    end else if (sequence_active_q) begin
      sequence_count_q <= sequence_count_q + 6'd1;
      if (sequence_count_q == 6'd7)
        soft_reset <= sequence_domains_q;
      if (sequence_count_q == 6'd39)
        soft_reset <= 3'd0;
      if (sequence_count_q == 6'd63) begin
        sequence_active_q <= 1'b0;
        hold_rx           <= 1'b0;
        quiet             <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
