# ==============================================================================
# Makefile    Euxenite-ESC build targets
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   ?= $(PROJECT_DIR)/build

.PHONY: all synth floorplan place cts route final routed-picture route-check signoff timing grid congestion picture model bench early ci-flow floorplan-check ci \
        scan-sim reset-sim

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the stamp of its source files, not on the files. The
# stamp is rewritten only when their content changes, so a fresh checkout of
# the same sources rebuilds nothing in an existing build folder. Stamps are
# brought up to date under make -n too. Each make writes its own temporary
# file, so that two makes in one build folder never share one.
STAMP_DIR = $(BUILD_DIR)/stamps

stamp = $(STAMP_DIR)/$(1).sha256

define stamp_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	+@mkdir -p $$(@D)
	+@new=$$@.$$$$$$$$.new; cd $(PROJECT_DIR) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# The functional ECO of release 1.1 is laid out as a variant of its own,
# from the released chip (see the ECO section below).
ECO_VARIANT = eco
ECO_DIR     = $(BUILD_DIR)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_SYNTH   = $(ECO_DIR)/synth/esc_chip.v

# Release 1.2, the 160 MHz grade of release 1.1, is laid out afresh from the
# patched RTL at its own period (see the grade section below).
GRADE_VARIANT = g160
GRADE_DIR     = $(BUILD_DIR)/$(GRADE_VARIANT)
GRADE_SRC     = $(GRADE_DIR)/src
GRADE_SDC     = $(GRADE_DIR)/esc_chip_func.sdc
GRADE_SYNTH   = $(GRADE_DIR)/synth/esc_chip.v
GRADE_PERIOD  = 6.25

ifeq ($(FLOW_VARIANT),$(GRADE_VARIANT))
FLOW_NETLIST = $(GRADE_SYNTH)
FLOW_SDC     = $(GRADE_SDC)
FLOW_CONFIG  = $(PROJECT_DIR)/flow/config_160.mk
endif

# Release 1.3 is the grade laid out afresh with spare-cell clusters, from the
# grade's synthesized netlist and constraints (see the spare section below).
SPARE_VARIANT = spare
SPARE_DIR     = $(BUILD_DIR)/$(SPARE_VARIANT)

ifeq ($(FLOW_VARIANT),$(SPARE_VARIANT))
FLOW_NETLIST  = $(GRADE_SYNTH)
FLOW_SDC      = $(GRADE_SDC)
FLOW_CONFIG   = $(PROJECT_DIR)/flow/config_spare.mk
VARIANT_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,config_160.mk post_pdn_spare.tcl spare_cells.tcl \
                  post_gp_spare.tcl spare_domains.tcl)
endif

# Release 1.4 adds the map-change flag to release 1.3's routed chip in metal
# only, from a patched copy of the grade's sources (see its section below).
METAL_VARIANT = metal
METAL_DIR     = $(BUILD_DIR)/$(METAL_VARIANT)
METAL_SRC     = $(METAL_DIR)/src
METAL_SYNTH   = $(METAL_DIR)/synth/esc_chip.v

ifeq ($(FLOW_VARIANT),$(METAL_VARIANT))
FLOW_NETLIST  = $(METAL_SYNTH)
FLOW_SDC      = $(GRADE_SDC)
FLOW_CONFIG   = $(PROJECT_DIR)/flow/config_metal.mk
endif

# Release 1.5 is release 1.4's function with clock gates for power, laid out
# afresh with release 1.3's floorplan and spares (see its section below).
LOWPOWER_VARIANT = lowpower
LOWPOWER_DIR     = $(BUILD_DIR)/$(LOWPOWER_VARIANT)
LOWPOWER_SRC     = $(LOWPOWER_DIR)/src
LOWPOWER_SYNTH   = $(LOWPOWER_DIR)/synth/esc_chip.v

ifeq ($(FLOW_VARIANT),$(LOWPOWER_VARIANT))
FLOW_NETLIST  = $(LOWPOWER_SYNTH)
FLOW_SDC      = $(GRADE_SDC)
FLOW_CONFIG   = $(PROJECT_DIR)/flow/config_lowpower.mk
VARIANT_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,config_160.mk config_spare.mk post_pdn_spare.tcl spare_cells.tcl \
                  post_gp_spare.tcl spare_domains.tcl eco_lowpower.tcl)
endif

# Release 1.6 is release 1.5's function at a 175 MHz core clock, laid out
# afresh with release 1.3's floorplan and spares (see its section below).
G175_VARIANT = grade175
G175_DIR     = $(BUILD_DIR)/$(G175_VARIANT)
G175_SRC     = $(G175_DIR)/src
G175_SDC     = $(G175_DIR)/esc_chip_func.sdc
G175_SYNTH   = $(G175_DIR)/synth/esc_chip.v
G175_PERIOD  = 5.714

ifeq ($(FLOW_VARIANT),$(G175_VARIANT))
FLOW_NETLIST  = $(G175_SYNTH)
FLOW_SDC      = $(G175_SDC)
FLOW_CONFIG   = $(PROJECT_DIR)/flow/config_175.mk
# Metal3 as well as Metal1 and Metal2 is filled at the minimum space, and
# fill comes up to the minimum space from drawn metal, for the density of
# Metal2 and Metal3 in the receivers' area (run record of release 1.6).
DENSITY_FILL_ARGS = --dense Metal1,Metal2,Metal3 --tight
VARIANT_HOOKS = $(addprefix $(PROJECT_DIR)/flow/,config_160.mk config_spare.mk config_lowpower.mk \
                  post_pdn_spare.tcl spare_cells.tcl post_gp_spare.tcl spare_domains.tcl eco_lowpower.tcl) \
                $(addprefix $(PROJECT_DIR)/flow/,post_gp_175.tcl link_place.tcl gate_place.tcl layer_rc.tcl eco_175.tcl)
endif

-include $(PROJECT_DIR)/tools/synth.mk
include $(PROJECT_DIR)/tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis and models
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	@if [ -x tb/run.sh ]; then tb/run.sh; \
	else echo "tb/run.sh is missing, so no testbench ran"; exit 1; fi

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

OPENROAD ?= openroad

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(TIMING_REPORT)

cts: $(FLOW_RESULTS)/4_cts.odb

route: $(FLOW_RESULTS)/5_route.odb

# The seal ring comes from the kit's own generator and takes the die's
# outline, 2,640 um square, into the merged GDS.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_GDS    = $(FLOW_RESULTS)/esc_chip.gds

final: $(CHIP_GDS)

KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

# The generator labels the ring "PDK version:" and the git commit of the
# folder that holds the kit's cell scripts. The ceiling stops git from looking
# above that folder, which is no git checkout, so the label reads "Unknown (Not a Git
# repo or Git not installed)" however the kit was installed, and the GDS
# content sums hold. Git then writes "fatal: not a git repository" on its
# error stream; that one line is kept in the stage's log and not shown.
KIT_CELL_SCRIPTS = $(KIT_KLAYOUT)/python/sg13g2_pycell_lib
SEALRING_LOG     = $(FLOW_REPORTS)/sealring_stderr.log

$(FLOW_RESULTS)/sealed.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_REPORTS)
	GIT_CEILING_DIRECTORIES=$(KIT_CELL_SCRIPTS) $(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=2640 -rd height=2640 -rd input=$< -rd output=$@ 2> $(SEALRING_LOG); \
	  status=$$?; grep -v -x -F 'fatal: not a git repository (or any of the parent directories): .git' \
	    $(SEALRING_LOG) >&2; exit $$status

# The kit's filler takes TopMetal1 and TopMetal2 only. Its Activ step runs
# for hours on this die, so Activ, GatPoly and Metal1-5 come from our own
# tiled fill.
$(eval $(call stamp_rule,density_fill,flow/density_fill.py))

$(CHIP_GDS): $(FLOW_RESULTS)/sealed.gds $(call stamp,density_fill)
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd no_activ -rd no_metal -rd output_file=$(FLOW_RESULTS)/topmetal_fill.gds $<
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/density_fill.py --threads 4 $(DENSITY_FILL_ARGS) $(FLOW_RESULTS)/topmetal_fill.gds $@

timing: $(TIMING_REPORT)
	cat $(TIMING_REPORT)

grid: $(GRID_REPORT)
	tail -2 $(GRID_REPORT)

congestion: $(ROUTE_REPORT)
	head -12 $(ROUTE_REPORT)

PICTURE ?= $(PROJECT_DIR)/doc/placed.png

picture: $(PICTURE)

ROUTED_PICTURE ?= $(PROJECT_DIR)/doc/routed.png

routed-picture: $(ROUTED_PICTURE)

# The routed picture is drawn from the chip GDS, seal ring included.
$(eval $(call stamp_rule,gds_picture,flow/gds_picture.py))

$(ROUTED_PICTURE): $(CHIP_GDS) $(call stamp,gds_picture)
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/gds_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@

$(eval $(call stamp_rule,picture,flow/picture.tcl))

$(PICTURE): $(PLACED_DEF) $(call stamp,picture)
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(FLOW_CONFIG) DEF_FILE=$(PLACED_DEF) \
	  IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/picture.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK = FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -exit -no_init \
                  -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/check_floorplan.tcl

# The check runs on the placed chip, and then on every bad case under
# tests/cases, each of which must fail. The spare cases apply to the spare
# and low-power variants only.
FLOORPLAN_CASES = $(wildcard $(PROJECT_DIR)/tests/cases/floorplan_*)
ifeq ($(filter $(FLOW_VARIANT),$(SPARE_VARIANT) $(LOWPOWER_VARIANT)),)
FLOORPLAN_CASES := $(filter-out $(wildcard $(PROJECT_DIR)/tests/cases/floorplan_spare_*),$(FLOORPLAN_CASES))
endif

floorplan-check: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) $(FLOORPLAN_CHECK)
	@for case in $(FLOORPLAN_CASES); do \
	  if DEF_FILE=$(PLACED_DEF) EDIT_FILE=$$case/edit.tcl $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/$$(basename $$case).log 2>&1; then \
	    echo "$$(basename $$case): the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(FLOW_BUILD)/$$(basename $$case).log || \
	    { echo "$$(basename $$case): failed, but not on the expected item"; exit 1; }; \
	  echo "$$(basename $$case): failed as expected"; \
	done

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------

SIM_BUILD   = $(BUILD_DIR)/simchk
SCAN_ODB   ?= $(FLOW_RESULTS)/6_final.odb
STITCH_LOG ?= $(if $(filter $(ECO_VARIANT),$(FLOW_VARIANT)),$(ECO_LOG), \
                $(if $(filter $(METAL_VARIANT),$(FLOW_VARIANT)), \
                  $(FLOW_BUILD)/logs/ihp-sg13g2/esc_chip/$(METAL_VARIANT)/metal_eco.log, \
                  $(FLOW_BUILD)/logs/ihp-sg13g2/esc_chip/$(FLOW_VARIANT)/3_3_place_gp.log))

WRITE_NETLIST = ODB_FILE=$(abspath $(SCAN_ODB)) $(call LAYOUT_RUN,$(FLOW_SCRIPTS)write_netlist.tcl)

