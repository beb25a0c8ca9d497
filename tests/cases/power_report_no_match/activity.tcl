# ==============================================================================
# activity.tcl    Workload activity naming no pin of the chip
# ==============================================================================

set "::so::activity(u_core.u_nothing.flop.CLK)" {3.2e+08 0.5}
