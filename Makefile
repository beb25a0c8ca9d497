# ==============================================================================
# Makefile    Euxenite-ESC build targets
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   ?= $(PROJECT_DIR)/build

.PHONY: all synth floorplan place timing grid congestion picture model bench early ci-flow floorplan-check ci

all: place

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

timing: $(TIMING_REPORT)
	cat $(TIMING_REPORT)

grid: $(GRID_REPORT)
	tail -2 $(GRID_REPORT)

congestion: $(ROUTE_REPORT)
	head -12 $(ROUTE_REPORT)

PICTURE ?= $(PROJECT_DIR)/doc/placed.png

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(FLOW_CONFIG) DEF_FILE=$(PLACED_DEF) \
	  IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/picture.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK = FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -exit -no_init \
                  -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/check_floorplan.tcl

# The check runs on the placed chip, and then on every bad case under
# tests/cases, each of which must fail.
floorplan-check: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) $(FLOORPLAN_CHECK)
	@for case in $(PROJECT_DIR)/tests/cases/floorplan_*; do \
	  if DEF_FILE=$(PLACED_DEF) EDIT_FILE=$$case/edit.tcl $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/$$(basename $$case).log 2>&1; then \
	    echo "$$(basename $$case): the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q -f $$case/expected.txt $(FLOW_BUILD)/$$(basename $$case).log || \
	    { echo "$$(basename $$case): failed, but not on the expected item"; exit 1; }; \
	  echo "$$(basename $$case): failed as expected"; \
	done

early: $(PLACED_DEF)
	signoff run signoff/esc_chip.toml --early $(PLACED_DEF)

ci-flow: place congestion floorplan-check picture

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off of sources and bench, the full-size flow as far as it goes, the
# early sign-off, the floorplan check and the netlist proof.
ci:
	scripts/ci.sh
