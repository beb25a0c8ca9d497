# ==============================================================================
# post_gp_175.tcl    Global placement hook of the 175 MHz grade
# ==============================================================================

# The spare-cell variant's chain, the link capture registers at their pads,
# then the clock gates at their sinks, ahead of detailed placement and the
# tree.
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_DOMAINS_TCL)
source [file join [file dirname [info script]] link_place.tcl]
source [file join [file dirname [info script]] gate_place.tcl]
