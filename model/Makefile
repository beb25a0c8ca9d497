# ==========================================================================
# Makefile    Build and run the Murphi models
# ==========================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
MODELS  := ownership pipeline
CASES   := $(notdir $(wildcard ../tests/cases/model_*))

RUMUR   ?= rumur
CC      ?= cc
RFLAGS  := --threads $(THREADS) --value-type int16_t --pack-state off
CFLAGS  := -O2 -mcx16

.PHONY: all cases clean $(MODELS)

all: $(MODELS) cases

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a deadlock or the limit
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -A2 "error trace for" $(BUILD)/$@.log | head -3; \
	  tail -2 $(BUILD)/$@.log; \
	  if [ $$status -eq 124 ]; then echo "$@: over $(LIMIT) s"; fi; \
	  exit $$status

# Each case under tests/cases/model_* edits a model with its mutation.sed,
# and the verifier must then fail on the message in its expected.txt.
$(BUILD)/%.m: ../tests/cases/%/mutation.sed | $(BUILD)
	sed -f $< $(firstword $(subst _, ,$(patsubst model_%,%,$*))).m > $@
	@if cmp -s $@ $(firstword $(subst _, ,$(patsubst model_%,%,$*))).m; then \
	  echo "$*: the mutation changed nothing"; exit 1; fi

$(BUILD)/model_%.c: $(BUILD)/model_%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

cases: $(addprefix $(BUILD)/,$(CASES))
	@for case in $(CASES); do \
	  if timeout $(LIMIT) $(BUILD)/$$case > $(BUILD)/$$case.log 2>&1; then \
	    echo "$$case: the model passed a bad design"; exit 1; \
	  fi; \
	  grep -q -f ../tests/cases/$$case/expected.txt $(BUILD)/$$case.log || \
	    { echo "$$case: failed, but not on the expected property"; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
	rm -f $(addprefix $(BUILD)/,$(CASES) $(CASES:=.m) $(CASES:=.c) $(CASES:=.log))
