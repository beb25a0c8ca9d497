# ==============================================================================
# post_pdn_spare.tcl    Floorplan hook of the spare-cell variant
# ==============================================================================

# The supply pads are joined to the ring as in every variant, and the spare
# clusters are placed after them, before the design's cells.
source $::env(PAD_LINKS_TCL)
source $::env(SPARE_CELLS_TCL)
