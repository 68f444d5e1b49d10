# ============================================================================
# model.mk : Murphi protocol models and reference model tests
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODELS        := ccr_slot ccr_bank_pipe

# Both models step a clock rule that is always enabled, so their deadlock
# check is the liveness property instead of rumur's stuck-state search.
$(MODEL_DIR)/%.c: murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	      --deadlock-detection off --output $@ $<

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

# Every rule that a model checks is removed in turn, and each copy must fail
# with its own counterexample. Logs with the traces are in build/model/mutants.
model-mutants:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	python3 murphi/mutants.py

model-test:
	python3 -m pytest -q tests/test_model.py

.PHONY: model model-mutants model-test
.PRECIOUS: $(MODEL_DIR)/%.c