# Shift through every chain of the layout's netlist, then through each broken
# copy under tests/cases, each of which must fail.
scan-sim:
	@test -f $(SCAN_ODB) || { echo "SCAN FAIL: no layout database at $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	@NETLIST_FILE=$(SIM_BUILD)/scan_netlist.v $(WRITE_NETLIST) > $(SIM_BUILD)/scan_netlist.log 2>&1 || \
	  { echo "SCAN FAIL: no netlist written, see $(SIM_BUILD)/scan_netlist.log"; exit 1; }
	tools/scan_sim.sh $(SIM_BUILD)/scan_netlist.v $(STITCH_LOG) scan
	@for case in $(PROJECT_DIR)/tests/cases/scan_*; do \
	  name=$$(basename $$case); \
	  NETLIST_FILE=$(SIM_BUILD)/$$name.v EDIT_FILE=$$case/edit.tcl $(WRITE_NETLIST) > $(SIM_BUILD)/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit was not applied, see $(SIM_BUILD)/$$name.edit.log"; exit 1; }; \
	  if tools/scan_sim.sh $(SIM_BUILD)/$$name.v $(STITCH_LOG) $$name > $(SIM_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a broken chain"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(SIM_BUILD)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 'SCAN FAIL' $(SIM_BUILD)/$$name.log)"; \
	done

