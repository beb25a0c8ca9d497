// ==========================================================================
// esc_link_rx.v    Link receiver with per-line contexts
// ==========================================================================

`default_nettype none

module esc_link_rx #(
  parameter LINES = 40,
  parameter LINK  = 0
) (
  input  wire       clk4,
  input  wire       rst_n,
  input  wire       scan_en,

  input  wire [3:0] link_data,
  input  wire       link_slot,

  input  wire [5:0] tm_slot,
  input  wire [4:0] tm_frame,
  // Only the tone group of the chip superframe is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0] tm_window,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg        smp_valid,
  output wire [5:0] smp_line,
  output reg  [1:0] smp_tone,
  output reg  [7:0] smp_i,
  output reg  [7:0] smp_q,
  output reg  [3:0] smp_exp,
  output wire       smp_parity,

  output reg        res_valid,
  output wire [5:0] res_line,
  output reg        res_good,
  output wire       res_parity,

  output reg        rx_aligned,
  output reg        rx_parity,
  output reg        rx_done,

  output wire       cfg_valid,
  output wire [3:0] cfg_nibble
);

  localparam integer SLOTS      = 5 * LINES / 4;
  localparam integer LAST       = SLOTS - 1;
  localparam [5:0]   SLOT_LAST  = LAST[5:0];
  localparam [5:0]   LINE_COUNT = LINES[5:0];

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  reg [3:0] data_q;
  reg       slot_q;
  reg       mark_prev_q;

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      data_q      <= 4'd0;
      slot_q      <= 1'b0;
      mark_prev_q <= 1'b0;
    end else begin
      data_q      <= link_data;
      slot_q      <= link_slot;
      mark_prev_q <= slot_q;
    end
  end

  // --------------------------------------------------------------------------
  // Offset bound from the chip timer
  // --------------------------------------------------------------------------

  // A card that launches timeslot 0 of its frame 0 on BCLK edge S + d has
  // that nibble in data_q from edge S + d + 1, and timeslot 1 (the second
  // mark of frame 0) from edge S + d + 2. At edge S + d + 2 this register
  // samples the timer copy taken at the phase-2 edge of the CLK4 cycle that
  // began at S + d + 1, which is chip slot d + 1 counted from S. The bound
  // -F <= d <= F is therefore met exactly when that sample lies from frame
  // 31 slot 1 to frame 1 slot 1, and the nearest chip superframe is the
  // next one when the sample is still in frame 31.

  wire       timer_frame_last = (tm_frame == 5'd31);
  wire       timer_in_bound   = (timer_frame_last & (tm_slot != 6'd0))
                              | (tm_frame == 5'd0)
                              | ((tm_frame == 5'd1) & (tm_slot <= 6'd1));
  wire [1:0] timer_group      = tm_window[1:0] + {1'b0, timer_frame_last};

  reg        bound_q;
  reg  [1:0] chip_group_q;

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      bound_q      <= 1'b0;
      chip_group_q <= 2'd0;
    end else begin
      bound_q      <= timer_in_bound;
      chip_group_q <= timer_group;
    end
  end

  // --------------------------------------------------------------------------
  // Alignment and link position
  // --------------------------------------------------------------------------

  reg       aligned_q;
  reg [5:0] slot_count_q;
  reg [4:0] frame_count_q;
  reg [1:0] link_group_q;

  wire frame_mark  = slot_q & mark_prev_q;
  wire expect_mark = (slot_count_q == 6'd0)
                   | ((slot_count_q == 6'd1) & (frame_count_q == 5'd0));
  wire mark_error  = slot_q ^ expect_mark;
  wire bound_error = frame_mark & ~bound_q;

  wire acquire     = ~aligned_q & frame_mark & bound_q & (chip_group_q == 2'd0);
  wire lose        = aligned_q & (mark_error | bound_error);
  wire aligned_now = (aligned_q & ~lose) | acquire;

  // Out of alignment, a single mark reloads the counters as if it were
  // timeslot 0 of frame 0, so they already read timeslot 1 of frame 0 in
  // the cycle that acquires.
  wire       slot_wrap      = (slot_count_q == SLOT_LAST);
  wire       superframe_end = slot_wrap & (frame_count_q == 5'd31);
  wire [5:0] slot_step      = slot_wrap ? 6'd0 : slot_count_q + 6'd1;
  wire [4:0] frame_step     = slot_wrap ? frame_count_q + 5'd1 : frame_count_q;
  wire [5:0] slot_next      = aligned_now ? slot_step : {5'd0, slot_q};
  wire [4:0] frame_next     = aligned_now ? frame_step : 5'd0;

  wire [1:0] group_now      = aligned_q ? link_group_q : chip_group_q;
  wire [1:0] group_next     = superframe_end ? group_now + 2'd1 : group_now;

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q     <= 1'b0;
      slot_count_q  <= 6'd0;
      frame_count_q <= 5'd0;
      link_group_q  <= 2'd0;
    end else begin
      aligned_q     <= aligned_now;
      slot_count_q  <= slot_next;
      frame_count_q <= frame_next;
      link_group_q  <= group_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line contexts
  // --------------------------------------------------------------------------

  wire [5:0]  line_index = slot_count_q - 6'd1;
  wire        line_slot  = (slot_count_q != 6'd0) & (slot_count_q <= LINE_COUNT);

  wire [39:0] context_table [0:63];
  wire [39:0] context_read = context_table[line_index];
  wire [39:0] context_write;
  wire [LINES-1:0] context_enable;

  genvar line;
  generate
    for (line = 0; line < LINES; line = line + 1) begin : g_line
      wire       line_clock;
      reg [39:0] context_q;

      esc_clock_gate u_gate (
        .clk         (clk4),
        .enable      (context_enable[line]),
        .test_enable (scan_en),
        .gclk        (line_clock)
      );

      always @(posedge line_clock or negedge rst_n) begin
        if (!rst_n)
          context_q <= 40'd0;
        else
          context_q <= context_write;
      end

      assign context_table[line] = context_q;
    end

    for (line = LINES; line < 64; line = line + 1) begin : g_spare
      assign context_table[line] = 40'd0;
    end
  endgenerate

  // Context fields
  wire [15:0] context_crc      = context_read[39:24];
  wire [11:0] context_partial  = context_read[23:12];
  wire [4:0]  context_position = context_read[11:7];
  wire [3:0]  context_exponent = context_read[6:3];
  wire [1:0]  context_group    = context_read[2:1];
  wire        context_error    = context_read[0];

  // --------------------------------------------------------------------------
  // Fragment update
  // --------------------------------------------------------------------------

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

  wire        in_fragment  = (context_position != 5'd0);
  wire        header       = ~in_fragment & data_q[3] & (frame_count_q <= 5'd10);
  wire        line_write   = aligned_now & line_slot & (in_fragment | header);

  wire [15:0] crc_base     = in_fragment ? context_crc : 16'hFFFF;
  wire [15:0] crc_next     = crc_nibble(crc_base, data_q);
  wire [11:0] partial_next = {context_partial[7:0], data_q};
  wire [4:0]  position_next = header ? 5'd1
                            : (context_position == 5'd21) ? 5'd0
                            : context_position + 5'd1;
  wire [3:0]  exponent_next = (context_position == 5'd1) ? data_q : context_exponent;
  wire [1:0]  group_taken   = header ? data_q[2:1] : context_group;
  wire        error_taken   = header ? data_q[0] : context_error;

  // Nibbles 5, 9, 13 and 17 complete tones 0 to 3
  wire [1:0]  sample_tone   = context_position[3:2] - 2'd1;
  wire        sample_end    = in_fragment
                            & (context_position[1:0] == 2'b01)
                            & (context_position >= 5'd5)
                            & (context_position <= 5'd17);
  wire        fourth_sample = in_fragment & (context_position == 5'd17);
  wire        result_end    = in_fragment & (context_position == 5'd21);
  wire        result_good   = ~context_error
                            & (context_group == group_now)
                            & (crc_next == 16'd0);

  // Losing alignment writes every context back to idle in one cycle.
  assign context_write = lose ? 40'd0
                       : {crc_next, partial_next, position_next, exponent_next,
                          group_taken, error_taken};

  generate
    for (line = 0; line < LINES; line = line + 1) begin : g_enable
      assign context_enable[line] = lose | (line_write & (line_index == line));
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Completion count
  // --------------------------------------------------------------------------

  // Lines whose fragment has not yet given its fourth sample
  reg  [5:0] open_count_q;

  wire       count_up    = line_write & header;
  wire       count_down  = line_write & fourth_sample;
  wire [5:0] count_next  = lose ? 6'd0
                         : count_up ? open_count_q + 6'd1
                         : count_down ? open_count_q - 6'd1
                         : open_count_q;
  wire       link_done   = ~aligned_now
                         | ((frame_next >= 5'd11) & (count_next == 6'd0));

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n)
      open_count_q <= 6'd0;
    else
      open_count_q <= count_next;
  end

  // --------------------------------------------------------------------------
  // Sample, result and status outputs
  // --------------------------------------------------------------------------

  reg [5:0] line_q;
  reg       parity_q;

  wire emit_sample = line_write & sample_end;
  wire emit_result = line_write & result_end;

  always @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid  <= 1'b0;
      smp_tone   <= 2'd0;
      smp_i      <= 8'd0;
      smp_q      <= 8'd0;
      smp_exp    <= 4'd0;
      res_valid  <= 1'b0;
      res_good   <= 1'b0;
      line_q     <= 6'd0;
      parity_q   <= 1'b0;
      rx_aligned <= 1'b0;
      rx_parity  <= 1'b0;
      rx_done    <= 1'b1;
    end else begin
      smp_valid  <= emit_sample;
      res_valid  <= emit_result;
      rx_aligned <= aligned_now;
      rx_parity  <= aligned_now & group_next[0];
      rx_done    <= link_done;

      if (emit_sample) begin
        smp_tone <= sample_tone;
        smp_i    <= context_partial[11:4];
        smp_q    <= {context_partial[3:0], data_q};
        smp_exp  <= context_exponent;
      end

      if (emit_result)
        res_good <= result_good;

      if (emit_sample | emit_result) begin
        line_q   <= line_index;
        parity_q <= group_now[0];
      end
    end
  end

  assign smp_line   = line_q;
  assign res_line   = line_q;
  assign smp_parity = parity_q;
  assign res_parity = parity_q;

  // --------------------------------------------------------------------------
  // Configuration nibbles
  // --------------------------------------------------------------------------

  generate
    if (LINK == 0) begin : g_config
      reg       cfg_valid_q;
      reg [3:0] cfg_nibble_q;

      wire config_slot = aligned_now & (slot_count_q == 6'd0);

      always @(posedge clk4 or negedge rst_n) begin
        if (!rst_n) begin
          cfg_valid_q  <= 1'b0;
          cfg_nibble_q <= 4'd0;
        end else begin
          cfg_valid_q <= config_slot;
          if (config_slot)
            cfg_nibble_q <= data_q;
        end
      end

      assign cfg_valid  = cfg_valid_q;
      assign cfg_nibble = cfg_nibble_q;
    end else begin : g_no_config
      assign cfg_valid  = 1'b0;
      assign cfg_nibble = 4'd0;
    end
  endgenerate

endmodule

`default_nettype wire
