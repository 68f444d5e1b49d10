# ============================================================================
# flow.mk : ccr implementation stages, synthesis to GDS
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
FLOW_WORK     := $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/ccr/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/ccr/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps

# The stock flow's do- targets of one call share no dependencies, so under the
# job server of a parallel top make (CI's make -j2) they ran side by side:
# do-3_2_place_iop read 3_1_place_gp_skip_io.odb before it was written, and CI
# failed. Each stage is one multi-threaded tool run, so the flow runs -j1.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

# ============================================================================
# Stage keys
# ============================================================================

# A stage is redone when the content of its inputs changes, never for a date.
# Each key covers the stage's own inputs, its section of the settings and the
# key of the stage before it.
config_section = awk '/^\# $(1)$$/{on=1; next} /^\# (Design and kit|Synthesis|Floorplan|Placement|Clock tree|Routing|ECO|Finishing)$$/{on=0} on' flow/config.mk
stage_key = $(shell (echo $(1); $(call config_section,$(2)); sha1sum $(3)) | sha1sum | cut -c1-16)

SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) flow/setup.tcl \
                    $(FLOW_HOME)/platforms/asap7/config.mk
FLOORPLAN_INPUTS := constraints/ccr_func.sdc constraints/ccr_flow.sdc flow/floorplan.tcl flow/pdn.tcl \
                    flow/pdn_stacks.tcl $(wildcard flow/scan_insert.tcl flow/scan_cells.tcl)
GLOBAL_INPUTS    := flow/place.tcl flow/supplies.tcl $(wildcard flow/scan_stitch.tcl)

CTS_INPUTS       := constraints/ccr_func.sdc constraints/ccr_flow.sdc flow/cts_pre.tcl flow/cts_post.tcl \
                    flow/clock_balance.tcl flow/scan_reorder.tcl
ROUTE_INPUTS     := flow/grt_pre.tcl
ECO_INPUTS       := constraints/ccr_func.sdc constraints/ccr_func_mode.sdc constraints/ccr_shift.sdc \
                    flow/eco.tcl flow/eco_scenes.tcl flow/eco_report.tcl
FINISH_INPUTS    :=

# Timing repair after placement is left out (0): on the frozen RTL its first
# endpoint, a group-table clock-gate enable 283 ps short with ideal clocks,
# held it for over ten minutes without a step. Setup and hold are repaired
# once the tree is built, where the clock-gate enables are timed as they are.
PLACE_REPAIR_TNS := 0

# Detailed routing is most of the run and is pinned at its own thread count.
ROUTE_CORES      := 14

DESIGN_KEY       := $(call stage_key,design,Design and kit,)
SYNTH_KEY        := $(call stage_key,$(DESIGN_KEY),Synthesis,$(SYNTH_INPUTS))
FLOORPLAN_KEY    := $(call stage_key,$(SYNTH_KEY),Floorplan,$(FLOORPLAN_INPUTS))
GLOBAL_KEY       := $(call stage_key,$(FLOORPLAN_KEY),Placement,$(GLOBAL_INPUTS))
PLACE_KEY        := $(call stage_key,$(GLOBAL_KEY) $(PLACE_REPAIR_TNS),Placement,)
CTS_KEY          := $(call stage_key,$(PLACE_KEY),Clock tree,$(CTS_INPUTS))
GRT_KEY          := $(call stage_key,$(CTS_KEY),Routing,$(ROUTE_INPUTS))
ROUTE_KEY        := $(call stage_key,$(GRT_KEY) $(ROUTE_CORES),Routing,)
ECO_KEY          := $(call stage_key,$(ROUTE_KEY),ECO,$(ECO_INPUTS))
FINISH_KEY       := $(call stage_key,$(ECO_KEY),Finishing,$(FINISH_INPUTS))

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan place cts grt route eco finish flow-ci place-report route-picture

synth:     $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY)
place:     $(FLOW_STAMPS)/place-$(PLACE_KEY)
cts:       $(FLOW_STAMPS)/cts-$(CTS_KEY)
grt:       $(FLOW_STAMPS)/grt-$(GRT_KEY)
route:     $(FLOW_STAMPS)/route-$(ROUTE_KEY)
eco:       $(FLOW_STAMPS)/eco-$(ECO_KEY)
finish:    $(FLOW_STAMPS)/finish-$(FINISH_KEY)

$(FLOW_STAMPS)/synth-$(SYNTH_KEY):
	rm -f $(FLOW_STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) synth
	tclsh flow/unit_cells.tcl $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/synth_units.txt
	mkdir -p $(FLOW_STAMPS) && touch $@

# Synthesis reads only the clock period, which the settings give, so the
# flow's SDC joins here and a change to it redoes the floorplan.
$(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY): $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/global-* $(FLOW_STAMPS)/place-*
	$(ORFS) clean_floorplan clean_place
	cat constraints/ccr_func.sdc constraints/ccr_flow.sdc > $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global-$(GLOBAL_KEY): $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(FLOW_STAMPS)/global-* $(FLOW_STAMPS)/place-*
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# With repair after placement, the tree starts from the repaired database,
# which the stock flow leaves aside.
$(FLOW_STAMPS)/place-$(PLACE_KEY): $(FLOW_STAMPS)/global-$(GLOBAL_KEY)
	rm -f $(FLOW_STAMPS)/place-* $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/grt-* \
	  $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	if [ $(PLACE_REPAIR_TNS) -gt 0 ]; then \
	  $(ORFS) do-3_6_place_repair_timing TNS_END_PERCENT=$(PLACE_REPAIR_TNS) && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb; \
	fi
	touch $@

