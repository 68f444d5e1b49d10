# ============================================================================
# ci.mk : the README's test command and the sign-off targets
# ============================================================================

SIGNOFF_CONFIG := signoff/ccr.toml
SIGNOFF_CORES  ?= 8

# ---------------------------------------------------------------- function checks
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ---------------------------------------------------------------- constraints on the placed database
signoff-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(CI_PLACED_ODB) --out build/signoff/early

# ---------------------------------------------------------------- continuous integration
# The function checks and the flow share nothing, so make -j2 ci runs them
# side by side. The checks of the placed database follow the flow in order.
# The testbench's second parameter set comes last, so that it waits for the
# function checks instead of holding back the flow.
ci: model-test signoff-function ci-flow bench-params

ci-flow:
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory checks-selftest

.PHONY: signoff-function signoff-early ci ci-flow

# ---------------------------------------------------------------- full sign-off
# Rebuilds the level to GDS, runs the project's own scripts on the final
# database and netlist, then every check of the command in both modes. A miss
# of one own script does not stop the others or the command. SIGNOFF_FLAGS
# takes --record after a change that moves the main figures.
OWN_CHECKS := check-floorplan admission-report vt-share utilization clock-tree \
              scan-shift four-state routed-selftest own-selftest

signoff: finish
	@mkdir -p build/signoff; status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v \
	      > build/signoff/own-$$check.log 2>&1; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL, see build/signoff/own-$$check.log"; status=1; \
	  fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	exit $$status

.PHONY: signoff
