# ==============================================================================
# config_175.mk    Layout settings for release 1.6, the 175 MHz grade
# ==============================================================================

# Release 1.5's settings: release 1.3's floorplan, grid, pins, clock roots
# and spare clusters, the clock split by columns and rows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lowpower.mk

# The local CLK4 root's loads lie all over the core: its split buffers take
# the grid of at most eight groups whose largest group spans least.
export CLOCK_SPLIT_GRID = best

# Clock gates go to the centre of their sinks after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_gp_175.tcl

# Estimates take each layer's resistance and capacitance from the sign-off's
# extraction (floorplan datasheet, section 11).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# The repair after routing times each corner on its own extraction, with the
# capacitance scaled as the sign-off's extraction gives it, and without
# release 1.5's tighter slew limit, which the correlated timing does not need.
# It leaves the link inputs alone (flow/eco_175.tcl).
export RC_CORNER_SCALE = slow 1.12 fast 0.88
export ECO_EDIT_FILE   = $(FLOW_DIR)/eco_175.tcl

# Each link chain: six long delay cells and a short one behind the pad, for
# link setup at 5.714 ns with scan-shift hold kept at the fast corner
# (constraints datasheet, section 7.3).
export LINK_HOLD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
                         sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
                         sg13g2_dlygate4sd1_1

# ECLK rises on a falling clk edge, so at 60 % high the engine data must
# hold 0.571 ns longer at the pins than at the 50 % that the constraints
# time. Two short delay cells ahead of each engine pad keep hold over the
# range of 40 to 60 % (constraints datasheet, section 7.4).
export ENGINE_HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1
