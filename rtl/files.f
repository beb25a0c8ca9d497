// ==========================================================================
// files.f    RTL sources of esc_chip in compile order
// ==========================================================================

// Clock and reset cells
rtl/esc_clock_mux.v
rtl/esc_clock_gate.v
rtl/esc_reset_sync.v
rtl/esc_clkgen.v

// Receive path
rtl/esc_link_rx.v
rtl/esc_unpack.v

// Store and sequencer
rtl/esc_wxbar.v
rtl/esc_sram.v
rtl/esc_bank.v
rtl/esc_rseq.v
rtl/esc_eng_tx.v
rtl/esc_config.v

// Pads and tops
rtl/esc_pad_in.v
rtl/esc_pad_out.v
rtl/esc_core.v
rtl/esc_chip.v
