# ==============================================================================
# tapcell.tcl    Row cuts around the SRAMs
# ==============================================================================

# The kit has no tap or end cap cells, so only the rows are cut. The cut is
# the SRAM halo, which keeps cells off the pin edges and the supply stripes.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
