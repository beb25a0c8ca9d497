# ==========================================================================
# Makefile    Build and run the Murphi models
# ==========================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
MODELS  := ownership

RUMUR   ?= rumur
CC      ?= cc
RFLAGS  := --threads $(THREADS) --value-type int16_t --pack-state off
CFLAGS  := -O2 -mcx16

.PHONY: all clean $(MODELS)

all: $(MODELS)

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

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