# Four-state run of the RTL from reset, then of each patched copy under
# tests/cases, each of which must fail.
reset-sim:
	tools/reset_sim.sh
	@for case in $(PROJECT_DIR)/tests/cases/fourstate_*; do \
	  name=$$(basename $$case); \
	  if tools/reset_sim.sh $$case/rtl.patch $$name > $(SIM_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a register without reset"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(SIM_BUILD)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 'RESET FAIL' $(SIM_BUILD)/$$name.log)"; \
	done

early: $(PLACED_DEF)
	signoff run signoff/esc_chip.toml --early $(PLACED_DEF)

ci-flow: place congestion floorplan-check picture

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The chip from a clean build to GDS, the sign-off command and the project's
# own checks, each run to its end.
signoff:
	scripts/signoff.sh

# ------------------------------------------------------------------------------
# Route check
# ------------------------------------------------------------------------------

# Router markers and functional slack of the routed chip, one corner a
# session. A miss fails unless signoff/pending lists it under route_check.
ROUTE_CHECK = $(FLOW_REPORTS)/route_check

route-check: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_final_reports.spef
	@failed=0; for corner in slow fast; do \
	  REPORT_FILE=$(ROUTE_CHECK)_$$corner.rpt ROUTE_SPEF=$(FLOW_RESULTS)/6_final_reports.spef \
	    $(FLOW_MAKE) CORNERS=$$corner run \
	    RUN_LOG_NAME_STEM=route_check_$$corner RUN_SCRIPT=$(PROJECT_DIR)/flow/check_route.tcl \
	    > $(ROUTE_CHECK)_$$corner.log 2>&1 || failed=1; \
	  cat $(ROUTE_CHECK)_$$corner.rpt 2>/dev/null || { tail -5 $(ROUTE_CHECK)_$$corner.log; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ] && ! grep -q '^route_check' signoff/pending; then exit 1; fi

# ------------------------------------------------------------------------------
# Layout reports
# ------------------------------------------------------------------------------

.PHONY: clock-report crossing-report reset-paths reset-paths-cases port-report path-study duty-study tm2-check final-check report-cases gate-report gate-report-cases

# The reports read the routed chip with its extracted wires. REPORT_STAGE
# picks an earlier database of the variant (4_cts, say), whose wires are then
# estimated from the placement.
REPORT_STAGE ?= 6_final
REPORT_ODB    = $(FLOW_RESULTS)/$(REPORT_STAGE).odb
REPORT_SPEF   = $(if $(filter 6_final,$(REPORT_STAGE)),$(FLOW_RESULTS)/6_final_reports.spef)

# The reports extract the saved routed database themselves. The flow's own
# 6_final.spef puts 1.6 pF on the net between a pad and its bond pad, where
# an extraction of 6_final.odb finds 0.39 pF (runs/clock_reports.rst).
$(eval $(call stamp_rule,extract_rc,flow/extract_rc.tcl))

$(FLOW_RESULTS)/6_final_reports.spef: $(FLOW_RESULTS)/6_final.odb $(call stamp,extract_rc)
	@mkdir -p $(FLOW_REPORTS)
	ODB_FILE=$< SPEF_OUT=$@ $(call LAYOUT_RUN,$(FLOW_SCRIPTS)extract_rc.tcl) > $(FLOW_REPORTS)/extract_rc.log 2>&1
REPORT_GDS   ?= $(FLOW_RESULTS)/6_final.gds
FINAL_DEF     = $(FLOW_DEFS)/6_final.def
PYTHON_EXE   ?= python3

# Runs flow/$(1) once for each corner and each mode in $(2), each in a
# session of its own, and writes $(3)_STAGE_CORNER_MODE.rpt. With $(4), an
# edit sourced after the constraints, it runs at the slow corner only.
REPORT_RUN = ODB_FILE=$(REPORT_ODB) SPEF_FILE=$(REPORT_SPEF) CORNER=$$corner EDIT_FILE=$(4) \
             MODE_SDC=$$(if [ $$mode = func ]; then echo $(abspath $(FLOW_SDC)); \
                         else echo $(PROJECT_DIR)/constraints/esc_chip_$$mode.sdc; fi) REPORT_FILE=$$stem.rpt \
             $(call LAYOUT_RUN,$(FLOW_SCRIPTS)$(1)) > $$stem.log 2>&1

define REPORT_INPUTS
	@test -f $(REPORT_ODB) || { echo "$(REPORT_ODB) is missing"; exit 1; }
	@test -z "$(REPORT_SPEF)" -o -f "$(REPORT_SPEF)" || { echo "$(REPORT_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
endef

define TIMING_REPORTS
	$(REPORT_INPUTS)
	@failed=0; for corner in slow fast; do for mode in $(2); do \
	  stem=$(FLOW_REPORTS)/$(3)_$(REPORT_STAGE)_$${corner}_$$mode; \
	  if $(call REPORT_RUN,$(1)); then grep -h ' report (' $$stem.log; \
	  else grep -h -E '^FAIL| report \(' $$stem.log || tail -n 5 $$stem.log; failed=1; fi; \
	done; done; exit $$failed
endef

# Every case under tests/cases/$(2)_* holds an edit that must make flow/$(1)
# fail on the item that its expected.txt names.
define REPORT_CASES
	$(REPORT_INPUTS)
	@corner=slow; mode=func; for case in $(PROJECT_DIR)/tests/cases/$(2)_*; do \
	  stem=$(FLOW_REPORTS)/$$(basename $$case); \
	  if $(call REPORT_RUN,$(1),,,$$case/edit.tcl); then \
	    echo "$$(basename $$case): the report passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$stem.rpt || \
	    { echo "$$(basename $$case): failed, but not on the expected item"; exit 1; }; \
	  echo "$$(basename $$case): failed as expected"; \
	done
endef

clock-report: $(REPORT_SPEF)
	$(call TIMING_REPORTS,report_clocks.tcl,func shift,clocks)

crossing-report: $(REPORT_SPEF)
	$(call TIMING_REPORTS,report_crossings.tcl,func,crossings)

# Every end that a soft reset's clear reaches outside its own domain, with
# that sequence's holds set. RESET_HOLDS names other hold registers, as
# release 1.6 had none for the datapath before its hold patch.
reset-paths: $(REPORT_SPEF)
	$(call TIMING_REPORTS,report_reset_paths.tcl,func,reset_paths)

# The cases need release 1.6's hold registers: FLOW_VARIANT=grade175
reset-paths-cases: $(REPORT_SPEF)
	$(call REPORT_CASES,report_reset_paths.tcl,reset_paths)

port-report: $(REPORT_SPEF)
	$(call TIMING_REPORTS,report_ports.tcl,func shift,ports)

# Worst path of each class, such as the bank select, the SRAM read, each
# crossing and each port group, at both corners
path-study: $(REPORT_SPEF)
	$(call TIMING_REPORTS,path_study.tcl,func,paths)

# The ECLK registers and ECLK itself follow the falling edge of clk. The
# study times the ports and each path class again with clk at other duty
# cycles, given in percent of the period high. The shift mode times the
# ports only, because the path classes are functional ones.
DUTY_CYCLES ?= 40 45 55 60
SHIFT_SDC   ?= $(PROJECT_DIR)/constraints/esc_chip_shift.sdc
# Duty cycles at which the shift mode is timed too; a tester drives clk 40 to
# 50 % high in scan shift (constraints datasheet, section 6.5).
SHIFT_DUTY_CYCLES ?= $(DUTY_CYCLES)

duty-study: $(REPORT_SPEF)
	$(REPORT_INPUTS)
	@failed=0; for duty in $(DUTY_CYCLES); do \
	  folder=$(FLOW_REPORTS)/duty_$$duty; mkdir -p $$folder; \
	  sed -e 's/^create_clock -name CLK -period $$clk_period \[get_ports clk\]$$/create_clock -name CLK -period $$clk_period -waveform [list 0 [expr {$$clk_period * '$$duty' \/ 100.0}]] [get_ports clk]/' \
	    $(abspath $(FLOW_SDC)) > $$folder/esc_chip_func.sdc; \
	  sed -e 's/^create_clock -name CLK -period \([0-9.]*\) \[get_ports clk\]$$/create_clock -name CLK -period \1 -waveform [list 0 [expr {\1 * '$$duty' \/ 100.0}]] [get_ports clk]/' \
	    $(SHIFT_SDC) > $$folder/esc_chip_shift.sdc; \
	  for mode in func shift; do grep -q -- '-waveform' $$folder/esc_chip_$$mode.sdc || \
	    { echo "no duty cycle set in $$folder/esc_chip_$$mode.sdc"; exit 1; }; done; \
	  runs="func/report_ports func/path_study"; \
	  case " $(SHIFT_DUTY_CYCLES) " in *" $$duty "*) runs="$$runs shift/report_ports";; esac; \
	  for corner in slow fast; do for run in $$runs; do \
	    mode=$${run%/*}; script=$${run#*/}; \
	    stem=$$folder/$${script}_$$corner; [ $$mode = func ] || stem=$${stem}_$$mode; \
	    ODB_FILE=$(REPORT_ODB) SPEF_FILE=$(REPORT_SPEF) CORNER=$$corner MODE_SDC=$$folder/esc_chip_$$mode.sdc \
	      REPORT_FILE=$$stem.rpt $(call LAYOUT_RUN,$(FLOW_SCRIPTS)$$script.tcl) > $$stem.log 2>&1 || failed=1; \
	    echo "$$duty % high, $$corner: $$(grep -h ' report (' $$stem.log)"; \
	  done; done; \
	done; exit $$failed

# Every clock gate against the centre of its sinks, on any saved database of
# the variant (REPORT_STAGE=3_place, say). No timing is read.
GATE_DISTANCE_LIMIT ?= 100
GATE_REPORT          = $(FLOW_REPORTS)/gates_$(REPORT_STAGE)

gate-report:
	@test -f $(REPORT_ODB) || { echo "$(REPORT_ODB) is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	@if ODB_FILE=$(REPORT_ODB) REPORT_FILE=$(GATE_REPORT).rpt GATE_DISTANCE_LIMIT=$(GATE_DISTANCE_LIMIT) \
	    $(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_gates.tcl) > $(GATE_REPORT).log 2>&1; then \
	  grep -h ' report (' $(GATE_REPORT).log; \
	else grep -h -E '^FAIL| report \(' $(GATE_REPORT).log || tail -n 5 $(GATE_REPORT).log; exit 1; fi

# Every case under tests/cases/gates_* edits the database so that the gate
# report must fail on the item its expected.txt names. The cases move bank
# clock gates, which releases 1.5 and 1.6 have and releases 1.0 to 1.4 do not.
gate-report-cases:
	@test -f $(REPORT_ODB) || { echo "$(REPORT_ODB) is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	@for case in $(PROJECT_DIR)/tests/cases/gates_*; do \
	  stem=$(FLOW_REPORTS)/$$(basename $$case); \
	  if ODB_FILE=$(REPORT_ODB) REPORT_FILE=$$stem.rpt GATE_DISTANCE_LIMIT=$(GATE_DISTANCE_LIMIT) EDIT_FILE=$$case/edit.tcl \
	      $(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_gates.tcl) > $$stem.log 2>&1; then \
	    echo "$$(basename $$case): the report passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$stem.rpt || \
	    { echo "$$(basename $$case): failed, but not on the expected item, see $$stem.log"; exit 1; }; \
	  echo "$$(basename $$case): failed as expected, $$(grep -m 1 '^FAIL' $$stem.rpt)"; \
	done

tm2-check:
	@test -f $(REPORT_GDS) || { echo "$(REPORT_GDS) is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON_EXE) scripts/check_tm2.py $(REPORT_GDS) --top esc_chip \
	  --report $(FLOW_REPORTS)/tm2_$(basename $(notdir $(REPORT_GDS))).rpt

# The floorplan check on the routed chip, utilization included.
final-check: $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) $(FLOORPLAN_CHECK)

report-cases: $(REPORT_SPEF)
	$(call REPORT_CASES,report_clocks.tcl,clocks)
	$(call REPORT_CASES,report_crossings.tcl,crossings)
	$(call REPORT_CASES,report_ports.tcl,ports)
	@for case in $(PROJECT_DIR)/tests/cases/tm2_*; do \
	  gds=$(FLOW_BUILD)/$$(basename $$case).gds; \
	  $(PYTHON_EXE) $$case/layout.py $$gds || exit 1; \
	  if $(PYTHON_EXE) scripts/check_tm2.py $$gds > $$gds.log; then \
	    echo "$$(basename $$case): the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$gds.log || \
	    { echo "$$(basename $$case): failed, but not on the expected item"; exit 1; }; \
	  echo "$$(basename $$case): failed as expected"; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off of sources and bench, the full-size flow as far as it goes, the
# early sign-off, the floorplan check and the netlist proof.
ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Generated datasheets
# ------------------------------------------------------------------------------

.PHONY: pinout crossing-doc

PINOUT_BUILD = $(BUILD_DIR)/pinout

# Both datasheets are written from saved results of a run. Their inputs are
# only tested for, so that neither target reruns a flow stage or a report.
pinout:
	@test -f $(FINAL_DEF) || { echo "$(FINAL_DEF) is missing"; exit 1; }
	@mkdir -p $(PINOUT_BUILD)
	@DEF_FILE=$(FINAL_DEF) PINOUT_FILE=$(PROJECT_DIR)/doc/pinout.rst $(OPENROAD) -exit -no_init \
	  -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/write_pinout.tcl > $(PINOUT_BUILD)/write_pinout.log 2>&1 || \
	  { tail -5 $(PINOUT_BUILD)/write_pinout.log; exit 1; }
	@tail -1 $(PINOUT_BUILD)/write_pinout.log

CROSSING_REPORTS = $(foreach corner,slow fast,$(FLOW_REPORTS)/crossings_$(REPORT_STAGE)_$(corner)_func.rpt)
CROSSING_RUN    ?= $(FLOW_VARIANT)
CROSSING_COMMIT ?= $(shell awk -F, '$$1 == "$(CROSSING_RUN)" { commit = $$2 } END { print commit }' \
                     $(PROJECT_DIR)/runs/runs.csv)

comma := ,

# One datasheet a release, named by its layout
CROSSING_NAME_base              = crossings
CROSSING_NAME_$(GRADE_VARIANT)  = crossings_160
CROSSING_NAME_$(G175_VARIANT)   = crossings_175
CROSSING_TITLE_$(ECO_VARIANT)      = $(comma) release 1.1
CROSSING_TITLE_$(GRADE_VARIANT)    = $(comma) 160 MHz grade
CROSSING_TITLE_$(SPARE_VARIANT)    = $(comma) release 1.3
CROSSING_TITLE_$(METAL_VARIANT)    = $(comma) release 1.4
CROSSING_TITLE_$(LOWPOWER_VARIANT) = $(comma) release 1.5
CROSSING_TITLE_$(G175_VARIANT)     = $(comma) 175 MHz grade
CROSSING_DOC   ?= $(PROJECT_DIR)/doc/$(or $(CROSSING_NAME_$(FLOW_VARIANT)),crossings_$(FLOW_VARIANT)).rst
CROSSING_TITLE ?= Euxenite-ESC clock crossings$(CROSSING_TITLE_$(FLOW_VARIANT))

crossing-doc:
	@for report in $(CROSSING_REPORTS); do \
	  test -f $$report || { echo "$$report is missing (make crossing-report)"; exit 1; }; \
	done
	@test -n "$(CROSSING_COMMIT)" || { echo "runs/runs.csv has no commit for run $(CROSSING_RUN)"; exit 1; }
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/crossing_table.py $(CROSSING_REPORTS) \
	  --run $(CROSSING_RUN) --commit $(CROSSING_COMMIT) --output $(CROSSING_DOC) --title "$(CROSSING_TITLE)"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-check handoff-cases

HANDOFF_DIR      = $(BUILD_DIR)/handoff/$(FLOW_VARIANT)
HANDOFF_WORK     = $(BUILD_DIR)/handoff_work/$(FLOW_VARIANT)
HANDOFF_ODB      = $(FLOW_RESULTS)/6_final.odb
HANDOFF_THREADS ?= 2

handoff handoff-views handoff-check handoff-cases: FLOW_THREADS = $(HANDOFF_THREADS)

# Settings of the layout flow, read from its configuration
HANDOFF_FLOW_VALUE = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')

# Runs flow/$(1) on the routed database and keeps its log as $(2).log. The
# flow's folders are pointed into the work folder, so that no session writes
# beside the routed chip.
HANDOFF_RUN = ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
  $(call LAYOUT_RUN,$(FLOW_SCRIPTS)$(1)) LOG_DIR=$(HANDOFF_WORK)/logs \
  RESULTS_DIR=$(HANDOFF_WORK)/results REPORTS_DIR=$(HANDOFF_WORK)/reports OBJECTS_DIR=$(HANDOFF_WORK)/objects \
  > $(HANDOFF_WORK)/$(2).log 2>&1 || \
  { echo "HANDOFF FAIL: $(2) stopped, see $(HANDOFF_WORK)/$(2).log"; tail -n 5 $(HANDOFF_WORK)/$(2).log; exit 1; }

HANDOFF_CHECK = SLOW_LIB_FILES="$(call HANDOFF_FLOW_VALUE,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call HANDOFF_FLOW_VALUE,FAST_LIB_FILES)" \
  TECH_LEF="$(call HANDOFF_FLOW_VALUE,TECH_LEF)" \
  LEF_FILES="$(call HANDOFF_FLOW_VALUE,TECH_LEF) $(call HANDOFF_FLOW_VALUE,SC_LEF) $(call HANDOFF_FLOW_VALUE,ADDITIONAL_LEFS)" \
  BONDPAD_LEF="$(filter %/bondpad_70x70.lef,$(call HANDOFF_FLOW_VALUE,ADDITIONAL_LEFS))" \
  PYTHON_EXE=$(PYTHON_EXE) HANDOFF_THREADS=$(FLOW_THREADS) $(PROJECT_DIR)/scripts/handoff_check.sh

# Every view is written again from the saved routed database and chip GDS.
# Neither is a prerequisite, so that no flow stage is rerun from here. The
# parasitics come from the extraction that the layout reports use, with no
# Liberty loaded, because the flow's own SPEF overstates the pad nets (see
# the run record of the hand-off SPEF).
handoff-views:
	@test -f $(HANDOFF_ODB) || { echo "HANDOFF FAIL: no routed database at $(HANDOFF_ODB)"; exit 1; }
	@test -f $(CHIP_GDS) || { echo "HANDOFF FAIL: no chip GDS at $(CHIP_GDS)"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/source $(HANDOFF_WORK)
	cp $(CHIP_GDS) $(HANDOFF_DIR)/esc_chip.gds
	cp $(abspath $(FLOW_SDC)) $(PROJECT_DIR)/constraints/esc_chip_shift.sdc $(HANDOFF_DIR)/source/
	@$(call HANDOFF_RUN,handoff_views.tcl,views)
	@for corner in slow fast; do \
	  SPEF_OUT=$(HANDOFF_DIR)/esc_chip_$$corner.spef $(call HANDOFF_RUN,extract_rc.tcl,spef_$$corner); \
	done
	@for corner in slow fast; do \
	  CORNER=$$corner SPEF_FILE=$(HANDOFF_DIR)/esc_chip_$$corner.spef \
	    MODE_SDC=$(abspath $(FLOW_SDC)) $(call HANDOFF_RUN,handoff_model.tcl,model_$$corner); \
	done
	@for mode in func shift; do \
	  MODE_SDC=$$(if [ $$mode = func ]; then echo $(abspath $(FLOW_SDC)); \
	              else echo $(PROJECT_DIR)/constraints/esc_chip_$$mode.sdc; fi) \
	    $(call HANDOFF_RUN,handoff_sdc.tcl,sdc_$$mode); \
	done
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  --variant $(FLOW_VARIANT) --database $(HANDOFF_ODB)

handoff: handoff-views
	$(HANDOFF_CHECK) $(HANDOFF_DIR) $(HANDOFF_WORK)/check

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_DIR) $(HANDOFF_WORK)/check

# Each case under tests/cases/handoff_* breaks a linked copy of the views
# with its edit.sh, which must make the read-back fail on the item that its
# expected.txt names.
handoff-cases:
	@test -f $(HANDOFF_DIR)/manifest.csv || { echo "$(HANDOFF_DIR) holds no views (make handoff)"; exit 1; }
	@for case in $(PROJECT_DIR)/tests/cases/handoff_*; do \
	  name=$$(basename $$case); copy=$(HANDOFF_WORK)/cases/$$name; \
	  rm -rf $$copy $$copy.check; mkdir -p $$copy; \
	  cp -as $(HANDOFF_DIR)/. $$copy/; \
	  $$case/edit.sh $$copy || { echo "$$name: the edit was not applied"; exit 1; }; \
	  if $(HANDOFF_CHECK) $$copy $$copy.check > $$copy.log 2>&1; then \
	    echo "$$name: the read-back passed a bad view"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$copy.log || \
	    { echo "$$name: failed, but not on the expected item, see $$copy.log"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 -f $$case/expected.txt $$copy.log)"; \
	done

# ------------------------------------------------------------------------------
# Extra DRC rules on the release GDS
# ------------------------------------------------------------------------------

# The kit's extra rules on the base chip, outside make signoff and CI. The
# run stops after DRC_EXTRA_HOURS hours, and a stopped run is a failure.
DRC_EXTRA_DIR   = $(BUILD_DIR)/drc_extra
DRC_EXTRA_HOURS ?= 4

.PHONY: drc-extra

drc-extra: $(CHIP_GDS) $(FINAL_DEF)
	mkdir -p $(DRC_EXTRA_DIR)
	cp $(CHIP_GDS) $(DRC_EXTRA_DIR)/esc_chip.gds
	cp $(FINAL_DEF) $(DRC_EXTRA_DIR)/6_final.def
	sha256sum $(DRC_EXTRA_DIR)/esc_chip.gds
	timeout $(DRC_EXTRA_HOURS)h signoff run signoff/esc_chip_drc_extra.toml --only drc -v \
	  --out $(DRC_EXTRA_DIR)/signoff

# ------------------------------------------------------------------------------
# Release 1.1: functional ECO on the released chip
# ------------------------------------------------------------------------------

# The patches in eco/ are applied to a copy of the released RTL and bench
# under build/eco/src, which the ECO's synthesis, bench and sign-off read.
# The released sources stay as they are, so make still builds release 1.0.
ECO_PATCHES  = eco/link_lost.patch eco/link_lost_tb.patch
ECO_CONES    = eco/link_lost.cones
ECO_SOURCES  = rtl/files.f $(RTL_FILES) tb/esc_model.sv tb/esc_tb.sv design.json \
               tests/cases/bench_runs.txt $(ECO_PATCHES)
BASE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/base
ECO_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_BUILD)/reports/ihp-sg13g2/esc_chip/$(ECO_VARIANT)
ECO_LOG      = $(FLOW_BUILD)/logs/ihp-sg13g2/esc_chip/$(ECO_VARIANT)/eco_patch.log
KIT_LIBS     = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-source eco-edit eco eco-final eco-checks

$(eval $(call stamp_rule,eco_source,$(ECO_SOURCES)))
$(eval $(call stamp_rule,eco_cones,scripts/eco_cones.py $(ECO_CONES)))
$(eval $(call stamp_rule,eco_patch,flow/eco_patch.tcl))

eco-source: $(ECO_DIR)/design.json

# The sign-off reads the copy through a design file whose paths point into it.
$(ECO_DIR)/design.json: $(call stamp,eco_source)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb design.json $(ECO_SRC)/
	cp tests/cases/bench_runs.txt $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC))/rtl/|' \
	    -e 's|"tb/|"$(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC))/tb/|' $(ECO_SRC)/design.json > $@

