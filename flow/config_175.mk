# ==============================================================================
# config_175.mk    Layout settings for release 1.6, the 175 MHz grade
# ==============================================================================

# Release 1.5's settings: release 1.3's floorplan, grid, pins, clock roots
# and spare clusters, the clock split by columns and rows.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lowpower.mk

# Clock gates go to the centre of their sinks after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_gp_175.tcl

# Estimates take each layer's resistance and capacitance from the sign-off's
# extraction (floorplan datasheet, section 11).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# The repair after routing times each corner on its own extraction, with the
# capacitance scaled as the sign-off's extraction gives it.
export RC_CORNER_SCALE = slow 1.12 fast 0.88

# Each link chain: six long delay cells and a short one behind the pad, for
# link setup at 5.714 ns with scan-shift hold kept at the fast corner
# (constraints datasheet, section 6).
export LINK_HOLD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
                         sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
                         sg13g2_dlygate4sd1_1

# Repairs after the tree and after routing hold the engine ports to the duty
# range of clk (flow/timing_175.tcl).
export TIMING_EDIT_FILE = $(FLOW_DIR)/timing_175.tcl
export ECO_EDIT_FILE    = $(FLOW_DIR)/timing_175.tcl
