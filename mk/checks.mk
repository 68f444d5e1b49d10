# ============================================================================
# checks.mk : floorplan, scan, admission, Vt and utilization checks
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
CHECK_WORK    := $(CURDIR)/build/checks
CHECK_RESULTS ?= $(CURDIR)/build/flow/results/asap7/ccr/base
CHECK_OPENROAD = openroad -exit -no_init -threads 4

# Global placement is the stage that CI reaches. Timing, Vt and utilization
# take the latest stage written.
CHECK_PLACED_DB ?= $(CHECK_RESULTS)/3_3_place_gp.odb
CHECK_LATEST_DB ?= $(lastword $(CHECK_PLACED_DB) $(wildcard $(addprefix $(CHECK_RESULTS)/, \
                     3_place.odb 3_6_place_repair_timing.odb 4_cts.odb 5_route.odb 6_final.odb)))
CHECK_SPEF      ?= $(if $(filter %/6_final.odb,$(CHECK_LATEST_DB)),$(wildcard $(CHECK_RESULTS)/6_final.spef))

# Chains end on flops within this distance of the south core edge.
SCAN_END_MAX_UM ?= 15

# ============================================================================
# Flow settings
# ============================================================================

# Settings are read from the flow itself, platform defaults included, and
# passed to each check as environment variables.
CHECK_ORFS = $(MAKE) -j1 --no-print-directory -s -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow
check_settings = $(shell $(CHECK_ORFS) $(addprefix print-,$(1)) | sed -E 's/^([A-Z0-9_]+): (.*)$$/\1="\2"/')