$(FLOW_STAMPS)/cts-$(CTS_KEY): $(FLOW_STAMPS)/place-$(PLACE_KEY)
	rm -f $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* \
	  $(FLOW_STAMPS)/finish-*
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/grt-$(GRT_KEY): $(FLOW_STAMPS)/cts-$(CTS_KEY)
	rm -f $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(ORFS) clean_route clean_finish
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route-$(ROUTE_KEY): $(FLOW_STAMPS)/grt-$(GRT_KEY)
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(ORFS) do-5_2_route NUM_CORES=$(ROUTE_CORES)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO runs in three sessions: extraction and timing of the routed
# database, repair and routing, then extraction and timing of the result.
# OpenRCX rewrites the wires of the database in its session, so no session
# that extracts writes a database. The finish stage reads 5_route.odb, which
# the ECO's database replaces, while a new ECO starts again from the route
# stage's own 5_3_fillcell.odb. A repair session that the router stops with
# DRT-1231 lists the pins' nets (flow/eco.tcl) and is started again, at
# most three times, while the list grows. The list is also kept under the
# stage's key (fifth argument), so a stage started again on the same routed
# database and ECO inputs begins with the nets that an earlier start found:
# each start of the repair session costs about 50 minutes before its router
# reaches the pin (closing-3).
define eco_steps
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	  ECO_DB=5_3_fillcell.odb ECO_STEP=before
	rm -f $(4)/5_4_eco_access_nets.txt; \
	if [ -n "$(5)" ] && [ -s "$(5)" ]; then cp $(5) $(4)/5_4_eco_access_nets.txt; fi; \
	for attempt in 1 2 3; do \
	  listed=$$(cat $(4)/5_4_eco_access_nets.txt 2>/dev/null | wc -l); \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_DB=5_3_fillcell.odb $(2) && break; \
	  if [ -n "$(5)" ] && [ -s $(4)/5_4_eco_access_nets.txt ]; then cp $(4)/5_4_eco_access_nets.txt $(5); fi; \
	  test $$(cat $(4)/5_4_eco_access_nets.txt 2>/dev/null | wc -l) -gt $$listed -a $$attempt -lt 3 || exit 1; \
	done
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	  ECO_DB=5_4_eco.odb ECO_STEP=after
	cp $(3)/5_4_eco.odb $(3)/5_route.odb
endef

$(FLOW_STAMPS)/eco-$(ECO_KEY): $(FLOW_STAMPS)/route-$(ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(call eco_steps,$(ORFS),NUM_CORES=$(ROUTE_CORES),$(FLOW_RESULTS),$(FLOW_REPORTS),$(FLOW_STAMPS)/access-$(ECO_KEY).txt)
	touch $@

$(FLOW_STAMPS)/finish-$(FINISH_KEY): $(FLOW_STAMPS)/eco-$(ECO_KEY)
	rm -f $(FLOW_STAMPS)/finish-*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ============================================================================
# Checks and reports
# ============================================================================

# CI stops at global placement.
CI_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

flow-ci: $(FLOW_STAMPS)/global-$(GLOBAL_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check \
	  CHECK_DB=3_3_place_gp.odb \
	  CHECK_SDCS="$(CURDIR)/constraints/ccr_shift.sdc $(CURDIR)/constraints/ccr_func.sdc $(CURDIR)/constraints/ccr_func_mode.sdc"

place-report: $(FLOW_STAMPS)/place-$(PLACE_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report \
	  REPORT_DB=3_place.odb REPORT_DIR=$(FLOW_WORK)

# The README's picture is copied from build/route.png by hand.
route-picture: $(FLOW_STAMPS)/finish-$(FINISH_KEY)
	$(PYTHON_EXE) flow/route_picture.py $(FLOW_RESULTS)/6_final.gds build/route.png

# The frozen outline in flow/config.mk comes from this report of the frozen
# RTL's synthesis.
outline: $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
	$(ORFS) do-1_synth
	OUTLINE_DB=$(FLOW_RESULTS)/1_synth.odb OUTLINE_UTILIZATION=53 OUTLINE_RATIO=1.3 \
	  openroad -no_init -exit -threads 1 flow/outline.tcl | tee $(FLOW_REPORTS)/outline.txt

.PHONY: outline

# ============================================================================
# ECO trial
# ============================================================================

# The stock gcd example, routed with hold left short, is finished and
# checked by the kit's DRC deck once before the ECO stage and once after it.
# The first figures are kept under the names *_before_eco.
TRIAL_WORK    := $(CURDIR)/build/eco_trial
TRIAL_RESULTS := $(TRIAL_WORK)/results/asap7/gcd_eco/base
TRIAL_REPORTS := $(TRIAL_WORK)/reports/asap7/gcd_eco/base
TRIAL         := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/tests/cases/eco_trial/config.mk WORK_HOME=$(TRIAL_WORK)

eco-trial:
	rm -rf $(TRIAL_WORK)
	$(TRIAL) route
	$(TRIAL) do-finish do-gds
	$(TRIAL) drc
	cp $(TRIAL_REPORTS)/6_drc.lyrdb $(TRIAL_REPORTS)/6_drc_before_eco.lyrdb
	cp $(TRIAL_REPORTS)/6_drc_count.rpt $(TRIAL_REPORTS)/6_drc_count_before_eco.rpt
	$(call eco_steps,$(TRIAL),,$(TRIAL_RESULTS),$(TRIAL_REPORTS))
	$(TRIAL) do-finish do-gds
	$(TRIAL) drc

.PHONY: eco-trial
