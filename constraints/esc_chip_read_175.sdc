# ==============================================================================
# esc_chip_read_175.sdc    Two-cycle SRAM read of release 1.6
# ==============================================================================

# ------------------------------------------------------------------------------
# Release 1.6: two-cycle SRAM read
# ------------------------------------------------------------------------------

# At 175 MHz A_DOUT settles 5.4 to 5.5 ns after A_CLK at the slow corner,
# which does not fit in one CLK period. Each bank's read register loads only
# on the second CLK edge after a read of its macro, enabled by the bank's
# read flag, and the sequencer never reads one macro on two edges in a row.
# An assertion in esc_bank checks that rule in every bench run.
set sram_clocks    [get_pins u_core/u_bank*/u_sram/u_macro/A_CLK]
set read_registers [get_pins u_core/u_bank*/rd_data*/D]
set_multicycle_path -setup 2 -from $sram_clocks -to $read_registers
# The read register does not load on the edge between, so hold is checked at
# the read edge itself.
set_multicycle_path -hold 1 -from $sram_clocks -to $read_registers