CHECK_SLOW_LIBS = $(shell $(CHECK_ORFS) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

CHECK_FLOORPLAN_ENV = \
  $(call check_settings,MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER) \
  CHECK_SYNTH_DB=$(CHECK_RESULTS)/1_synth.odb \
  CHECK_CHAIN_RECORD=$(CHECK_RESULTS)/scan_chains.tsv \
  CHECK_LIBS="$(CHECK_SLOW_LIBS)" \
  SCAN_END_MAX_UM=$(SCAN_END_MAX_UM)

CHECK_FAST_LIBS = $(shell $(CHECK_ORFS) print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

# The specification's clock targets at SS and FF
CLOCK_INSERTION_SS_PS  ?= 420
CLOCK_INSERTION_FF_PS  ?= 280
CLOCK_SPREAD_SS_PS     ?= 70
CLOCK_SPREAD_FF_PS     ?= 60
CLOCK_GATE_DISTANCE_UM ?= 25

CHECK_CLOCK_ENV = \
  $(call check_settings,PLATFORM_DIR) \
  CHECK_CORNER=slow \
  CHECK_LIBS="$(CHECK_SLOW_LIBS)" \
  CHECK_SDCS="$(CURDIR)/constraints/ccr_func.sdc $(CURDIR)/constraints/ccr_func_mode.sdc" \
  CHECK_RC=$(CURDIR)/flow/setup.tcl \
  CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_REPORT=$(CHECK_WORK)/clock_tree_slow.txt \
  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_SS_PS) \
  CLOCK_SPREAD_PS=$(CLOCK_SPREAD_SS_PS) \
  CLOCK_GATE_DISTANCE_UM=$(CLOCK_GATE_DISTANCE_UM)

CHECK_TIMING_ENV = \
  $(call check_settings,PLATFORM_DIR) \
  CHECK_LIBS="$(CHECK_SLOW_LIBS)" \
  CHECK_SDC="$(CURDIR)/constraints/ccr_func.sdc $(CURDIR)/constraints/ccr_func_mode.sdc" \
  CHECK_RC=$(CURDIR)/flow/setup.tcl \
  CHECK_SPEF=$(CHECK_SPEF)

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan admission-report vt-share utilization clock-tree checks-selftest

check-floorplan:
	env $(CHECK_FLOORPLAN_ENV) CHECK_DB=$(CHECK_PLACED_DB) CHECK_PENDING=signoff/pending \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

admission-report:
	env $(CHECK_TIMING_ENV) CHECK_DB=$(CHECK_LATEST_DB) \
	  CHECK_REPORT=$(CHECK_WORK)/admission_slack.txt \
	  $(CHECK_OPENROAD) scripts/admission_slack.tcl

vt-share:
	env CHECK_DB=$(CHECK_LATEST_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl

utilization:
	env CHECK_DB=$(CHECK_LATEST_DB) $(CHECK_OPENROAD) scripts/utilization.tcl

# Both corners run, so that a miss at SS still shows the figures at FF.
clock-tree:
	mkdir -p $(CHECK_WORK)
	status=0; \
	env $(CHECK_CLOCK_ENV) CHECK_DB=$(CHECK_LATEST_DB) $(CHECK_OPENROAD) scripts/clock_tree.tcl || status=1; \
	env $(CHECK_CLOCK_ENV) CHECK_CORNER=fast CHECK_LIBS="$(CHECK_FAST_LIBS)" \
	  CHECK_REPORT=$(CHECK_WORK)/clock_tree_fast.txt CHECK_DB=$(CHECK_LATEST_DB) \
	  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_FF_PS) CLOCK_SPREAD_PS=$(CLOCK_SPREAD_FF_PS) \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl || status=1; \
	exit $$status

# ============================================================================
# Self-test
# ============================================================================

# Each case loads a database, spoils it in memory and runs one check, which
# must fail and print the line that the case names after "expects:". A case
# is named with its check script, settings and database.
CHECK_PLAIN_ENV =
CHECK_CASES := \
  floorplan_pin_north:check_floorplan:FLOORPLAN:PLACED \
  floorplan_macro_flipped:check_floorplan:FLOORPLAN:PLACED \
  floorplan_halo_row:check_floorplan:FLOORPLAN:PLACED \
  floorplan_chain_cut:check_floorplan:FLOORPLAN:PLACED \
  floorplan_chain_end_gated:check_floorplan:FLOORPLAN:PLACED \
  admission_names_lost:admission_slack:TIMING:LATEST \
  vt_share_slvt:vt_share:PLAIN:LATEST \
  utilization_macro_outside:utilization:PLAIN:LATEST

# Cases that need a built clock tree, run by make signoff on the final database
ROUTED_CASES := \
  clock_tree_shared_leaf:clock_tree:CLOCK:LATEST \
  clock_tree_delay_chain:clock_tree:CLOCK:LATEST \
  clock_tree_second_root:clock_tree:CLOCK:LATEST \
  clock_tree_gate_far:clock_tree:CLOCK:LATEST \
  clock_tree_sram_late:clock_tree:CLOCK:LATEST \
  clock_tree_leaf_late:clock_tree:CLOCK:LATEST

define check_case
.PHONY: selftest-$(1)
selftest-$(1):
	@mkdir -p $(CHECK_WORK)/selftest
	@expect=$$$$(sed -n 's/^# expects: //p' tests/cases/$(1).tcl); \
	if env $$(CHECK_$(3)_ENV) CHECK_DB=$$(CHECK_$(4)_DB) CHECK_SCRIPT=$(CURDIR)/scripts/$(2).tcl \
	    $$(CHECK_OPENROAD) tests/cases/$(1).tcl > $(CHECK_WORK)/selftest/$(1).log 2>&1; then \
	  echo "selftest $(1): $(2) passed a bad input"; exit 1; \
	elif ! grep -Eq "$$$$expect" $(CHECK_WORK)/selftest/$(1).log; then \
	  echo "selftest $(1): $(2) failed without '$$$$expect' (see $(CHECK_WORK)/selftest/$(1).log)"; exit 1; \
	fi; \
	echo "selftest $(1): $(2) failed as expected"
endef

$(foreach case,$(CHECK_CASES) $(ROUTED_CASES),$(eval $(call check_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))),$(word 4,$(subst :, ,$(case))))))

checks-selftest: $(foreach case,$(CHECK_CASES),selftest-$(firstword $(subst :, ,$(case))))

routed-selftest: $(foreach case,$(ROUTED_CASES),selftest-$(firstword $(subst :, ,$(case))))

.PHONY: routed-selftest
