# ==============================================================================
# post_gp_spare.tcl    Global placement hook of the spare-cell variant
# ==============================================================================

# The chains are stitched as in every variant, and the spare registers then
# take the domains of the registers around them.
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_DOMAINS_TCL)
