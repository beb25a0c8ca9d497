# ==============================================================================
# handoff_sdc.tcl    Constraints of one mode as the timer reads them
# ==============================================================================

foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)

# The mode files keep ideal clocks for the stages before the tree, and the
# routed chip is timed with propagated ones.
set_propagated_clock [all_clocks]

set mode [regsub {^esc_chip_} [file rootname [file tail $::env(MODE_SDC)]] ""]
write_sdc $::env(HANDOFF_DIR)/esc_chip_$mode.sdc