eco-edit: $(ECO_DIR)/edit.tcl

# The released and the patched netlists give the cells to add and the pins
# to reconnect.
$(ECO_DIR)/edit.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH) $(call stamp,eco_cones)
	$(PYTHON_EXE) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH) \
	  $(addprefix --lib ,$(KIT_LIBS)) --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
	  --changed $(ECO_CONES) --edit $@ --report $(ECO_DIR)/cones.txt

# The ECO stage starts from the released routed database and writes the
# variant's 5_route.odb. The stock final steps and the GDS rules then run on
# the variant as on the released chip.
eco:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) $(ECO_RESULTS)/5_route.odb

eco-final:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) final

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
$(ECO_RESULTS)/5_route.odb: $(BASE_RESULTS)/6_final.odb $(ECO_DIR)/edit.tcl $(call stamp,eco_patch)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_ODB=$(BASE_RESULTS)/6_final.odb ECO_START_SDC=$(BASE_RESULTS)/6_final.sdc \
	  ECO_EDIT=$(ECO_DIR)/edit.tcl ECO_REPORT=$(ECO_REPORTS)/eco_patch.rpt ECO_TREE_FANOUT=8 \
	  $(call LAYOUT_RUN,$(PROJECT_DIR)/flow/eco_patch.tcl) > $(ECO_DIR)/eco_patch.out 2>&1 || \
	  { tail -20 $(ECO_DIR)/eco_patch.out; exit 1; }
	sed -n '/Item  *Released/,$$p' $(ECO_REPORTS)/eco_patch.rpt | sed -n '1,/^$$/p;/^ *Cells added/,/^$$/p'
endif

# The ECO's own checks that need more than the variant: the four-state run of
# the patched RTL, and the GDS of releases 1.0 and 1.1 held to their recorded
# sums. A GDS carries the time it was written, so the sum is taken with its
# dates set to zero (scripts/gds_content_sum.py).
.PHONY: reset-sim-eco eco-mutants release-check

reset-sim-eco:
	tools/reset_sim.sh $(PROJECT_DIR)/eco/link_lost.patch reset_eco

# Each patch under eco/mutants/ is a fault of the link-loss logic, applied
# to a copy of the patched sources. The bench then runs on the copy up to
# its first failing run, which must come. Each case under
# tests/cases/eco_mutant_* holds an equivalent change, which must survive
# every run and so fail the check.
ECO_MUTANTS = $(BUILD_DIR)/eco_mutants

# A failing run counts only if the bench reached its own verdict, so that a
# mutant the simulator cannot build is not taken as found. Takes the sources,
# then the folder of the copies.
ECO_MUTANT_CHECK = \
  copy=$(2)/$$name; rm -rf $$copy; mkdir -p $$copy; cp -r $(1) $$copy/src; \
  if ! patch -p1 --batch -d $$copy/src < $$patch > $$copy/patch.log 2>&1; then \
    echo "$$name: the patch does not apply, see $$copy/patch.log"; false; \
  elif BENCH_SOURCES=$$copy/src BENCH_BUILD=$$copy/bench BENCH_STOP=1 \
       tools/bench_sim.sh > $$copy/bench.log 2>&1; then \
    echo "$$name: survived every bench run, $$(tail -n 1 $$copy/bench.log)"; false; \
  else \
    run=$$(grep -m 1 ' FAIL ' $$copy/bench/results.txt | cut -d' ' -f1); \
    if [ -n "$$run" ] && grep -q '^BENCH FAIL' $$copy/bench/$$run.log; then \
      echo "$$name: killed by run $$(grep -c . $$copy/bench/results.txt) ($$run)," \
        "$$(grep -m 1 '^ERROR' $$copy/bench/$$run.log)"; \
    else \
      echo "$$name: no bench verdict, see $$copy/bench.log"; false; \
    fi; \
  fi

eco-mutants: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_MUTANTS)
	@failed=0; for patch in $(PROJECT_DIR)/eco/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  ( $(call ECO_MUTANT_CHECK,$(ECO_SRC),$(ECO_MUTANTS)) ) || failed=1; \
	done; exit $$failed
	@for case in $(PROJECT_DIR)/tests/cases/eco_mutant_*; do \
	  name=$$(basename $$case); patch=$$case/mutant.patch; \
	  if ( $(call ECO_MUTANT_CHECK,$(ECO_SRC),$(ECO_MUTANTS)) ) > $(ECO_MUTANTS)/$$name.log 2>&1; then \
	    echo "$$name: the check passed an equivalent change, $$(cat $(ECO_MUTANTS)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(ECO_MUTANTS)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item, $$(cat $(ECO_MUTANTS)/$$name.log)"; exit 1; }; \
	  echo "$$name: failed as expected, $$(sed 's/^[^:]*: //' $(ECO_MUTANTS)/$$name.log)"; \
	done

# Release, recorded sum file, GDS
RELEASE_GDS_CHECK = \
	@$(PYTHON_EXE) scripts/gds_content_sum.py $(3) | tee $(BUILD_DIR)/release_check_$(1).sum; \
	  expected=$$(cut -d' ' -f1 $(2)); \
	  actual=$$(cut -d' ' -f1 $(BUILD_DIR)/release_check_$(1).sum); \
	  if [ "$$expected" = "$$actual" ]; then echo "PASS release $(1) GDS rebuilt unchanged"; \
	  else echo "FAIL release $(1) GDS differs: $$actual, expected $$expected"; exit 1; fi

release-check: $(BASE_RESULTS)/esc_chip.gds $(ECO_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.0,runs/release_1.0_gds.sum,$(BASE_RESULTS)/esc_chip.gds)
	$(call RELEASE_GDS_CHECK,1.1,runs/release_1.1_gds.sum,$(ECO_RESULTS)/esc_chip.gds)

# ------------------------------------------------------------------------------
# Release 1.2: the 160 MHz grade
# ------------------------------------------------------------------------------

