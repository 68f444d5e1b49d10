# ============================================================================
# handoff.mk : hand-off views of the routed ccr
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
HANDOFF_SDCS       := $(CURDIR)/constraints/ccr_func.sdc $(CURDIR)/constraints/ccr_func_mode.sdc

# The finish stage extracts 6_final.spef from the final database, and the
# Liberty views are timed on it. "placement" estimates the wires instead and
# leaves the SPEF out, only to try the views on a database before routing.
HANDOFF_PARASITICS ?= extracted

HANDOFF_VIEWS := ccr.gds ccr.lef ccr.v ccr.sdc ccr_ss.lib ccr_tt.lib ccr_ff.lib \
                 admission_slack.txt $(if $(filter extracted,$(HANDOFF_PARASITICS)),ccr.spef)

# ============================================================================
# Corner libraries
# ============================================================================

# The SRAM has a typical view only, which every corner loads.
HANDOFF_ORFS = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow
handoff_libs = $(shell $(HANDOFF_ORFS) print-$(1) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')

HANDOFF_ss_LIBS = $(call handoff_libs,WC_NLDM_LIB_FILES)
HANDOFF_tt_LIBS = $(call handoff_libs,TC_NLDM_LIB_FILES)
HANDOFF_ff_LIBS = $(call handoff_libs,BC_NLDM_LIB_FILES)

HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
              HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_SDCS="$(HANDOFF_SDCS)" HANDOFF_RC=$(CURDIR)/flow/setup.tcl \
              $(call check_settings,PLATFORM_DIR)

define handoff_liberty
	@echo "handoff: ccr_$(1).lib"
	@env $(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_$(1)_LIBS)" \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/ccr_$(1).lib \
	  $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }

endef

# ============================================================================
# Views
# ============================================================================

.PHONY: handoff handoff-views

handoff: finish
	@$(MAKE) --no-print-directory handoff-views

# The admission report must come from the same database as the views. Each
# view is checked by the script that writes it.
handoff-views:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_ADMISSION) $(HANDOFF_SDCS) \
	    $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEF)); do \
	  test -s $$input || { echo "handoff: FAIL, missing $$input"; exit 1; }; \
	done
	@grep -q '^# database $(notdir $(HANDOFF_DB)),$(if $(filter extracted,$(HANDOFF_PARASITICS)),.* extracted$$)' \
	    $(HANDOFF_ADMISSION) && \
	  test $(HANDOFF_ADMISSION) -nt $(HANDOFF_DB) || \
	  { echo "handoff: FAIL, $(HANDOFF_ADMISSION) is not from $(HANDOFF_DB) (make admission-report)"; exit 1; }
	rm -f $(HANDOFF_DIR)/ccr* $(HANDOFF_DIR)/admission_slack.txt
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ccr.gds
	cp $(HANDOFF_ADMISSION) $(HANDOFF_DIR)/admission_slack.txt
	$(if $(filter extracted,$(HANDOFF_PARASITICS)),cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/ccr.spef)

	@echo "handoff: ccr.sdc"
	@{ printf '%s\n' \
	    "# ============================================================================" \
	    "# ccr.sdc : functional mode constraints of the routed block" \
	    "# ============================================================================" \
	    "" \
	    "# Functional mode constraints of ccr, as sign-off reads them: ccr_func.sdc" \
	    "# followed by ccr_func_mode.sdc. Set clock_tree_built to 1 before reading" \
	    "# them on the routed block, so that core_clk is propagated and the port" \
	    "# delays count from the mean clock arrival at the registers, which the" \
	    "# sourced /opt/signoff/sdc.tcl measures."; \
	  for sdc in $(HANDOFF_SDCS); do echo; cat $$sdc; done; } > $(HANDOFF_DIR)/ccr.sdc

	@echo "handoff: ccr.lef ccr.v"
	@env $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/ccr.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/ccr.v \
	  $(HANDOFF_OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/layout.log; exit 1; }
	$(foreach corner,ss tt ff,$(call handoff_liberty,$(corner)))

	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)
	$(if $(filter extracted,$(HANDOFF_PARASITICS)),,@echo "handoff: wires estimated from placement, no SPEF, not for hand-off")
