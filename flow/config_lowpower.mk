# ==============================================================================
# config_lowpower.mk    Layout settings for release 1.5, low power
# ==============================================================================

# Release 1.3's floorplan, grid, pins, clock roots and spare clusters, on
# release 1.5's netlist with its added clock gates.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# The spare registers on the local CLK4 root lie all over the core, so the
# root's split buffers take their loads by columns and rows.
export CLOCK_SPLIT_GRID = 1

# The repair after routing holds every net to a tighter slew limit
# (flow/eco_lowpower.tcl), since slow edges on long nets make the sign-off's
# timing differ most from the flow's.
export ECO_EDIT_FILE = $(FLOW_DIR)/eco_lowpower.tcl
