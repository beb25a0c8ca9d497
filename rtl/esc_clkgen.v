// ==========================================================================
// esc_clkgen.v    Clock divider, resets, superframe timer and bsync
// ==========================================================================

`default_nettype none

module esc_clkgen #(
  parameter LINES = 40
) (
  input  wire       clk_pad,
  input  wire       rst_pad_n,
  input  wire       test_mode,
  input  wire [2:0] soft_reset,

  output wire       clk,
  output wire       clk2,
  output wire       clk4,

  output wire       rst_ctl_n,
  output wire       rst_dp_n,
  output wire       rst_tx_n,
  output wire       rst_rx_n,

  output wire [1:0] phase,
  output wire [5:0] tm_slot,
  output wire [4:0] tm_frame,
  output wire [7:0] tm_window,
  output reg        tm_start,
  output reg  [5:0] rx_slot,
  output reg  [4:0] rx_frame,
  output reg  [7:0] rx_window,

  output wire       bclk,
  output reg        bsync,
  output wire       eclk0,
  output wire       eclk1
);

  localparam integer SLOTS      = 5 * LINES / 4;
  localparam integer LAST       = SLOTS - 1;
  localparam integer START      = SLOTS - 2;
  localparam [5:0]   SLOT_LAST  = LAST[5:0];
  localparam [5:0]   SLOT_START = START[5:0];

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  reg [1:0] div_count;
  wire      rst_div_n;

  wire clk2_divided = ~div_count[0];
  wire clk4_divided = ~div_count[1];

  // CLK passes an equal mux with a fixed select so that all three roots
  // leave the generator through the same cell delay.
  esc_clock_mux u_clk_mux (
    .clk0    (clk_pad),
    .clk1    (clk_pad),
    .select  (1'b0),
    .clk_out (clk)
  );

  esc_clock_mux u_clk2_mux (
    .clk0    (clk2_divided),
    .clk1    (clk_pad),
    .select  (test_mode),
    .clk_out (clk2)
  );

  esc_clock_mux u_clk4_mux (
    .clk0    (clk4_divided),
    .clk1    (clk_pad),
    .select  (test_mode),
    .clk_out (clk4)
  );

  assign bclk = clk4;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Soft resets are blocked in test mode, because their source registers
  // sit on the scan chains and would reset whole domains while shifting.
  wire [2:0] soft_active = soft_reset & {3{~test_mode}};

  wire rst_dp_in_n = rst_pad_n & ~soft_active[2];
  wire rst_tx_in_n = rst_pad_n & ~soft_active[1];
  wire rst_rx_in_n = rst_pad_n & ~soft_active[0];

  esc_reset_sync u_rst_ctl (
    .clk        (clk),
    .rst_in_n   (rst_pad_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_ctl_n),
    .rst_sync_n (rst_div_n)
  );

  esc_reset_sync u_rst_dp (
    .clk        (clk),
    .rst_in_n   (rst_dp_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_dp_n),
    .rst_sync_n ()
  );

  esc_reset_sync u_rst_tx (
    .clk        (clk2),
    .rst_in_n   (rst_tx_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_tx_n),
    .rst_sync_n ()
  );

  esc_reset_sync u_rst_rx (
    .clk        (clk4),
    .rst_in_n   (rst_rx_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_rx_n),
    .rst_sync_n ()
  );

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // The divider takes the synchronizer's output without the test bypass.
  // In test mode its outputs are not used, and rst_n then reaches no
  // register clocked ahead of the CLK tree.
  always @(posedge clk or negedge rst_div_n) begin
    if (!rst_div_n)
      div_count <= 2'd0;
    else
      div_count <= div_count + 2'd1;
  end

  // The divider is clocked ahead of the CLK tree, so that CLK2 and CLK4 leave
  // the generator in step with CLK. Logic reads this copy on the tree instead,
  // because a read of the early divider would need a hold repair on every path.
  reg [1:0] phase_q;

  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n)
      phase_q <= 2'd0;
    else
      phase_q <= phase_q + 2'd1;
  end

  assign phase = phase_q;

  // --------------------------------------------------------------------------
  // Superframe timer
  // --------------------------------------------------------------------------

  // The timer leaves reset two slots before the end of window 255, so the
  // first superframe (window 0, a block start) begins on the second
  // phase-0 edge, 8 CLK cycles after the control reset releases.
  reg [5:0] slot_q;
  reg [4:0] frame_q;
  reg [7:0] window_q;
  reg       slot_last_q;
  reg       frame_last_q;

  wire period_end = (phase_q == 2'd3);
  wire mid_period = (phase_q == 2'd1);

  // Flags settle in phase 1, long before the timer steps at phase 3.
  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      slot_last_q  <= 1'b0;
      frame_last_q <= 1'b1;
    end else begin
      slot_last_q  <= (slot_q == SLOT_LAST);
      frame_last_q <= (frame_q == 5'd31);
    end
  end

  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      slot_q   <= SLOT_START;
      frame_q  <= 5'd31;
      window_q <= 8'd255;
    end else if (period_end) begin
      if (slot_last_q) begin
        slot_q  <= 6'd0;
        frame_q <= frame_q + 5'd1;
        if (frame_last_q)
          window_q <= window_q + 8'd1;
      end else begin
        slot_q <= slot_q + 6'd1;
      end
    end
  end

  assign tm_slot   = slot_q;
  assign tm_frame  = frame_q;
  assign tm_window = window_q;

  // Receiver copy of the timer
  // The copy is taken at the phase-2 edge, so a CLK4 register never samples
  // a timer value that changes on its own edge. It holds the value of the
  // current CLK4 cycle until the middle of the next one.
  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      rx_slot   <= SLOT_START;
      rx_frame  <= 5'd31;
      rx_window <= 8'd255;
    end else if (mid_period) begin
      rx_slot   <= slot_q;
      rx_frame  <= frame_q;
      rx_window <= window_q;
    end
  end

  wire superframe_next = slot_last_q & frame_last_q;
  wire block_first     = (slot_q == 6'd0) & (frame_q == 5'd0) & (window_q[1:0] == 2'd0);

  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n)
      tm_start <= 1'b0;
    else
      tm_start <= period_end & superframe_next;
  end

  // --------------------------------------------------------------------------
  // Backplane sync
  // --------------------------------------------------------------------------

  // Updated at the phase-2 edge, half a BCLK period before the edge that
  // the line cards sample. High before slot 0 of every superframe, and
  // also before slot 1 of a block start.
  always @(posedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n)
      bsync <= 1'b0;
    else if (mid_period)
      bsync <= superframe_next | block_first;
  end

  // --------------------------------------------------------------------------
  // Engine clocks
  // --------------------------------------------------------------------------

  reg eclk0_q;
  reg eclk1_q;

  always @(negedge clk or negedge rst_ctl_n) begin
    if (!rst_ctl_n) begin
      eclk0_q <= 1'b0;
      eclk1_q <= 1'b0;
    end else begin
      eclk0_q <= phase_q[0];
      eclk1_q <= phase_q[0];
    end
  end

  assign eclk0 = eclk0_q;
  assign eclk1 = eclk1_q;

endmodule

`default_nettype wire
