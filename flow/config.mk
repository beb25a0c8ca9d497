# ==============================================================================
# config.mk    Layout settings for esc_chip
# ==============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = esc_chip
export DESIGN_NICKNAME = esc_chip
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export SDC_FILE      ?= $(PROJECT_DIR)/constraints/esc_chip_func.sdc
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)

SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Pads must never stand in for buffers, and the ports sit on bond pads.
export DONT_USE_CELLS    += sg13g2_IOPad*
export DONT_BUFFER_PORTS  = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export DIE_AREA  = 0 0 2640 2640
export CORE_AREA = 340.32 340.2 2299.68 2298.24

export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pad_links.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves as well. CTS_ARGS
# replaces the flow's own tree options, so they are repeated here. The
# flow clones every inverter of a standing tree next to each register, so
# the trees are built from buffers alone. In the larger receiver regions the
# builder had started local trees with a 4x buffer at 0.38 ns slew, used
# 1x buffers at 0.3 ns, and its default repeater distance added a level to
# each local tree, so roots are 16x, 1x buffers are left out and repeaters
# stand up to 600 um apart.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.20 \
                  -apply_ndr none -no_inverters -root_buf sg13g2_buf_16 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -distance_between_buffers 600

# The trunk, the roots at the generator and the gated branches are set up
# ahead of the tree builder, and the trees are balanced after it.
export PRE_CTS_TCL  = $(FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Timing is repaired after the balance, with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)

# Hold into the SRAMs needs more than the default margin.
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The layer adjustments are set only at the route stage, because the placer
# reads those of the floorplan and would spread the cells differently.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break M1.b beside some cells, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
