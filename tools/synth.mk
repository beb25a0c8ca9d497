# ==============================================================================
# synth.mk    Synthesis, netlist timing and equivalence on gatesyn and eqcheck
# ==============================================================================

BUILD_DIR      ?= build
SYNTH_THREADS  ?= 4

KIT_REF        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW        := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW      := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_LIST       ?= rtl/files.f
RTL_FILES       = $(shell sed -e 's|//.*||' $(RTL_LIST))
FUNC_SDC       ?= constraints/esc_chip_func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LINES builds another size beside the RTL default, in a folder of its own
LINES          ?=
SYNTH_DIR      ?= $(BUILD_DIR)/synth$(if $(LINES),/lines$(LINES))
SYNTH_NETLIST  ?= $(SYNTH_DIR)/esc_chip.v
SYNTH_INPUTS    = tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC)

# Folder, then LINES (empty for the RTL default)
define synthesize
	mkdir -p $(1)
	gatesyn --run-record $(1)/synth.run.json tools/synth.tcl \
	    $(RTL_LIST) $(FUNC_SDC) $(1) "$(2)" $(SYNTH_THREADS) \
	    2> $(1)/synth.log || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
	cat $(1)/esc_chip.area.txt
endef

.PHONY: synth synth-timing eqv eqv-cases eco-synth grade-synth eqv-eco eqv-eco-cases eqv-grade eqv-spare \
        metal-synth eqv-metal-synth eqv-metal lowpower-synth eqv-lowpower-synth eqv-lowpower eqv-lowpower-metal \
        grade175-synth eqv-175-synth eqv-175

synth: $(SYNTH_DIR)/esc_chip.v

$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS)))

$(SYNTH_DIR)/esc_chip.v: $(call stamp,synth)
	$(call synthesize,$(SYNTH_DIR),$(LINES))

# The ECO's patched copy of the RTL, synthesized by the same script
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DIR)/design.json $(call stamp,synth)
	mkdir -p $(@D)
	cd $(ECO_SRC) && gatesyn --run-record $(abspath $(@D))/synth.run.json $(PROJECT_DIR)/tools/synth.tcl \
	    rtl/files.f $(abspath $(FUNC_SDC)) $(abspath $(@D)) "" $(SYNTH_THREADS) \
	    2> $(abspath $(@D))/synth.log || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	cat $(@D)/esc_chip.area.txt

# The 160 MHz grade's patched copy, synthesized by the same script at the
# grade's period
grade-synth: $(GRADE_SYNTH)

$(GRADE_SYNTH): $(GRADE_DIR)/design.json $(call stamp,synth)
	mkdir -p $(@D)
	cd $(GRADE_SRC) && gatesyn --run-record $(abspath $(@D))/synth.run.json $(PROJECT_DIR)/tools/synth.tcl \
	    rtl/files.f $(abspath $(GRADE_SDC)) $(abspath $(@D)) "" $(SYNTH_THREADS) \
	    2> $(abspath $(@D))/synth.log || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	cat $(@D)/esc_chip.area.txt

# Release 1.4's patched copy, synthesized by the same script at the grade's
# period
metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): $(METAL_DIR)/design.json $(call stamp,synth)
	mkdir -p $(@D)
	cd $(METAL_SRC) && gatesyn --run-record $(abspath $(@D))/synth.run.json $(PROJECT_DIR)/tools/synth.tcl \
	    rtl/files.f $(abspath $(GRADE_SDC)) $(abspath $(@D)) "" $(SYNTH_THREADS) \
	    2> $(abspath $(@D))/synth.log || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	cat $(@D)/esc_chip.area.txt

# Release 1.5's patched copy, synthesized by the same script at the grade's
# period. The clock gates are the RTL's own wrapper instances.
lowpower-synth: $(LOWPOWER_SYNTH)

$(LOWPOWER_SYNTH): $(LOWPOWER_DIR)/design.json $(call stamp,synth)
	mkdir -p $(@D)
	cd $(LOWPOWER_SRC) && gatesyn --run-record $(abspath $(@D))/synth.run.json $(PROJECT_DIR)/tools/synth.tcl \
	    rtl/files.f $(abspath $(GRADE_SDC)) $(abspath $(@D)) "" $(SYNTH_THREADS) \
	    2> $(abspath $(@D))/synth.log || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	cat $(@D)/esc_chip.area.txt

# Release 1.6's patched copy at its own period, with the two-cycle SRAM read
# in its constraints
grade175-synth: $(G175_SYNTH)

