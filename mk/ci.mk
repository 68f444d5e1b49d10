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
ci: model-test signoff-function flow-ci signoff-early check-floorplan checks-selftest

.PHONY: signoff-function signoff-early ci
