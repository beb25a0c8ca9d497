// ==========================================================================
// esc_rseq.v    Read sequencer and packet builder
// ==========================================================================

`default_nettype none

module esc_rseq #(
  parameter integer LINES = 40
) (
  input  wire              clk,
  input  wire              rst_n,
  // Only the CLK2 half of the phase is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]        phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire              tm_start,
  input  wire [7:0]        tm_window,
  input  wire [4:0]        tm_frame,
  input  wire [1:0]        fill_done,
  input  wire              cfg_pending,
  input  wire [3:0]        exponent,

  input  wire              map_en,
  input  wire [2:0]        map_link,
  input  wire [5:0]        map_line,
  input  wire [7:0]        tone_value,
  input  wire              vq_valid,
  input  wire [12*32-1:0]  rd_data,

  output reg  [1:0]        half_filling,
  output wire [1:0]        half_active,
  output reg  [1:0]        half_clear,
  output reg  [3:0]        half_exp0,
  output reg  [3:0]        half_exp1,
  output reg               seq_idle,

  output reg  [8:0]        map_index,
  output reg  [3:0]        tone_index,
  output reg               vq_half,
  output reg  [2:0]        vq_link,
  output reg  [5:0]        vq_line,
  output reg  [11:0]       rd_en,
  output wire [12*8-1:0]   rd_addr,

  output reg               tx_valid,
  output reg               tx_first,
  output reg               tx_last,
  output reg               tx_single,
  output reg  [31:0]       tx0_data,
  output reg  [31:0]       tx1_data
);

  // --------------------------------------------------------------------------
  // Packet layout
  // --------------------------------------------------------------------------

  // Slots of a packet: header 0, samples 1 to 8L, bitmap 8L+1 to 9L,
  // empty 9L+1. The second packet keeps one more slot, so that the next
  // window cannot start its header before the gap has run out.
  localparam integer SAMPLES      = 8 * LINES;
  localparam integer FIRST_BITMAP = SAMPLES + 1;
  localparam integer LAST_BITMAP  = 9 * LINES;
  localparam integer EMPTY_SLOT   = 9 * LINES + 1;
  localparam integer TAIL_SLOT    = 9 * LINES + 2;

  localparam [8:0] LAST_SAMPLE_SLOT  = SAMPLES[8:0];
  localparam [8:0] FIRST_BITMAP_SLOT = FIRST_BITMAP[8:0];
  localparam [8:0] LAST_BITMAP_SLOT  = LAST_BITMAP[8:0];
  localparam [8:0] LAST_SLOT_FIRST   = EMPTY_SLOT[8:0];
  localparam [8:0] LAST_SLOT_SECOND  = TAIL_SLOT[8:0];
  localparam [8:0] LAST_LINE         = SAMPLES[8:0] - 9'd1;

  localparam integer SECOND_FIRST     = (LINES + 2) / 3;
  localparam integer THIRD_FIRST      = (2 * LINES + 2) / 3;
  localparam [5:0]   SECOND_BANK_LINE = SECOND_FIRST[5:0];
  localparam [5:0]   THIRD_BANK_LINE  = THIRD_FIRST[5:0];

  localparam [31:0] ERASED   = 32'h8000_8000;
  localparam [4:0]  DEADLINE = 5'd29;
  localparam [4:0]  SETTLED  = 5'd2;

  // --------------------------------------------------------------------------
  // Latency from the last SRAM write to the first sample byte
  // --------------------------------------------------------------------------

  // Edges counted from E, the CLK4 edge at which the receiver took the
  // last nibble of the window, for a window that closes on fill_done with
  // no drain and no map write in the way.
  //
  //   E+9    crossbar capture (phase 1)
  //   E+11   last SRAM write, link with k mod 4 = 0 (worst case)   T
  //   E+13   fill_done set after the link 3 and 7 requests
  //   E+14   close, draining set, tone_index for the port 0 header
  //   E+15   tone_value of port 0 registered
  //   E+16   tone_value of port 1 registered
  //   E+17   header words to the transmitters, map_index = 0
  //   E+18   map entry of logical line 0 registered
  //   E+19   rd_en and rd_addr for port 0
  //   E+20   bank input register
  //   E+21   SRAM clock edge
  //   E+22   bank read register
  //   E+23   sample for port 0 registered (port 1 one edge later)
  //   E+25   sample words to the transmitters, one slot after the header
  //   E+26   transmitter output register drives I[15:8] on the pin
  //
  // The first sample byte leaves 15 CLK cycles after T, and 12 to 14 when
  // the last write came in a later link turn.

  // --------------------------------------------------------------------------
  // Window states
  // --------------------------------------------------------------------------

  reg [1:0] draining;
  reg [7:0] window0;
  reg [7:0] window1;
  reg       block_wait;
  reg       newest_half;
  reg       drain_half;
  reg       deadline_flag;

  wire       open_half = tm_window[0];
  wire       block_start = (tm_window[1:0] == 2'b00);
  wire [1:0] same_window;
  wire [1:0] settled;
  wire [1:0] deadline;
  wire [1:0] complete;
  wire [1:0] ready;
  wire       open_now;
  wire       close_now;
  wire       close_half;

  assign same_window[0] = (tm_window == window0);
  assign same_window[1] = (tm_window == window1);
  assign deadline       = ~same_window | {2{tm_frame >= DEADLINE}};
  assign settled        = ~same_window | {2{tm_frame >= SETTLED}};

  // fill_done counts from frame 2 of the window. Links that align at this
  // superframe start reach the crossbar up to a frame and a few CLK4
  // periods after the open, and until then an empty link reads as done.
  assign complete = fill_done & settled;
  assign ready    = half_filling & (complete | deadline);

  // Only the half of the new superframe can open, and only when idle
  assign open_now = tm_start & ~half_filling[open_half] & ~draining[open_half] & (~block_wait | block_start);

  // The older window goes first if both halves are ready
  assign close_now  = (ready != 2'b00) & (draining == 2'b00) & ~cfg_pending;
  assign close_half = (ready == 2'b11) ? ~newest_half : ready[1];

  assign half_active = half_filling | draining;

  // --------------------------------------------------------------------------
  // Drain counters
  // --------------------------------------------------------------------------

  // The close starts the step counter at 4 or 5, so that the header, and
  // every word after it, goes out on an edge where CLK2 falls.
  reg [2:0] step;
  reg [8:0] slot;
  reg       packet;
  reg [2:0] step_next;
  reg [8:0] slot_next;
  reg       packet_next;
  reg       drain_end;
  reg       drain_half_next;

  wire drain_active = (draining != 2'b00);
  wire word_edge    = drain_active & (step == 3'd7);
  wire last_slot    = (slot == (packet ? LAST_SLOT_SECOND : LAST_SLOT_FIRST));

  always @* begin
    step_next       = step;
    slot_next       = slot;
    packet_next     = packet;
    drain_end       = 1'b0;
    drain_half_next = drain_half;

    if (close_now) begin
      step_next       = {2'b10, phase[0]};
      slot_next       = 9'd0;
      packet_next     = 1'b0;
      drain_half_next = close_half;
    end else if (drain_active) begin
      step_next = step + 3'd1;
      if (word_edge) begin
        if (!last_slot) begin
          slot_next = slot + 9'd1;
        end else if (!packet) begin
          slot_next   = 9'd0;
          packet_next = 1'b1;
        end else begin
          drain_end = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window state registers
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_filling  <= 2'b00;
      draining      <= 2'b00;
      half_clear    <= 2'b00;
      window0       <= 8'd0;
      window1       <= 8'd0;
      half_exp0     <= 4'd0;
      half_exp1     <= 4'd0;
      block_wait    <= 1'b1;
      newest_half   <= 1'b0;
      drain_half    <= 1'b0;
      deadline_flag <= 1'b0;
      seq_idle      <= 1'b1;
      step          <= 3'd0;
      slot          <= 9'd0;
      packet        <= 1'b0;
    end else begin
      half_clear <= 2'b00;

      // Open
      if (open_now) begin
        half_filling[open_half] <= 1'b1;
        half_clear[open_half]   <= 1'b1;
        newest_half             <= open_half;
        block_wait              <= 1'b0;
        if (open_half) begin
          window1   <= tm_window;
          half_exp1 <= exponent;
        end else begin
          window0   <= tm_window;
          half_exp0 <= exponent;
        end
      end

      // Close
      if (close_now) begin
        half_filling[close_half] <= 1'b0;
        draining[close_half]     <= 1'b1;
        deadline_flag            <= ~complete[close_half];
      end

      // End
      if (drain_end)
        draining <= 2'b00;

      drain_half <= drain_half_next;
      seq_idle   <= ~close_now & (~drain_active | drain_end);
      step       <= step_next;
      slot       <= slot_next;
      packet     <= packet_next;
    end
  end

  // --------------------------------------------------------------------------
  // Header lookups
  // --------------------------------------------------------------------------

  // Two tone-map reads in the slot before each header, one per port, at
  // steps 5 and 6. The index is set from next-state values so that the
  // first read is already in place in the cycle after the close.
  wire [7:0] drain_window      = drain_half ? window1 : window0;
  wire [3:0] drain_exponent    = drain_half ? half_exp1 : half_exp0;
  wire [1:0] next_drain_group  = drain_half_next ? window1[1:0] : window0[1:0];

  reg [7:0] tone_port0;
  reg [7:0] tone_port1;

  wire header_period = drain_active & (slot == 9'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_index <= 4'd0;
      tone_port0 <= 8'd0;
      tone_port1 <= 8'd0;
    end else begin
      tone_index <= {next_drain_group, packet_next, step_next == 3'd6};
      if (header_period && step == 3'd5)
        tone_port0 <= tone_value;
      if (header_period && step == 3'd6)
        tone_port1 <= tone_value;
    end
  end

  // --------------------------------------------------------------------------
  // Line-map lookups
  // --------------------------------------------------------------------------

  // A sample slot looks up its logical line on the word edge one slot
  // ahead. The bitmap runs one lookup per cycle, from step 4 of the last
  // sample slot, and each result lands three edges later.
  reg bitmap_run;

  wire sample_lookup = word_edge & (slot < LAST_SAMPLE_SLOT);
  wire bitmap_start  = drain_active & (slot == LAST_SAMPLE_SLOT) & (step == 3'd4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_index  <= 9'd0;
      bitmap_run <= 1'b0;
    end else begin
      if (sample_lookup) begin
        map_index <= slot;
      end else if (bitmap_start) begin
        map_index  <= 9'd0;
        bitmap_run <= 1'b1;
      end else if (bitmap_run) begin
        if (map_index == LAST_LINE)
          bitmap_run <= 1'b0;
        else
          map_index <= map_index + 9'd1;
      end
      if (!drain_active)
        bitmap_run <= 1'b0;
    end
  end

  reg       entry_en;
  reg [2:0] entry_link;
  reg [5:0] entry_line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_en   <= 1'b0;
      entry_link <= 3'd0;
      entry_line <= 6'd0;
    end else begin
      entry_en   <= map_en;
      entry_link <= map_link;
      entry_line <= map_line;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM reads
  // --------------------------------------------------------------------------

  // Port 0 reads at step 1 and port 1 at step 2, from the same SRAM
  reg [11:0] entry_bank;
  reg [7:0]  read_address;
  reg [11:0] sample_bank;
  reg        sample_keep;

  wire sample_period = drain_active & (slot != 9'd0) & (slot <= LAST_SAMPLE_SLOT);
  wire read_step     = sample_period & ((step == 3'd1) | (step == 3'd2));

  // SRAM 6 * half + 3 * (link / 4) + (3 * line) / LINES
  reg [2:0] entry_third;

  always @* begin
    entry_third[0] = (entry_line < SECOND_BANK_LINE);
    entry_third[1] = (entry_line >= SECOND_BANK_LINE) & (entry_line < THIRD_BANK_LINE);
    entry_third[2] = (entry_line >= THIRD_BANK_LINE);
    entry_bank[2:0]  = entry_third & {3{~drain_half & ~entry_link[2]}};
    entry_bank[5:3]  = entry_third & {3{~drain_half &  entry_link[2]}};
    entry_bank[8:6]  = entry_third & {3{ drain_half & ~entry_link[2]}};
    entry_bank[11:9] = entry_third & {3{ drain_half &  entry_link[2]}};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= 12'd0;
      read_address <= 8'd0;
      sample_bank  <= 12'd0;
      sample_keep  <= 1'b0;
    end else begin
      rd_en <= 12'd0;
      if (read_step) begin
        rd_en        <= entry_bank & {12{entry_en}};
        read_address <= {packet, step == 3'd2, entry_link[1:0], entry_line[3:0]};
        sample_bank  <= entry_bank;
        sample_keep  <= entry_en;
      end
    end
  end

  assign rd_addr = {12{read_address}};

  // The bank read registers hold a word until their next read, so port 0
  // is taken at step 5 and port 1 at step 6.
  reg [31:0] bank_word;
  reg [31:0] sample_port0;
  reg [31:0] sample_port1;

  always @* begin : bank_select
    integer bank;

    bank_word = 32'd0;
    for (bank = 0; bank < 12; bank = bank + 1) begin
      if (sample_bank[bank])
        bank_word = bank_word | rd_data[32*bank +: 32];
    end
    if (!sample_keep)
      bank_word = ERASED;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_port0 <= 32'd0;
      sample_port1 <= 32'd0;
    end else begin
      if (sample_period && step == 3'd5)
        sample_port0 <= bank_word;
      if (sample_period && step == 3'd6)
        sample_port1 <= bank_word;
    end
  end

  // --------------------------------------------------------------------------
  // Validity bitmap
  // --------------------------------------------------------------------------

  // Free-running pipeline, shifted in at bit 7, so that after eight
  // lookups line 8i sits in bit 0
  reg       vq_keep;
  reg [7:0] bitmap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vq_half <= 1'b0;
      vq_link <= 3'd0;
      vq_line <= 6'd0;
      vq_keep <= 1'b0;
      bitmap  <= 8'd0;
    end else begin
      vq_half <= drain_half;
      vq_link <= entry_link;
      vq_line <= entry_line;
      vq_keep <= entry_en;
      bitmap  <= {vq_keep & vq_valid, bitmap[7:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Words to the transmitters
  // --------------------------------------------------------------------------

  // Each word is held for one CLK2 period, from step 7 to step 1
  wire header_word = (slot == 9'd0);
  wire sample_word = (slot != 9'd0) & (slot <= LAST_SAMPLE_SLOT);
  wire bitmap_word = (slot >= FIRST_BITMAP_SLOT) & (slot <= LAST_BITMAP_SLOT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid  <= 1'b0;
      tx_first  <= 1'b0;
      tx_last   <= 1'b0;
      tx_single <= 1'b0;
      tx0_data  <= 32'd0;
      tx1_data  <= 32'd0;
    end else if (word_edge) begin
      tx_valid  <= header_word | sample_word | bitmap_word;
      tx_first  <= header_word;
      tx_last   <= (slot == LAST_BITMAP_SLOT);
      tx_single <= bitmap_word;
      if (header_word) begin
        tx0_data <= {tone_port0, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
        tx1_data <= {tone_port1, drain_window, 4'd0, drain_exponent, 7'd0, deadline_flag};
      end else if (sample_word) begin
        tx0_data <= sample_port0;
        tx1_data <= sample_port1;
      end else if (bitmap_word) begin
        tx0_data <= {bitmap, 24'd0};
        tx1_data <= {bitmap, 24'd0};
      end
    end else if (!drain_active || step == 3'd1) begin
      tx_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