$(G175_SYNTH): $(G175_DIR)/design.json $(call stamp,synth)
	mkdir -p $(@D)
	cd $(G175_SRC) && gatesyn --run-record $(abspath $(@D))/synth.run.json $(PROJECT_DIR)/tools/synth.tcl \
	    rtl/files.f $(abspath $(G175_SDC)) $(abspath $(@D)) "" $(SYNTH_THREADS) \
	    2> $(abspath $(@D))/synth.log || { tail -20 $(abspath $(@D))/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	cat $(@D)/esc_chip.area.txt

# Sizing runs, such as make synth-lines-48
synth-lines-%: $(BUILD_DIR)/synth/lines%/esc_chip.v
	@true

.PRECIOUS: $(BUILD_DIR)/synth/lines%/esc_chip.v

$(BUILD_DIR)/synth/lines%/esc_chip.v: $(call stamp,synth)
	$(call synthesize,$(BUILD_DIR)/synth/lines$*,$*)

# ------------------------------------------------------------------------------
# Netlist timing, slow corner, ideal clocks
# ------------------------------------------------------------------------------

TIMING_NETLIST ?= $(SYNTH_NETLIST)

synth-timing: $(TIMING_NETLIST)
	NETLIST=$(TIMING_NETLIST) SDC=$(FUNC_SDC) REPORT_DIR=$(dir $(TIMING_NETLIST)) \
	STDCELL_LIB=$(STDCELL_SLOW) IO_LIB=$(IO_SLOW) SRAM_LIB=$(SRAM_SLOW) \
	    sta -no_splash -exit flow/synth_timing.tcl > $(dir $(TIMING_NETLIST))timing.log 2>&1
	cat $(dir $(TIMING_NETLIST))timing_summary.txt

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

EQV_NETLIST    ?= $(SYNTH_NETLIST)
EQV_DIR        ?= $(BUILD_DIR)/eqv
EQV_LINES      ?= $(LINES)
EQV_WALL_S     ?= 3600
EQV_THREADS    ?= 4
EQV_EDIT       ?=

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. The job holds
# scan_en and test_mode at 0, where the stitched scan outputs are low like the
# RTL's.
#
# The I/O library is left out, because eqcheck keeps its pads as black boxes
# that the held ports cannot pass. Both designs read the stand-in pads instead,
# and the netlist copy names each pad pad_x.u_cell, since eqcheck refuses a
# module instance with a / in its name.
EQV_PADS       := tools/eqv_pads.v

eqv: $(EQV_NETLIST)
	rm -rf $(EQV_DIR) && mkdir -p $(EQV_DIR)/in
	gatesyn ref --top esc_chip --lib $(STDCELL_SLOW) --lib $(SRAM_SLOW) \
	    $(if $(EQV_LINES),-G LINES=$(EQV_LINES)) --all-boxes \
	    --findings $(EQV_DIR)/in/ref.findings -o $(EQV_DIR)/in/ref.v $(EQV_PADS) $(RTL_FILES) \
	    2> $(EQV_DIR)/ref.log || { tail -20 $(EQV_DIR)/ref.log; exit 1; }
	cp $(EQV_PADS) $(EQV_DIR)/in/pads.v
	sed -e 's|^\( *sg13g2_IOPad[A-Za-z0-9]* \\[^ /]*\)/u_cell |\1.u_cell |' \
	    $(if $(EQV_EDIT),-f $(EQV_EDIT)) $(EQV_NETLIST) > $(EQV_DIR)/in/net.v
	sed -e 's|@STDCELL@|$(STDCELL_SLOW)|; s|@SRAM@|$(SRAM_SLOW)|' \
	    -e 's|@WALL@|$(EQV_WALL_S)|; s|@THREADS@|$(EQV_THREADS)|' \
	    tools/eqv_job.yaml > $(EQV_DIR)/job.yaml
	cd $$(realpath $(EQV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -20 eqcheck.out; exit $$status

# The ECO's final netlist against the patched RTL
eqv-eco:
	$(MAKE) --no-print-directory eqv EQV_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(ECO_VARIANT)/6_final.v \
	  RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_eco

# The grade's final netlist against its own RTL
eqv-grade:
	$(MAKE) --no-print-directory eqv EQV_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(GRADE_VARIANT)/6_final.v \
	  RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_grade

# The spare chip's final netlist, spares included, against the grade's RTL
eqv-spare:
	$(MAKE) --no-print-directory eqv EQV_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(SPARE_VARIANT)/6_final.v \
	  RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_spare

# Release 1.4's synthesized netlist against its own RTL. The inner make sees
# the copy's RTL list, which would rewrite the source and synthesis stamps and
# rebuild the grade, so it must take the netlist as it stands (-o).
eqv-metal-synth: $(METAL_SYNTH)
	$(MAKE) --no-print-directory -o $(METAL_SYNTH) eqv EQV_NETLIST=$(METAL_SYNTH) \
	  RTL_FILES="$(addprefix $(METAL_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_metal_synth

# Release 1.4's final netlist, spares used and unused, against its own RTL.
# The metal variant's layout stage writes it, so it is looked for here and
# never built.
METAL_FINAL_NETLIST = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(METAL_VARIANT)/6_final.v

eqv-metal: $(METAL_DIR)/design.json
	@test -f $(METAL_FINAL_NETLIST) || { echo "no final netlist of release 1.4 at $(METAL_FINAL_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -o $(METAL_FINAL_NETLIST) eqv EQV_NETLIST=$(METAL_FINAL_NETLIST) \
	  RTL_FILES="$(addprefix $(METAL_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_metal

# Release 1.5's synthesized netlist against its own RTL, taken as it stands
eqv-lowpower-synth: $(LOWPOWER_SYNTH)
	$(MAKE) --no-print-directory -o $(LOWPOWER_SYNTH) eqv EQV_NETLIST=$(LOWPOWER_SYNTH) \
	  RTL_FILES="$(addprefix $(LOWPOWER_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_lowpower_synth

# Release 1.5's final netlist, spares included, against its own RTL
LOWPOWER_FINAL_NETLIST = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(LOWPOWER_VARIANT)/6_final.v

eqv-lowpower: $(LOWPOWER_DIR)/design.json
	@test -f $(LOWPOWER_FINAL_NETLIST) || { echo "no final netlist of release 1.5 at $(LOWPOWER_FINAL_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -o $(LOWPOWER_FINAL_NETLIST) eqv EQV_NETLIST=$(LOWPOWER_FINAL_NETLIST) \
	  RTL_FILES="$(addprefix $(LOWPOWER_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_lowpower

# Release 1.5's synthesized netlist against release 1.4's RTL. The banks'
# data and address registers hold where release 1.4 reloads them, so the
# SRAM pins differ while a macro is idle, and the proof, which compares the
# macros at their pins, ends NOT-EQUIVALENT there. The port comparison
# (make port-compare) stands in for it.
eqv-lowpower-metal: $(LOWPOWER_SYNTH) $(METAL_DIR)/design.json
	$(MAKE) --no-print-directory -o $(LOWPOWER_SYNTH) eqv EQV_NETLIST=$(LOWPOWER_SYNTH) \
	  RTL_FILES="$(addprefix $(METAL_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_lowpower_metal

# Release 1.6's synthesized and final netlists against its own RTL. Against
# release 1.5's RTL the read timing differs (the read register loads one edge
# later), so no such proof is made; the port comparison stands in for it.
eqv-175-synth: $(G175_SYNTH)
	$(MAKE) --no-print-directory -o $(G175_SYNTH) eqv EQV_NETLIST=$(G175_SYNTH) \
	  RTL_FILES="$(addprefix $(G175_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_175_synth

G175_FINAL_NETLIST = $(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(G175_VARIANT)/6_final.v

eqv-175: $(G175_DIR)/design.json
	@test -f $(G175_FINAL_NETLIST) || { echo "no final netlist of release 1.6 at $(G175_FINAL_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -o $(G175_FINAL_NETLIST) eqv EQV_NETLIST=$(G175_FINAL_NETLIST) \
	  RTL_FILES="$(addprefix $(G175_SRC)/,$(RTL_FILES))" EQV_DIR=$(BUILD_DIR)/eqv_175

# The ECO's final netlist against the released RTL must differ, at the flag
# bit of an engine port.
eqv-eco-cases:
	@if $(MAKE) --no-print-directory eqv EQV_NETLIST=$(FLOW_BUILD)/results/ihp-sg13g2/esc_chip/$(ECO_VARIANT)/6_final.v \
	    EQV_DIR=$(BUILD_DIR)/eqv_eco_released > $(BUILD_DIR)/eqv_eco_released.log 2>&1; then \
	  echo "eco_released: the proof passed the ECO netlist against the released RTL"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BUILD_DIR)/eqv_eco_released/eqcheck.out || \
	  { echo "eco_released: ended without a difference"; exit 1; }
	@grep -q "Found difference for PO: eng[01]_data\[1\]" $(BUILD_DIR)/eqv_eco_released/eqcheck.out || \
	  { echo "eco_released: differs, but not at an engine flag bit"; exit 1; }
	@echo "eco_released: differs as expected, $$(grep -m 1 -o 'Found difference for PO: [^ ]*' $(BUILD_DIR)/eqv_eco_released/eqcheck.out)"

# Every case under tests/cases/eqv_* is a sed edit of the routed netlist,
# which must end in a difference (exit 1) at the point that expected.txt names.
EQV_CASE_NETLIST ?= $(FLOW_RESULTS)/6_final.v

eqv-cases:
	@test -f $(EQV_CASE_NETLIST) || { echo "no routed netlist at $(EQV_CASE_NETLIST)"; exit 1; }
	@for case in tests/cases/eqv_*; do \
	  name=$$(basename $$case); \
	  folder=$(EQV_DIR)_$$name; \
	  if $(MAKE) --no-print-directory eqv EQV_NETLIST=$(EQV_CASE_NETLIST) EQV_EDIT=$$case/edit.sed \
	      EQV_DIR=$$folder > $$folder.log 2>&1; then \
	    echo "$$name: the proof passed the edited netlist"; exit 1; \
	  fi; \
	  grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$folder/eqcheck.out || \
	    { echo "$$name: ended without a difference, see $$folder/eqcheck.out"; exit 1; }; \
	  grep -q -f $$case/expected.txt $$folder/eqcheck.out || \
	    { echo "$$name: differs, but not at the expected point"; exit 1; }; \
	  echo "$$name: differs as expected, $$(grep -m 1 -o 'Found difference for PO: [^ ]*' $$folder/eqcheck.out)"; \
	done
