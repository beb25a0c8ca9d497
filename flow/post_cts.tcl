# ==============================================================================
# post_cts.tcl    Balance the trees, then repair timing
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] input_delays.tcl]

# The flow has dropped SDC_FILE by this stage, hence CONSTRAINTS_SDC.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
