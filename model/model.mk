# ============================================================================
# model.mk
# Murphi protocol models, built and run by make model
# ============================================================================

BUILD         ?= build
THREADS       ?= 4
MODEL_DIR     := $(BUILD)/model
MODEL_TIMEOUT ?= 300

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
# The message model idles at rest by design, so only a state with no rule
# left counts as a deadlock. The pipeline model relies on the stuttering check.
MODEL_DEADLOCK_ase_messages := stuck
MODEL_DEADLOCK_ase_pipeline := stuttering

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One verifier at a time, so the thread count stays at THREADS
define run_model
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1).verifier > $(MODEL_DIR)/$(1).log 2>&1 \
	  || { tail -n 60 $(MODEL_DIR)/$(1).log; echo "$(1): error, crash or timeout"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

.PHONY: model

model: $(MODEL_DIR)/ase_messages.verifier $(MODEL_DIR)/ase_pipeline.verifier
	$(call run_model,ase_messages)
	$(call run_model,ase_pipeline)
