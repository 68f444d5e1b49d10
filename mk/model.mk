# ============================================================================
# model.mk : Murphi protocol models and reference model tests
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODELS        := ccr_slot ccr_bank_pipe

# The pipeline model has a clock rule that is always enabled, so its deadlock
# check is the liveness property instead of rumur's stuck-state search.
$(MODEL_DIR)/ccr_slot.c:      MODEL_DEADLOCK := stuck
$(MODEL_DIR)/ccr_bank_pipe.c: MODEL_DEADLOCK := off

$(MODEL_DIR)/%.c: murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	      --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model: $$name"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_DIR)/$$name.log | grep -v '^$$'; \
	  if [ $$status -ne 0 ]; then echo "model: $$name failed, trace in $(MODEL_DIR)/$$name.log"; exit 1; fi; \
	done

model-test:
	python3 -m pytest -q tests/test_model.py

.PHONY: model model-test
.PRECIOUS: $(MODEL_DIR)/%.c
