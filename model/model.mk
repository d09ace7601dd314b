# ============================================================================
# model.mk -- build and run the IDE stream models
# ============================================================================

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_DIR    := model
MODEL_BUILD  := build/model
MODEL_NAMES  := ide_messages ide_pipeline

# The message model relies on stuck-state detection for deadlock; the
# pipeline model always has a clock edge enabled and checks drain instead.
MODEL_FLAGS_ide_messages := --deadlock-detection stuck
MODEL_FLAGS_ide_pipeline := --deadlock-detection off

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads 4 --pack-state off $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier prints a progress line every few thousand states, so the log
# keeps them and the console gets the result.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@if ./$< > $(MODEL_BUILD)/$*.log 2>&1 && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	else \
	  grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -60; \
	  echo "model $* FAILED, full log in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
