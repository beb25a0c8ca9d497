# ==============================================================================
# post_cts.tcl    Balance the trees, then repair timing
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] input_delays.tcl]

# The flow has dropped SDC_FILE by this stage, hence CONSTRAINTS_SDC.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# The repair estimates with the variant's own layer figures, where it has
# them, in place of the balance's.
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) != "" } {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
