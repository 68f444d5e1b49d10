# ============================================================================
# handoff.mk : hand-off views of the routed ccr and their read-back
# ============================================================================

HANDOFF_RESULTS    ?= $(FLOW_RESULTS)
HANDOFF_DIR        ?= $(CURDIR)/build/handoff
HANDOFF_WORK       ?= $(CURDIR)/build/handoff-work
HANDOFF_THREADS    ?= 4
HANDOFF_OPENROAD    = openroad -exit -no_init -threads $(HANDOFF_THREADS)

HANDOFF_DB         ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF       ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_ADMISSION  ?= $(CHECK_WORK)/admission_slack.txt

# The finish stage extracts 6_final.spef from the final database, and the
# Liberty views are timed on it. "placement" estimates the wires instead and
# leaves the SPEF out, only to try the views on a database before routing.
HANDOFF_PARASITICS ?= extracted
HANDOFF_WIRES       = $(HANDOFF_DB) $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEF))

# Modes as sign-off reads them
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := ss tt ff
HANDOFF_func_SDCS  := $(CURDIR)/constraints/ccr_func.sdc $(CURDIR)/constraints/ccr_func_mode.sdc
HANDOFF_shift_SDCS := $(CURDIR)/constraints/ccr_shift.sdc

# A port slack through the stand-alone SDC may differ from the committed one
# by the rounding of the reference register's arrival to 0.1 ps.
HANDOFF_SLACK_PS   ?= 0.1

HANDOFF_LIBERTIES   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ccr_$(corner).lib)
HANDOFF_SDC_VIEWS   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ccr_$(mode).sdc)
HANDOFF_VIEWS      := ccr.gds ccr.lef ccr.v $(foreach mode,$(HANDOFF_MODES),ccr_$(mode).sdc) \
                      $(foreach corner,$(HANDOFF_CORNERS),ccr_$(corner).lib) admission_slack.txt \
                      $(if $(filter extracted,$(HANDOFF_PARASITICS)),ccr.spef)

# ============================================================================
# Kit files
# ============================================================================