# The grade's sources are release 1.1's, copied and patched under
# build/g160/src, with any patch of the grade's own in grade/. Its
# functional constraints are the project's with the CLK period line changed,
# and its design file points into the copy, at the grade's period.
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_SOURCES = $(ECO_SOURCES) $(sort $(wildcard grade/*.patch)) constraints/esc_chip_func.sdc \
                scripts/grade_design.py flow/config_160.mk
GRADE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(GRADE_VARIANT)

.PHONY: grade-source grade

$(eval $(call stamp_rule,grade_source,$(GRADE_SOURCES)))

grade-source: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(call stamp,grade_source)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests/cases
	cp -r rtl tb design.json $(GRADE_SRC)/
	cp tests/cases/bench_runs.txt $(GRADE_SRC)/tests/cases/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --batch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	sed -e 's/^set clk_period 6\.6667$$/set clk_period $(GRADE_PERIOD)/' constraints/esc_chip_func.sdc > $(GRADE_SDC)
	@test "$$(grep -c '^set clk_period $(GRADE_PERIOD)$$' $(GRADE_SDC))" = 1 || \
	  { echo "$(GRADE_SDC) does not set the CLK period to $(GRADE_PERIOD) once"; exit 1; }
	$(PYTHON_EXE) scripts/grade_design.py $(GRADE_SRC)/design.json \
	  --source $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SRC)) --period $(GRADE_PERIOD) \
	  --config flow/config_160.mk --sdc $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SDC)) --output $@

# The grade from its synthesis to the chip GDS
grade: grade-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_VARIANT) final

.PHONY: grade-rtl-check reset-sim-grade release-check-grade

# The grade's GDS held to release 1.2's recorded content sum
release-check-grade: $(GRADE_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.2,runs/release_1.2_gds.sum,$(GRADE_RESULTS)/esc_chip.gds)

# With no patch of its own, the grade's RTL must be release 1.1's as the
# ECO's copy holds it, file for file. A grade patch needs a proof instead.
grade-rtl-check: $(GRADE_DIR)/design.json $(ECO_DIR)/design.json
	@test -z "$(wildcard grade/*.patch)" || \
	  { echo "FAIL grade patches $(wildcard grade/*.patch) need a proof against release 1.1"; exit 1; }
	@diff -r $(ECO_SRC)/rtl $(GRADE_SRC)/rtl && echo "PASS the grade's RTL is release 1.1's"

# Four-state run of the grade's RTL, which is release 1.1's
reset-sim-grade: grade-rtl-check
	tools/reset_sim.sh $(PROJECT_DIR)/eco/link_lost.patch reset_grade

# ------------------------------------------------------------------------------
# Release 1.3: the grade with spare cells
# ------------------------------------------------------------------------------

# The grade's netlist, constraints, bench and limits, laid out with the spare
# clusters of flow/spare_cells.tcl. The design file is the grade's with the
# variant's flow configuration.
SPARE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(SPARE_VARIANT)

.PHONY: spare-source spare

$(eval $(call stamp_rule,spare_source,$(GRADE_SOURCES) flow/config_spare.mk))

spare-source: $(SPARE_DIR)/design.json

$(SPARE_DIR)/design.json: $(GRADE_DIR)/design.json $(call stamp,spare_source)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/grade_design.py $(GRADE_SRC)/design.json \
	  --source $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SRC)) --period $(GRADE_PERIOD) \
	  --config flow/config_spare.mk --sdc $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SDC)) --output $@

# The spare chip from the grade's synthesis to the chip GDS
spare: spare-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(SPARE_VARIANT) final

.PHONY: spare-early release-check-spare spare-picture

# The placed spare chip with its spare cells marked
SPARE_PICTURE ?= $(PROJECT_DIR)/doc/placed_spare.png

$(eval $(call stamp_rule,picture_spares,flow/picture_spares.tcl))

spare-picture: FLOW_VARIANT = $(SPARE_VARIANT)
spare-picture: $(call stamp,picture_spares)
	@test -f $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(FLOW_CONFIG) DEF_FILE=$(PLACED_DEF) \
	  IMAGE_FILE=$(SPARE_PICTURE) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/picture_spares.tcl

# The early sign-off on the placed spare chip, where a spare register whose
# clock pin no clock reached would be an unclocked register.
spare-early: spare-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(SPARE_VARIANT) place
	signoff run signoff/esc_chip_spare.toml --early $(FLOW_BUILD)/def/$(SPARE_VARIANT)/3_place.def

# The spare chip's GDS held to release 1.3's recorded content sum
release-check-spare: $(SPARE_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.3,runs/release_1.3_gds.sum,$(SPARE_RESULTS)/esc_chip.gds)

# Release 1.1's change counted in spare cells of the spare variant, on its
# routed DEF when there is one, else on the placed DEF. Only a saved DEF is
# read, so no layout stage runs here. Every case under tests/cases/rehearsal_*
# must then fail.
.PHONY: spare-rehearsal

REHEARSAL_RUN = ECO_EDIT=$(ECO_DIR)/edit.tcl ECO_REPORT=$(ECO_REPORTS)/eco_patch.rpt \
                $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_DIR)/flow/spare_rehearsal.tcl

spare-rehearsal: FLOW_VARIANT = $(SPARE_VARIANT)
spare-rehearsal: REHEARSAL_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def $(PLACED_DEF)))
spare-rehearsal:
	@test -n "$(REHEARSAL_DEF)" || { echo "no placed or routed DEF of $(FLOW_VARIANT)"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	DEF_FILE=$(REHEARSAL_DEF) REPORT_FILE=$(FLOW_REPORTS)/spare_rehearsal.rpt $(REHEARSAL_RUN)
	@for case in $(PROJECT_DIR)/tests/cases/rehearsal_*; do \
	  name=$$(basename $$case); \
	  if DEF_FILE=$(REHEARSAL_DEF) EDIT_FILE=$$case/edit.tcl $(REHEARSAL_RUN) > $(FLOW_REPORTS)/$$name.log 2>&1; then \
	    echo "$$name: the rehearsal passed a bad layout"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(FLOW_REPORTS)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 '^FAIL' $(FLOW_REPORTS)/$$name.log)"; \
	done

# Spare cells of the spare variant by kind, region, reach, tie fanout and
# share, used and free, on its placed DEF and on its routed DEF when there is
# one. Only saved DEFs are read, so no layout stage runs here.
# SPARE_REPORT_VARIANT points the report at another variant (metal for
# release 1.4). A metal-only change has no placed DEF of its own, so such a
# variant needs its routed DEF only, while the spare variant still needs both.
.PHONY: spare-report

SPARE_REPORT = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/report_spares.tcl
SPARE_REPORT_VARIANT ?= $(SPARE_VARIANT)

spare-report: FLOW_VARIANT = $(SPARE_REPORT_VARIANT)
spare-report:
	@test -f $(PLACED_DEF) -o "$(FLOW_VARIANT)" != "$(SPARE_VARIANT)" || { echo "$(PLACED_DEF) is missing"; exit 1; }
	@test -f $(PLACED_DEF) -o -f $(FLOW_RESULTS)/6_final.def || \
	  { echo "no placed DEF at $(PLACED_DEF) and no routed DEF at $(FLOW_RESULTS)/6_final.def"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	@rm -f $(FLOW_REPORTS)/spares_placed.rpt $(FLOW_REPORTS)/spares_routed.rpt
	$(if $(wildcard $(PLACED_DEF)),DEF_FILE=$(PLACED_DEF) REPORT_FILE=$(FLOW_REPORTS)/spares_placed.rpt $(SPARE_REPORT), \
	  @echo "no placed DEF of $(FLOW_VARIANT) at $(PLACED_DEF)")
	@if [ -f $(FLOW_RESULTS)/6_final.def ]; then \
	  DEF_FILE=$(FLOW_RESULTS)/6_final.def REPORT_FILE=$(FLOW_REPORTS)/spares_routed.rpt $(SPARE_REPORT); \
	else echo "no routed DEF of $(FLOW_VARIANT) at $(FLOW_RESULTS)/6_final.def"; fi

# A metal-only change on release 1.3 may change Metal1 to Metal5 and Via1 to
# Via4 alone, every datatype of those layers included. The layer check holds
# a GDS, release 1.4's unless LAYER_GDS names another, to release 1.3's layer
# by layer. Each case under tests/cases/gds_layers_* makes a bad copy of
# release 1.3's GDS, which must fail.
.PHONY: layer-check layer-cases

LAYER_BASE     = $(SPARE_RESULTS)/esc_chip.gds
LAYER_GDS     ?= $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(METAL_VARIANT)/esc_chip.gds
LAYER_ALLOWED  = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
LAYER_THREADS ?= 4
LAYER_BUILD    = $(BUILD_DIR)/layers
LAYER_CHECK    = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_layers.py --top esc_chip \
                   --threads $(LAYER_THREADS) --allowed $(LAYER_ALLOWED)

layer-check:
	@test -f $(LAYER_BASE) || { echo "$(LAYER_BASE) is missing"; exit 1; }
	@test -f $(LAYER_GDS) || { echo "$(LAYER_GDS) is missing"; exit 1; }
	@mkdir -p $(LAYER_BUILD)
	$(LAYER_CHECK) $(LAYER_BASE) $(LAYER_GDS) --report $(LAYER_BUILD)/layer_check.rpt

layer-cases:
	@test -f $(LAYER_BASE) || { echo "$(LAYER_BASE) is missing"; exit 1; }
	@mkdir -p $(LAYER_BUILD)
	@for case in $(PROJECT_DIR)/tests/cases/gds_layers_*; do \
	  name=$$(basename $$case); gds=$(LAYER_BUILD)/$$name.gds; \
	  $(PYTHON_EXE) $$case/bad_copy.py $(LAYER_BASE) $$gds || exit 1; \
	  if $(LAYER_CHECK) $(LAYER_BASE) $$gds > $(LAYER_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  rm -f $$gds; \
	  grep -q -f $$case/expected.txt $(LAYER_BUILD)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 '^FAIL' $(LAYER_BUILD)/$$name.log)"; \
	done

# ------------------------------------------------------------------------------
# Release 1.4: the map-change flag, metal-only on release 1.3
# ------------------------------------------------------------------------------

# Release 1.3's sources with the map-change patches applied after the grade's,
# the bench's among them once it is in eco/. The design file points into the
# copy, at the grade's period and constraints, with the metal variant's flow
# configuration.
METAL_PATCHES = $(GRADE_PATCHES) eco/map_changed.patch $(wildcard eco/map_changed_tb.patch)
METAL_SOURCES = $(GRADE_SOURCES) eco/map_changed.patch $(wildcard eco/map_changed_tb.patch) \
                flow/config_spare.mk flow/config_metal.mk

.PHONY: metal-source

$(eval $(call stamp_rule,metal_source,$(METAL_SOURCES)))

metal-source: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(GRADE_DIR)/design.json $(call stamp,metal_source)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests/cases
	cp -r rtl tb design.json $(METAL_SRC)/
	cp tests/cases/bench_runs.txt $(METAL_SRC)/tests/cases/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	$(PYTHON_EXE) scripts/grade_design.py $(METAL_SRC)/design.json \
	  --source $(patsubst $(PROJECT_DIR)/%,%,$(METAL_SRC)) --period $(GRADE_PERIOD) \
	  --config flow/config_metal.mk --sdc $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SDC)) --output $@

.PHONY: reset-sim-metal metal-mutants

# Four-state run of release 1.4's RTL. The run script takes one patch of
# rtl/, so the RTL patches are joined in order, and the copy that it ran on
# must then equal the release's own.
METAL_RTL_PATCHES = eco/link_lost.patch $(sort $(wildcard grade/*.patch)) eco/map_changed.patch

reset-sim-metal: $(METAL_DIR)/design.json
	cat $(METAL_RTL_PATCHES) > $(METAL_DIR)/rtl.patch
	tools/reset_sim.sh $(METAL_DIR)/rtl.patch reset_metal
	@diff -r $(SIM_BUILD)/reset_metal/rtl $(METAL_SRC)/rtl > /dev/null || \
	  { echo "FAIL the reset run's RTL differs from $(METAL_SRC)/rtl"; exit 1; }
	@echo "PASS the reset run's RTL is release 1.4's"

# Each patch under eco/map_mutants/ is a fault of the map-change logic, and
# each case under tests/cases/map_mutant_* an equivalent change, checked on a
# copy of release 1.4's sources as release 1.1's are. An empty list of either
# fails.
METAL_MUTANTS        = $(BUILD_DIR)/metal_mutants
METAL_MUTANT_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/map_mutants/*.patch))
METAL_MUTANT_CASES   = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/map_mutant_*))

metal-mutants: $(METAL_DIR)/design.json
	@test -n "$(METAL_MUTANT_PATCHES)" || { echo "no mutants under eco/map_mutants"; exit 1; }
	@test -n "$(METAL_MUTANT_CASES)" || { echo "no equivalent changes under tests/cases/map_mutant_*"; exit 1; }
	@mkdir -p $(METAL_MUTANTS)
	@failed=0; for patch in $(METAL_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  ( $(call ECO_MUTANT_CHECK,$(METAL_SRC),$(METAL_MUTANTS)) ) || failed=1; \
	done; exit $$failed
	@for case in $(METAL_MUTANT_CASES); do \
	  name=$$(basename $$case); patch=$$case/mutant.patch; \
	  if ( $(call ECO_MUTANT_CHECK,$(METAL_SRC),$(METAL_MUTANTS)) ) > $(METAL_MUTANTS)/$$name.log 2>&1; then \
	    echo "$$name: the check passed an equivalent change, $$(cat $(METAL_MUTANTS)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(METAL_MUTANTS)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item, $$(cat $(METAL_MUTANTS)/$$name.log)"; exit 1; }; \
	  echo "$$name: failed as expected, $$(sed 's/^[^:]*: //' $(METAL_MUTANTS)/$$name.log)"; \
	done

# ------------------------------------------------------------------------------
# Release 1.4 layout: metal only, on release 1.3's routed chip
# ------------------------------------------------------------------------------

# The gate list comes from the two netlists at build time: eco_cones.py copies
# the patched cones, taking values that release 1.3's layout already carries
# from its nets, and metal_gates.py maps the copy onto the spare kinds.
METAL_ECO       = $(METAL_DIR)/eco
METAL_START_DEF = $(SPARE_RESULTS)/6_final.def
METAL_CONES     = eco/map_changed.cones

$(eval $(call stamp_rule,metal_gates,scripts/eco_cones.py scripts/metal_gates.py $(METAL_CONES)))
$(eval $(call stamp_rule,metal_stage,flow/metal_eco.tcl flow/metal_route.tcl flow/metal_check.tcl \
                                     flow/read_layout.tcl flow/route_layers.tcl flow/config_metal.mk \
                                     scripts/splice_def.py))

.PHONY: metal-gates metal release-check-metal splice-cases metal-picture

METAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(METAL_VARIANT)

metal-gates: $(METAL_ECO)/gates.tcl

$(METAL_ECO)/layout_nets.txt: $(METAL_START_DEF)
	mkdir -p $(@D)
	awk '/^NETS /{n=1; next} /^END NETS/{n=0} n && /^ *- /{print $$2}' $< | sed 's/\\//g' > $@

$(METAL_ECO)/gates.tcl: $(GRADE_SYNTH) $(METAL_SYNTH) $(METAL_ECO)/layout_nets.txt $(call stamp,metal_gates)
	$(PYTHON_EXE) scripts/eco_cones.py $(GRADE_SYNTH) $(METAL_SYNTH) \
	  $(addprefix --lib ,$(KIT_LIBS)) --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
	  --changed $(METAL_CONES) --reuse $(METAL_ECO)/layout_nets.txt \
	  --edit $(METAL_ECO)/edit.tcl --report $(METAL_ECO)/cones.txt
	$(PYTHON_EXE) scripts/metal_gates.py $(METAL_ECO)/edit.tcl $(addprefix --lib ,$(KIT_LIBS)) \
	  --gates $@ --report $(METAL_ECO)/gates.txt

# Every case under tests/cases/splice_* must make the splice fail on the
# line that its expected.txt names.
splice-cases:
	@mkdir -p $(METAL_ECO)
	@for case in $(PROJECT_DIR)/tests/cases/splice_*; do \
	  name=$$(basename $$case); \
	  if $(PYTHON_EXE) scripts/splice_def.py $$case/patched.def $$case/routed.def $$case/nets.txt \
	       -o $(METAL_ECO)/$$name.def > $(METAL_ECO)/$$name.log 2>&1; then \
	    echo "$$name: the splice passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(METAL_ECO)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 FAIL $(METAL_ECO)/$$name.log)"; \
	done

# The change area of release 1.4, its used spares and new nets marked
METAL_PICTURE ?= $(PROJECT_DIR)/doc/metal_change.png

$(eval $(call stamp_rule,picture_metal,flow/picture_metal.tcl))

metal-picture: $(call stamp,picture_metal)
	@test -f $(FLOW_BUILD)/def/$(METAL_VARIANT)/6_final.def || { echo "no routed DEF of $(METAL_VARIANT)"; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_BUILD)/def/$(METAL_VARIANT)/6_final.def USED_FILE=$(METAL_ECO)/used.txt \
	  IMAGE_FILE=$(METAL_PICTURE) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/picture_metal.tcl

# Release 1.4's GDS held to its recorded content sum
release-check-metal: $(METAL_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.4,runs/release_1.4_gds.sum,$(METAL_RESULTS)/esc_chip.gds)

# The change and its own checks on release 1.3's chip, then the stock final
# steps and the GDS rules as for every variant.
metal: metal-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(METAL_VARIANT) final

ifeq ($(FLOW_VARIANT),$(METAL_VARIANT))
METAL_RUN = $(call LAYOUT_RUN,$(PROJECT_DIR)/flow/$(1)) > $(METAL_ECO)/$(basename $(1)).log 2>&1 || \
            { tail -20 $(METAL_ECO)/$(basename $(1)).log; exit 1; }

$(FLOW_RESULTS)/5_route.odb: $(METAL_START_DEF) $(METAL_ECO)/gates.tcl $(call stamp,metal_stage)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	rm -f $(METAL_ECO)/exclude.txt
	@for round in 1 2 3 4 5 6; do \
	  DEF_FILE=$(METAL_START_DEF) METAL_START_SPEF=$(SPARE_RESULTS)/6_final.spef METAL_LIBS="$(KIT_LIBS)" \
	    METAL_GATES=$(METAL_ECO)/gates.tcl METAL_REPORT=$(FLOW_REPORTS)/metal_eco.rpt \
	    METAL_NETS=$(METAL_ECO)/nets.txt METAL_USED=$(METAL_ECO)/used.txt METAL_EXCLUDE=$(METAL_ECO)/exclude.txt \
	    METAL_PATCHED_DEF=$(METAL_ECO)/patched.def $(call METAL_RUN,metal_eco.tcl); \
	  if DEF_FILE=$(METAL_ECO)/patched.def NETS_FILE=$(METAL_ECO)/nets.txt ROUTED_DEF=$(METAL_ECO)/routed.def \
	       REPORT_FILE=$(FLOW_REPORTS)/metal_route.rpt \
	       $(call LAYOUT_RUN,$(PROJECT_DIR)/flow/metal_route.tcl) > $(METAL_ECO)/metal_route.log 2>&1; then \
	    echo "Round $$round routed"; exit 0; \
	  fi; \
	  blocked=$$(grep -o 'No access point for [^ /]*' $(METAL_ECO)/metal_route.log | awk '{print $$5}' | sort -u); \
	  if [ -z "$$blocked" ]; then tail -20 $(METAL_ECO)/metal_route.log; exit 1; fi; \
	  echo "Round $$round: no pin access on $$blocked"; \
	  echo "$$blocked" >> $(METAL_ECO)/exclude.txt; \
	done; echo "no route after 6 rounds"; exit 1
	$(PYTHON_EXE) scripts/splice_def.py $(METAL_ECO)/patched.def $(METAL_ECO)/routed.def \
	  $(METAL_ECO)/nets.txt -o $(METAL_ECO)/spliced.def
	METAL_CHECK_DEF=$(METAL_ECO)/spliced.def METAL_SDC=$(SPARE_RESULTS)/6_final.sdc \
	  METAL_USED=$(METAL_ECO)/used.txt METAL_CHECK_REPORT=$(FLOW_REPORTS)/metal_check.rpt \
	  METAL_ODB=$@ $(call METAL_RUN,metal_check.tcl)
	cp $(SPARE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_REPORTS)/metal_route_drc.rpt $(FLOW_REPORTS)/5_route_drc.rpt
	sed -n '/^  Spare cells used/,/^PASS/p' $(FLOW_REPORTS)/metal_eco.rpt
	cat $(FLOW_REPORTS)/metal_check.rpt
endif

# ------------------------------------------------------------------------------
# Release 1.5: power recovery on release 1.4's function
# ------------------------------------------------------------------------------

# Release 1.4's sources with the power patch applied after its patches. The
# design file points into the copy, at the grade's period and constraints,
# with the low-power variant's flow configuration.
LOWPOWER_PATCHES = $(METAL_PATCHES) eco/low_power.patch
LOWPOWER_SOURCES = $(METAL_SOURCES) eco/low_power.patch flow/config_lowpower.mk
LOWPOWER_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(LOWPOWER_VARIANT)

.PHONY: lowpower-source lowpower reset-sim-lowpower release-check-lowpower lowpower-early

$(eval $(call stamp_rule,lowpower_source,$(LOWPOWER_SOURCES)))

lowpower-source: $(LOWPOWER_DIR)/design.json

$(LOWPOWER_DIR)/design.json: $(GRADE_DIR)/design.json $(call stamp,lowpower_source)
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)/tests/cases
	cp -r rtl tb design.json $(LOWPOWER_SRC)/
	cp tests/cases/bench_runs.txt $(LOWPOWER_SRC)/tests/cases/
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -p1 --batch -d $(LOWPOWER_SRC) < $$patch || exit 1; \
	done
	$(PYTHON_EXE) scripts/grade_design.py $(LOWPOWER_SRC)/design.json \
	  --source $(patsubst $(PROJECT_DIR)/%,%,$(LOWPOWER_SRC)) --period $(GRADE_PERIOD) \
	  --config flow/config_lowpower.mk --sdc $(patsubst $(PROJECT_DIR)/%,%,$(GRADE_SDC)) --output $@

# Four-state run of release 1.5's RTL, from the joined RTL patches as for
# release 1.4
LOWPOWER_RTL_PATCHES = $(METAL_RTL_PATCHES) eco/low_power.patch

reset-sim-lowpower: $(LOWPOWER_DIR)/design.json
	cat $(LOWPOWER_RTL_PATCHES) > $(LOWPOWER_DIR)/rtl.patch
	tools/reset_sim.sh $(LOWPOWER_DIR)/rtl.patch reset_lowpower
	@diff -r $(SIM_BUILD)/reset_lowpower/rtl $(LOWPOWER_SRC)/rtl > /dev/null || \
	  { echo "FAIL the reset run's RTL differs from $(LOWPOWER_SRC)/rtl"; exit 1; }
	@echo "PASS the reset run's RTL is release 1.5's"

# Release 1.5 from its synthesis to the chip GDS
lowpower: lowpower-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LOWPOWER_VARIANT) final

# The early sign-off on the placed chip
lowpower-early: lowpower-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LOWPOWER_VARIANT) place
	signoff run signoff/esc_chip_lowpower.toml --early $(FLOW_BUILD)/def/$(LOWPOWER_VARIANT)/3_place.def

# Release 1.5's GDS held to its recorded content sum
release-check-lowpower: $(LOWPOWER_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.5,runs/release_1.5_gds.sum,$(LOWPOWER_RESULTS)/esc_chip.gds)

# ------------------------------------------------------------------------------
# Release 1.6: the 175 MHz grade of release 1.5
# ------------------------------------------------------------------------------

# Release 1.5's sources with the grade patch applied after its patches. The
# constraints are the grade's with the CLK period of 5.714 ns and the SRAM
# read's two-cycle path (constraints/esc_chip_read_175.sdc) added.
G175_PATCHES = $(LOWPOWER_PATCHES) eco/grade175.patch eco/grade175_hold.patch
G175_SOURCES = $(LOWPOWER_SOURCES) eco/grade175.patch eco/grade175_hold.patch flow/config_175.mk constraints/esc_chip_func.sdc \
               constraints/esc_chip_read_175.sdc
G175_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(G175_VARIANT)

.PHONY: grade175-source grade175 reset-sim-175 release-check-175 grade175-early

$(eval $(call stamp_rule,grade175_source,$(G175_SOURCES)))

grade175-source: $(G175_DIR)/design.json

$(G175_DIR)/design.json: $(GRADE_DIR)/design.json $(call stamp,grade175_source)
	rm -rf $(G175_SRC)
	mkdir -p $(G175_SRC)/tests/cases
	cp -r rtl tb design.json $(G175_SRC)/
	cp tests/cases/bench_runs.txt $(G175_SRC)/tests/cases/
	for patch in $(G175_PATCHES); do \
	  patch -p1 --batch -d $(G175_SRC) < $$patch || exit 1; \
	done
	sed -e 's/^set clk_period 6\.6667$$/set clk_period $(G175_PERIOD)/' constraints/esc_chip_func.sdc > $(G175_SDC)
	@test "$$(grep -c '^set clk_period $(G175_PERIOD)$$' $(G175_SDC))" = 1 || \
	  { echo "$(G175_SDC) does not set the CLK period to $(G175_PERIOD) once"; exit 1; }
	cat constraints/esc_chip_read_175.sdc >> $(G175_SDC)
	$(PYTHON_EXE) scripts/grade_design.py $(G175_SRC)/design.json \
	  --source $(patsubst $(PROJECT_DIR)/%,%,$(G175_SRC)) --period $(G175_PERIOD) \
	  --config flow/config_175.mk --sdc $(patsubst $(PROJECT_DIR)/%,%,$(G175_SDC)) --output $@

# Four-state run of release 1.6's RTL, from the rtl/ parts of its patches
G175_RTL_PATCHES = $(LOWPOWER_RTL_PATCHES) eco/grade175.patch eco/grade175_hold.patch

reset-sim-175: $(G175_DIR)/design.json
	cat $(G175_RTL_PATCHES) | awk '/^diff /{ keep = ($$3 ~ /^a\/rtl\//) } /^--- /{ keep = ($$2 ~ /^a\/rtl\//) } keep' \
	  > $(G175_DIR)/rtl.patch
	tools/reset_sim.sh $(G175_DIR)/rtl.patch reset_175
	@diff -r $(SIM_BUILD)/reset_175/rtl $(G175_SRC)/rtl > /dev/null || \
	  { echo "FAIL the reset run's RTL differs from $(G175_SRC)/rtl"; exit 1; }
	@echo "PASS the reset run's RTL is release 1.6's"

# Release 1.6 from its synthesis to the chip GDS
grade175: grade175-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(G175_VARIANT) final

# The early sign-off on the placed chip
grade175-early: grade175-source
	$(MAKE) --no-print-directory FLOW_VARIANT=$(G175_VARIANT) place
	signoff run signoff/esc_chip_175.toml --early $(FLOW_BUILD)/def/$(G175_VARIANT)/3_place.def

# The read rule of the two-cycle SRAM read is an assertion in esc_bank,
# which every bench run carries. Each case under tests/cases/read_rule_*
# patches a copy of release 1.6's sources with a schedule that breaks the
# rule; the bench must then fail with the message its expected.txt names.
READ_RULE_CASES = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/read_rule_*))

.PHONY: read-rule-cases

read-rule-cases: $(G175_DIR)/design.json
	@test -n "$(READ_RULE_CASES)" || { echo "no cases under tests/cases/read_rule_*"; exit 1; }
	@for case in $(READ_RULE_CASES); do \
	  name=$$(basename $$case); copy=$(BUILD_DIR)/read_rule_cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(G175_SRC) $$copy/src; \
	  patch -p1 --batch -d $$copy/src < $$case/new.patch > $$copy/patch.log 2>&1 || \
	    { echo "$$name: the patch does not apply, see $$copy/patch.log"; exit 1; }; \
	  if BENCH_SOURCES=$$copy/src BENCH_BUILD=$$copy/bench BENCH_STOP=1 BENCH_PERIOD=$(G175_PERIOD) \
	       tools/bench_sim.sh > $$copy/bench.log 2>&1; then \
	    echo "$$name: the bench passed a schedule that breaks the read rule"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$copy/bench/*.log || \
	    { echo "$$name: the bench failed, but not on the read rule, see $$copy/bench.log"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -h -m 1 -f $$case/expected.txt $$copy/bench/*.log | head -n 1)"; \
	done

# The datapath reset holds of release 1.6, seen inside the RTL: every bench
# run with tb/esc_hold_probe.sv as a second top, which must see a datapath
# reset with a queued write. Each case under tests/cases/hold_probe_* patches
# a copy of release 1.6's sources with a hold taken out, and the probe must
# then fail with the message its expected.txt names.
HOLD_PROBE_BUILD = $(BUILD_DIR)/hold_probe
HOLD_PROBE_CASES = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/hold_probe_*))
HOLD_PROBE_RUN   = BENCH_PERIOD=$(G175_PERIOD) BENCH_PROBES=tb/esc_hold_probe.sv tools/bench_sim.sh

.PHONY: hold-probe hold-probe-cases

hold-probe: $(G175_DIR)/design.json
	@rm -rf $(HOLD_PROBE_BUILD)/runs; mkdir -p $(HOLD_PROBE_BUILD)
	@BENCH_SOURCES=$(G175_SRC) BENCH_BUILD=$(HOLD_PROBE_BUILD)/runs $(HOLD_PROBE_RUN) > $(HOLD_PROBE_BUILD)/runs.log 2>&1; \
	status=$$?; tail -n 1 $(HOLD_PROBE_BUILD)/runs.log; grep -h '^HOLD PROBE' $(HOLD_PROBE_BUILD)/runs/*.log; \
	test $$status = 0 || { grep ' FAIL ' $(HOLD_PROBE_BUILD)/runs.log; exit 1; }
	@grep -q '^HOLD PROBE: .* queued write landed in C + 42' $(HOLD_PROBE_BUILD)/runs/*.log || \
	  { echo "FAIL no datapath reset with a queued write was seen"; exit 1; }

hold-probe-cases: $(G175_DIR)/design.json
	@test -n "$(HOLD_PROBE_CASES)" || { echo "no cases under tests/cases/hold_probe_*"; exit 1; }
	@for case in $(HOLD_PROBE_CASES); do \
	  name=$$(basename $$case); copy=$(HOLD_PROBE_BUILD)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(G175_SRC) $$copy/src; \
	  patch -p1 --batch -d $$copy/src < $$case/new.patch > $$copy/patch.log 2>&1 || \
	    { echo "$$name: the patch does not apply, see $$copy/patch.log"; exit 1; }; \
	  if BENCH_SOURCES=$$copy/src BENCH_BUILD=$$copy/bench BENCH_STOP=1 $(HOLD_PROBE_RUN) > $$copy/bench.log 2>&1; then \
	    echo "$$name: the probe passed a copy without the hold"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$copy/bench/*.log || \
	    { echo "$$name: the bench failed, but not on the hold, see $$copy/bench.log"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -h -m 1 -f $$case/expected.txt $$copy/bench/*.log | head -n 1)"; \
	done

# Release 1.6's GDS held to its recorded content sum
release-check-175: $(G175_RESULTS)/esc_chip.gds
	$(call RELEASE_GDS_CHECK,1.6,runs/release_1.6_gds.sum,$(G175_RESULTS)/esc_chip.gds)

# ------------------------------------------------------------------------------
# Wire RC per layer
# ------------------------------------------------------------------------------

# Fits each routing layer's resistance and capacitance, and each via's
# resistance, to the sign-off's extraction of release 1.5's routed chip, and
# writes flow/layer_rc.tcl for the grade175 layout's estimates, with the slow
# corner's values for both corners (floorplan datasheet, section 11). Each case under
# tests/cases/layer_rc_* edits a copy of the inputs with the sed scripts it
# holds, named after the input they edit, and must fail on the line its
# expected.txt names.
.PHONY: layer-rc layer-rc-cases

LAYER_RC_DEF     ?= $(FLOW_BUILD)/def/lowpower/6_final.def
LAYER_RC_SPEFS   ?= $(BUILD_DIR)/signoff/esc_chip_lowpower/parasitics
LAYER_RC_CORNERS  = slow=slow_1p08V_125C.spef fast=fast_1p32V_m40C.spef
LAYER_RC_INPUTS   = $(LAYER_RC_DEF) $(addprefix $(LAYER_RC_SPEFS)/,$(foreach item,$(LAYER_RC_CORNERS),$(lastword $(subst =, ,$(item)))))
LAYER_RC_CASES    = $(BUILD_DIR)/layer_rc/cases
LAYER_RC_ARGS     = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                    --platform $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
                    --source "the sign-off's extraction of release 1.5's routed chip" --only slow

define LAYER_RC_INPUTS_CHECK
	@for input in $(LAYER_RC_INPUTS); do \
	  test -f $$input || { echo "$$input is missing"; exit 1; }; \
	done
endef

layer-rc:
	$(LAYER_RC_INPUTS_CHECK)
	mkdir -p $(BUILD_DIR)/layer_rc
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/layer_rc.py $(LAYER_RC_ARGS) --def $(LAYER_RC_DEF) \
	  $(foreach item,$(LAYER_RC_CORNERS),--spef $(firstword $(subst =, ,$(item)))=$(LAYER_RC_SPEFS)/$(lastword $(subst =, ,$(item)))) \
	  --tcl $(PROJECT_DIR)/flow/layer_rc.tcl > $(BUILD_DIR)/layer_rc/fit.txt || \
	  { cat $(BUILD_DIR)/layer_rc/fit.txt; exit 1; }
	cat $(BUILD_DIR)/layer_rc/fit.txt

layer-rc-cases:
	$(LAYER_RC_INPUTS_CHECK)
	@for case in $(PROJECT_DIR)/tests/cases/layer_rc_*; do \
	  name=$$(basename $$case); copy=$(LAYER_RC_CASES)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for input in $(LAYER_RC_INPUTS); do \
	    edit=$$case/$$(basename $$input).sed; \
	    if [ -f $$edit ]; then sed -f $$edit $$input > $$copy/$$(basename $$input) || exit 1; \
	    else ln -s $$input $$copy/$$(basename $$input); fi; \
	  done; \
	  if $(PYTHON_EXE) $(PROJECT_DIR)/scripts/layer_rc.py $(LAYER_RC_ARGS) --def $$copy/$(notdir $(LAYER_RC_DEF)) \
	       $(foreach item,$(LAYER_RC_CORNERS),--spef $(firstword $(subst =, ,$(item)))=$$copy/$(lastword $(subst =, ,$(item)))) \
	       --tcl $$copy/layer_rc.tcl > $$copy.log 2>&1; then \
	    echo "$$name: the fit passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$copy.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 '^FAIL' $$copy.log)"; \
	  rm -rf $$copy; \
	done

# The sign-off's and the flow's setup slack on the sign-off's 20 worst
# register-to-register endpoints of a variant's routed chip, at the slow
# corner: under
# the sign-off's own extraction, the flow's extraction as the repair after
# routing took it up to release 1.5 (extract), and that extraction with the
# capacitance scaled as release 1.6's repair takes it (scaled).
# SLACK_SKIP leaves out endpoints that match it, such as the SRAM read
# registers, whose nets are short.
SLACK_SIGNOFF ?= $(BUILD_DIR)/signoff/esc_chip_$(FLOW_VARIANT)
SLACK_SKIP    ?=
SLACK_COMPARE  = $(BUILD_DIR)/slack_compare/$(FLOW_VARIANT)$(if $(SLACK_SKIP),_skip)

.PHONY: slack-compare

slack-compare:
	@test -f $(SLACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef || \
	  { echo "$(SLACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef is missing"; exit 1; }
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "$(FLOW_RESULTS)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(SLACK_COMPARE)
	@for mode in signoff extract scaled; do \
	  LAYER_RC_MODE=$$mode LAYER_RC_REGISTERS=1 LAYER_RC_SKIP='$(SLACK_SKIP)' LAYER_RC_ENDS=$(SLACK_COMPARE)/ends.txt \
	  LAYER_RC_OUT=$(SLACK_COMPARE)/compare_$$mode.txt LAYER_RC_ODB=$(FLOW_RESULTS)/6_final.odb \
	  LAYER_RC_SDC=$(abspath $(FLOW_SDC)) LAYER_RC_SPEF=$(SLACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(call LAYOUT_RUN,$(PROJECT_DIR)/flow/layer_rc_compare.tcl) > $(SLACK_COMPARE)/$$mode.log 2>&1 || \
	    { grep -h '^FAIL' $(SLACK_COMPARE)/$$mode.log || tail -n 5 $(SLACK_COMPARE)/$$mode.log; exit 1; }; \
	done
	@for mode in extract scaled; do \
	  paste $(SLACK_COMPARE)/compare_signoff.txt $(SLACK_COMPARE)/compare_$$mode.txt | grep -v '^#' | \
	  awk -v mode=$$mode '$$1 != $$6 { print "FAIL endpoints differ: " $$1 " " $$6; bad = 1 } \
	    { n++; s += $$2; f += $$7; d += $$7 - $$2; if ($$7 - $$2 > m) m = $$7 - $$2 } \
	    END { if (bad || n != 20) exit 1; \
	          printf "%-8s %d register endpoints: sign-off mean slack %.3f ns, flow %.3f ns, flow minus sign-off %+.3f ns mean, %+.3f ns at most\n", \
	            mode, n, s / n, f / n, d / n, m }' || exit 1; \
	done

# ------------------------------------------------------------------------------
# Port comparison of two releases
# ------------------------------------------------------------------------------

# Release 1.5 must show release 1.4's value on every port in every cycle of
# every bench run. Both copies run under one top that drives the pins from
# the reference and compares the outputs of the two. Each run takes one
# thread, and the pair runs at about half the pace of one chip.
PORT_REF    ?= $(METAL_SRC)
PORT_NEW    ?= $(LOWPOWER_SRC)
PORT_PERIOD ?= $(GRADE_PERIOD)
PORT_JOBS   ?= 4
PORT_BUILD   = $(BUILD_DIR)/port_compare
PORT_CASES   = $(sort $(wildcard $(PROJECT_DIR)/tests/cases/port_compare_*))
PORT_RUN     = PORT_PERIOD=$(PORT_PERIOD) JOBS=$(PORT_JOBS) BUILD_THREADS=1 PYTHON_EXE=$(PYTHON_EXE) \
               tests/port_compare/compare.sh

.PHONY: port-compare port-compare-cases

port-compare: $(METAL_DIR)/design.json $(LOWPOWER_DIR)/design.json
	@mkdir -p $(PORT_BUILD)
	@$(PORT_RUN) $(PORT_REF) $(PORT_NEW) $(PORT_BUILD)/pair > $(PORT_BUILD)/pair.log 2>&1; \
	status=$$?; \
	grep '^first mismatch\|^FAIL\|^PASS' $(PORT_BUILD)/pair.log || tail -n 5 $(PORT_BUILD)/pair.log; \
	exit $$status

# Every case under tests/cases/port_compare_* patches the new side of a
# comparison of a release with itself (release 1.4 unless PORT_CASE_SRC
# names another), which must then fail on the item that its expected.txt
# names.
PORT_CASE_SRC ?= $(METAL_SRC)

port-compare-cases: $(METAL_DIR)/design.json
	@test -n "$(PORT_CASES)" || { echo "no cases under tests/cases/port_compare_*"; exit 1; }
	@mkdir -p $(PORT_BUILD)
	@for case in $(PORT_CASES); do \
	  name=$$(basename $$case); log=$(PORT_BUILD)/$$name.log; \
	  if BENCH_STOP=1 $(PORT_RUN) $(PORT_CASE_SRC) $(PORT_CASE_SRC) $(PORT_BUILD)/$$name $$case/new.patch \
	       > $$log 2>&1; then \
	    echo "$$name: the comparison passed a bad copy"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$log || \
	    { echo "$$name: failed, but not on the expected item, see $$log"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 -f $$case/expected.txt $$log)"; \
	done

# Release 1.6 against release 1.5 at 5.714 ns, and the cases on release 1.6
.PHONY: port-compare-175 port-compare-cases-175

port-compare-175: $(LOWPOWER_DIR)/design.json $(G175_DIR)/design.json
	@$(MAKE) --no-print-directory port-compare PORT_REF=$(LOWPOWER_SRC) PORT_NEW=$(G175_SRC) \
	  PORT_PERIOD=$(G175_PERIOD) PORT_BUILD=$(BUILD_DIR)/port_compare_175

port-compare-cases-175: $(G175_DIR)/design.json
	@$(MAKE) --no-print-directory port-compare-cases PORT_CASE_SRC=$(G175_SRC) \
	  PORT_PERIOD=$(G175_PERIOD) PORT_BUILD=$(BUILD_DIR)/port_compare_175

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Splits the sign-off power run's own per-instance result by class, clock
# domain, unit and register group. Each case under tests/cases/power_breakdown_*
# edits a copy of the run's inputs with the sed scripts it holds, named after
# the input they edit, and must fail on the line its expected.txt names.
.PHONY: power-breakdown power-breakdown-cases

POWER_RUN    ?= build/signoff_power
POWER_INPUTS  = power/instances.tsv activity/activity.tcl layout/final.v report.json
POWER_CASES   = $(BUILD_DIR)/power_breakdown_cases

define POWER_INPUTS_CHECK
	@for input in $(POWER_INPUTS); do \
	  test -f $(POWER_RUN)/$$input || { echo "$(POWER_RUN)/$$input is missing"; exit 1; }; \
	done
endef

power-breakdown:
	$(POWER_INPUTS_CHECK)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/power_breakdown.py $(POWER_RUN)

power-breakdown-cases:
	$(POWER_INPUTS_CHECK)
	@for case in $(PROJECT_DIR)/tests/cases/power_breakdown_*; do \
	  name=$$(basename $$case); copy=$(POWER_CASES)/$$name; \
	  rm -rf $$copy; \
	  for input in $(POWER_INPUTS); do \
	    mkdir -p $$copy/$$(dirname $$input); \
	    edit=$$case/$$(basename $$input).sed; \
	    if [ -f $$edit ]; then sed -f $$edit $(POWER_RUN)/$$input > $$copy/$$input || exit 1; \
	    else ln -s $(abspath $(POWER_RUN))/$$input $$copy/$$input; fi; \
	  done; \
	  if $(PYTHON_EXE) $(PROJECT_DIR)/scripts/power_breakdown.py $$copy > $$copy.log 2>&1; then \
	    echo "$$name: the breakdown passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $$copy.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 '^FAIL' $$copy.log)"; \
	done

# ------------------------------------------------------------------------------
# Stage power on the workload
# ------------------------------------------------------------------------------

# The flow's own power report of a stage's database (after the clock tree by
# default), with each pin's activity taken from a sign-off power run's
# workload. Each case under tests/cases/power_report_* holds an activity
# file that must make the report fail on the line its expected.txt names.
.PHONY: power-report power-report-cases

POWER_STAGE    ?= 4_cts
POWER_ACTIVITY ?= $(BUILD_DIR)/signoff/esc_chip_$(FLOW_VARIANT)/activity/activity.tcl
POWER_REPORT    = ODB_FILE=$(FLOW_RESULTS)/$(POWER_STAGE).odb MODE_SDC=$(abspath $(FLOW_SDC)) \
                  $(call LAYOUT_RUN,$(FLOW_SCRIPTS)report_power.tcl)

power-report:
	@test -f $(FLOW_RESULTS)/$(POWER_STAGE).odb || { echo "$(FLOW_RESULTS)/$(POWER_STAGE).odb is missing"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "$(POWER_ACTIVITY) is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	ACTIVITY_FILE=$(POWER_ACTIVITY) REPORT_FILE=$(FLOW_REPORTS)/power_$(POWER_STAGE).rpt \
	  $(POWER_REPORT) > $(FLOW_REPORTS)/power_$(POWER_STAGE).log 2>&1 || \
	  { grep -h 'FAIL\|Error' $(FLOW_REPORTS)/power_$(POWER_STAGE).log; exit 1; }
	cat $(FLOW_REPORTS)/power_$(POWER_STAGE).rpt

power-report-cases:
	@test -f $(FLOW_RESULTS)/$(POWER_STAGE).odb || { echo "$(FLOW_RESULTS)/$(POWER_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	@for case in $(PROJECT_DIR)/tests/cases/power_report_*; do \
	  name=$$(basename $$case); \
	  if ACTIVITY_FILE=$$case/activity.tcl REPORT_FILE=$(FLOW_REPORTS)/$$name.rpt \
	       $(POWER_REPORT) > $(FLOW_REPORTS)/$$name.log 2>&1; then \
	    echo "$$name: the report passed a bad input"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(FLOW_REPORTS)/$$name.log || \
	    { echo "$$name: failed, but not on the expected item"; exit 1; }; \
	  echo "$$name: failed as expected, $$(grep -m 1 FAIL $(FLOW_REPORTS)/$$name.log)"; \
	done
