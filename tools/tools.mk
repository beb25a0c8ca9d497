# ==============================================================================
# tools.mk    Layout flow on laypnr
# ==============================================================================

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(PROJECT_DIR)/build

# ------------------------------------------------------------------------------
# Tools and threads
# ------------------------------------------------------------------------------

LAYPNR       ?= $(shell command -v laypnr)
FLOW_THREADS ?= 6

# ------------------------------------------------------------------------------
# Flow inputs and folders
# ------------------------------------------------------------------------------

SYNTH_NETLIST ?= $(BUILD_DIR)/synth/esc_chip.v
FLOW_NETLIST  ?= $(SYNTH_NETLIST)
FLOW_SDC      ?= $(PROJECT_DIR)/constraints/esc_chip_func.sdc
FLOW_VARIANT  ?= $(if $(LINES),lines$(LINES),base)
FLOW_BUILD    ?= $(BUILD_DIR)/flow
FLOW_CONFIG   ?= $(PROJECT_DIR)/flow/config.mk
FLOW_SCRIPTS   = $(dir $(FLOW_CONFIG))

FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/esc_chip/$(FLOW_VARIANT)
FLOW_DEFS    = $(FLOW_BUILD)/def/$(FLOW_VARIANT)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  ESTIMATE_RULES_TCL=$(PROJECT_DIR)/tools/estimate_rules.tcl

# Runs one Tcl script of the layout flow with the flow's settings loaded.
LAYOUT_RUN = $(FLOW_MAKE) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(1)

# A variant's own configuration, such as the grade's, comes after the
# project's, which it includes.
VARIANT_CONFIG  = $(filter-out $(FLOW_SCRIPTS)config.mk,$(FLOW_CONFIG))
FLOORPLAN_HOOKS = $(addprefix $(FLOW_SCRIPTS),config.mk make_tracks.tcl pad_ring.tcl scan_swap.tcl \
                    macros.tcl tapcell.tcl pdn.tcl pad_links.tcl) $(VARIANT_CONFIG) $(VARIANT_HOOKS)
PLACE_HOOKS     = $(addprefix $(FLOW_SCRIPTS),config.mk scan_stitch.tcl) $(VARIANT_CONFIG) $(VARIANT_HOOKS)
CTS_HOOKS       = $(addprefix $(FLOW_SCRIPTS),clock_roots.tcl post_cts.tcl clock_balance.tcl input_delays.tcl) \
                  $(PROJECT_DIR)/tools/estimate_rules.tcl
GRT_HOOKS       = $(addprefix $(FLOW_SCRIPTS),route_layers.tcl)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage is rebuilt only when the content of its own inputs changes. The
# stock flow would resynthesize on every call, so the netlist and constraints
# are copied in here and the stages are run through its unconditional do-
# targets.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(eval $(call stamp_rule,$(FLOW_VARIANT)_flow_sdc,$(FLOW_SDC)))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_floorplan_hooks,$(FLOORPLAN_HOOKS)))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_place_hooks,$(PLACE_HOOKS)))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_cts_hooks,$(CTS_HOOKS)))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_grt_hooks,$(GRT_HOOKS)))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_route_hooks,$(FLOW_SCRIPTS)eco.tcl))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_report_timing,$(FLOW_SCRIPTS)report_timing.tcl))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_report_grid,$(FLOW_SCRIPTS)report_grid.tcl))
$(eval $(call stamp_rule,$(FLOW_VARIANT)_report_route,$(FLOW_SCRIPTS)report_route.tcl))

$(FLOW_RESULTS)/1_2_yosys.sdc: $(call stamp,$(FLOW_VARIANT)_flow_sdc)
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call stamp,$(FLOW_VARIANT)_floorplan_hooks)
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,$(FLOW_VARIANT)_place_hooks)
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,$(FLOW_VARIANT)_cts_hooks)
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,$(FLOW_VARIANT)_grt_hooks)
	$(FLOW_MAKE) do-grt

# The repair stage of flow/eco.tcl runs between the detailed route and the
# fill cells. The stock fill step reads 5_2_route.odb, so the router's own
# database is renamed 5_2_drt.odb and the repair stage writes 5_2_route.odb.
# The functional ECO variants have a route stage of their own in the Makefile.
ifeq ($(filter $(FLOW_VARIANT),$(ECO_VARIANT) $(METAL_VARIANT)),)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,$(FLOW_VARIANT)_route_hooks)
	$(FLOW_MAKE) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb
	$(FLOW_MAKE) run RUN_LOG_NAME_STEM=5_2_eco RUN_SCRIPT=$(FLOW_SCRIPTS)eco.tcl
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) do-gds

# OpenROAD cannot read the router's databases, so every stage is also saved
# as DEF.
$(FLOW_DEFS)/%.def: $(FLOW_RESULTS)/%.odb
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_REPORTS)/timing_groups.rpt: $(FLOW_RESULTS)/3_place.odb $(call stamp,$(FLOW_VARIANT)_report_timing)
	mkdir -p $(@D)
	$(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_timing.tcl)

$(FLOW_REPORTS)/grid_ir.rpt: $(FLOW_RESULTS)/3_place.odb $(call stamp,$(FLOW_VARIANT)_report_grid)
	mkdir -p $(@D)
	$(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_grid.tcl)

# The trial route keeps the part of the log from its congestion report on.
$(FLOW_REPORTS)/route_trial.rpt: $(FLOW_RESULTS)/3_place.odb $(call stamp,$(FLOW_VARIANT)_report_route)
	mkdir -p $(@D)
	$(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_route.tcl) > $@.log
	sed -n '/Final congestion report/,$$p' $@.log > $@

FLOORPLAN_DEF = $(FLOW_DEFS)/2_floorplan.def
PLACED_DEF    = $(FLOW_DEFS)/3_place.def
TIMING_REPORT = $(FLOW_REPORTS)/timing_groups.rpt
GRID_REPORT   = $(FLOW_REPORTS)/grid_ir.rpt
ROUTE_REPORT  = $(FLOW_REPORTS)/route_trial.rpt