# The SRAM has a typical view only, which every corner loads.
HANDOFF_ORFS = $(MAKE) -j1 --no-print-directory -s -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow
handoff_libs = $(shell $(HANDOFF_ORFS) print-$(1) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

HANDOFF_ss_LIBS  = $(call handoff_libs,WC_NLDM_LIB_FILES)
HANDOFF_tt_LIBS  = $(call handoff_libs,TC_NLDM_LIB_FILES)
HANDOFF_ff_LIBS  = $(call handoff_libs,BC_NLDM_LIB_FILES)
HANDOFF_KIT_LEFS = $(shell $(HANDOFF_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')

HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
              HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_RC=$(CURDIR)/flow/setup.tcl

# $(call handoff_session,script,log,settings)
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@env $(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$(2).log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/$(2).log
endef

# ============================================================================
# Stand-alone SDC
# ============================================================================

# Each mode's committed SDC is read as sign-off reads it, once a corner, for
# the mean clock arrival and every port's slack. The stand-alone SDC written
# from them must then time every port alike.
define handoff_mode
$(HANDOFF_WORK)/ports_$(1)_$(2).txt: $(HANDOFF_WIRES) $(HANDOFF_$(1)_SDCS) flow/handoff_ports.tcl
	$$(call handoff_session,flow/handoff_ports.tcl,ports_$(1)_$(2), \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(HANDOFF_$(2)_LIBS)" \
	  HANDOFF_SDCS="$(HANDOFF_$(1)_SDCS)" HANDOFF_PORTS=$$@)

$(HANDOFF_WORK)/alone_$(1)_$(2).txt: $(HANDOFF_DIR)/ccr_$(1).sdc $(HANDOFF_WORK)/ports_$(1)_$(2).txt
	$$(call handoff_session,flow/handoff_ports.tcl,alone_$(1)_$(2), \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(HANDOFF_$(2)_LIBS)" \
	  HANDOFF_SDCS=$(HANDOFF_DIR)/ccr_$(1).sdc HANDOFF_PORTS=$$@ \
	  HANDOFF_COMPARE=$(HANDOFF_WORK)/ports_$(1)_$(2).txt HANDOFF_SLACK_PS=$(HANDOFF_SLACK_PS))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(mode),$(corner)))))

$(HANDOFF_DIR)/ccr_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_%_$(corner).txt) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	env HANDOFF_MODE=$* HANDOFF_SDCS="$(HANDOFF_$*_SDCS)" HANDOFF_SDC=$@ \
	  HANDOFF_ARRIVALS="$(filter %.txt,$^)" tclsh flow/handoff_sdc.tcl

# ============================================================================
# Abstract, netlist and Liberty
# ============================================================================

$(HANDOFF_DIR)/ccr.lef $(HANDOFF_DIR)/ccr.v &: $(HANDOFF_DB) flow/handoff_layout.tcl
	$(call handoff_session,flow/handoff_layout.tcl,layout, \
	  HANDOFF_LEF=$(HANDOFF_DIR)/ccr.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/ccr.v)

# Each corner is written in a session of its own, from the functional SDC.
$(HANDOFF_DIR)/ccr_%.lib: $(HANDOFF_DIR)/ccr_func.sdc $(HANDOFF_WIRES) flow/handoff_liberty.tcl
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_$*, \
	  HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_$*_LIBS)" \
	  HANDOFF_SDCS=$(HANDOFF_DIR)/ccr_func.sdc HANDOFF_LIBERTY=$@)

# ============================================================================
# Read-back
# ============================================================================

# The abstract and each Liberty view are read into a small top, as a chip
# would read them, and the port timing that the top reports is compared
# with the block's own at the same corner. The margin and the load are
# those of the integration notes.
READ_BACK_VIEWS     ?= $(HANDOFF_DIR)
READ_BACK_WORK      := $(HANDOFF_WORK)/read_back
READ_BACK_MARGIN_PS ?= 1.0
READ_BACK_LOAD_FF   ?= 4

read_back_run = env READ_BACK_CORNER=$(1) READ_BACK_LEF=$(2) READ_BACK_LIBERTY=$(3) \
  READ_BACK_REFERENCE=$(READ_BACK_WORK)/block_$(1).tsv READ_BACK_REPORT=$(4) \
  READ_BACK_WORK=$(dir $(4)) READ_BACK_MARGIN_PS=$(READ_BACK_MARGIN_PS) \
  READ_BACK_LOAD_FF=$(READ_BACK_LOAD_FF) READ_BACK_LIBS="$(HANDOFF_$(1)_LIBS)" \
  READ_BACK_KIT_LEFS="$(HANDOFF_KIT_LEFS)" $(HANDOFF_OPENROAD) scripts/read_back.tcl

$(READ_BACK_WORK)/block_%.tsv: $(HANDOFF_DIR)/ccr_func.sdc $(HANDOFF_WIRES) scripts/port_timing.tcl
	@mkdir -p $(READ_BACK_WORK)/$*
	@env PORT_TIMING_CORNER=$* PORT_TIMING_DB=$(HANDOFF_DB) PORT_TIMING_SPEF=$(HANDOFF_SPEF) \
	  PORT_TIMING_SDC=$(HANDOFF_DIR)/ccr_func.sdc PORT_TIMING_LIBS="$(HANDOFF_$*_LIBS)" \
	  PORT_TIMING_LOAD_FF=$(READ_BACK_LOAD_FF) PORT_TIMING_WORK=$(READ_BACK_WORK)/$* \
	  PORT_TIMING_REPORT=$@ $(HANDOFF_OPENROAD) scripts/port_timing.tcl \
	  > $(READ_BACK_WORK)/block_$*.log 2>&1 || { tail -5 $(READ_BACK_WORK)/block_$*.log; exit 1; }
	@grep '^port-timing: ' $(READ_BACK_WORK)/block_$*.log

.PHONY: read-back read-back-selftest

read-back: $(foreach corner,$(HANDOFF_CORNERS),$(READ_BACK_WORK)/block_$(corner).tsv)
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  mkdir -p $(READ_BACK_WORK)/top_$(corner); \
	  $(call read_back_run,$(corner),$(READ_BACK_VIEWS)/ccr.lef,$(READ_BACK_VIEWS)/ccr_$(corner).lib,$(READ_BACK_WORK)/top_$(corner)/read_back.tsv) \
	    > $(READ_BACK_WORK)/top_$(corner).log 2>&1 || status=1; \
	  grep '^read-back: ' $(READ_BACK_WORK)/top_$(corner).log || \
	    { echo "read-back: FAIL, could not run at corner $(corner)"; tail -5 $(READ_BACK_WORK)/top_$(corner).log; status=1; };) \
	exit $$status

# Each case is a script that spoils the good views of one corner. The check
# must fail on them and print every line that the case names after
# "expects:". Absent views must fail as a check that could not run.
READ_BACK_CASES    := $(wildcard tests/cases/read_back_*.tcl)
READ_BACK_SELFTEST := $(READ_BACK_WORK)/selftest
READ_BACK_GOOD     ?= $(HANDOFF_DIR)

read-back-selftest: $(READ_BACK_WORK)/block_tt.tsv $(READ_BACK_GOOD)/ccr.lef $(READ_BACK_GOOD)/ccr_tt.lib
	@mkdir -p $(READ_BACK_SELFTEST); passed=0; failed=0; \
	for case in $(READ_BACK_CASES); do \
	  name=$$(basename $$case .tcl); dir=$(READ_BACK_SELFTEST)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  { tclsh $$case $(READ_BACK_GOOD)/ccr.lef $(READ_BACK_GOOD)/ccr_tt.lib $$dir && \
	    $(call read_back_run,tt,$$dir/ccr.lef,$$dir/ccr_tt.lib,$$dir/read_back.tsv); } \
	    > $(READ_BACK_SELFTEST)/$$name.log 2>&1; \
	  $(call own_expect,$$name,$(READ_BACK_SELFTEST)/$$name.log,$$case); \
	done; \
	$(call read_back_run,tt,$(READ_BACK_SELFTEST)/absent.lef,$(READ_BACK_SELFTEST)/absent.lib,$(READ_BACK_SELFTEST)/absent.tsv) \
	  > $(READ_BACK_SELFTEST)/read_back_views_absent.log 2>&1; \
	$(call own_expect,read_back_views_absent,$(READ_BACK_SELFTEST)/read_back_views_absent.log,); \
	echo "read-back-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 1

own-selftest: read-back-selftest

# ============================================================================
# Views
# ============================================================================

.PHONY: handoff handoff-views handoff-copy-views

handoff: finish
	@$(MAKE) --no-print-directory handoff-views

# The admission report must come from the same database as the views.
handoff-views: $(HANDOFF_SDC_VIEWS) \
               $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/alone_$(mode)_$(corner).txt)) \
               $(HANDOFF_DIR)/ccr.lef $(HANDOFF_DIR)/ccr.v $(HANDOFF_LIBERTIES)
	@for input in $(HANDOFF_GDS) $(HANDOFF_ADMISSION) $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEF)); do \
	  test -s $$input || { echo "handoff: FAIL, missing $$input"; exit 1; }; \
	done
	@grep -q '^# database $(notdir $(HANDOFF_DB)),$(if $(filter extracted,$(HANDOFF_PARASITICS)),.* extracted$$)' \
	    $(HANDOFF_ADMISSION) && \
	  test $(HANDOFF_ADMISSION) -nt $(HANDOFF_DB) || \
	  { echo "handoff: FAIL, $(HANDOFF_ADMISSION) is not from $(HANDOFF_DB) (make admission-report)"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ccr.gds
	cp $(HANDOFF_ADMISSION) $(HANDOFF_DIR)/admission_slack.txt
	$(if $(filter extracted,$(HANDOFF_PARASITICS)),cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/ccr.spef)
	@$(MAKE) --no-print-directory read-back
	@$(MAKE) --no-print-directory read-back-selftest
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)
	$(if $(filter extracted,$(HANDOFF_PARASITICS)),,@echo "handoff: wires estimated from placement, no SPEF, not for hand-off")

# The abstract and the Liberty views are committed from the closing run,
# once they have been read back.
VIEWS_COMMITTED := ccr.lef $(foreach corner,$(HANDOFF_CORNERS),ccr_$(corner).lib)

handoff-copy-views:
	@test "$(HANDOFF_PARASITICS)" = extracted || { echo "handoff: FAIL, views without a SPEF are not committed"; exit 1; }
	@$(MAKE) --no-print-directory read-back READ_BACK_VIEWS=$(HANDOFF_DIR)
	mkdir -p views
	cd $(HANDOFF_DIR) && cp $(VIEWS_COMMITTED) $(CURDIR)/views/
	@cd views && head -n 1 $(VIEWS_COMMITTED)
