# ============================================================================
# own.mk : scan shift and four-state simulations with self-test
# ============================================================================

OWN_WORK     := $(CURDIR)/build/ownsim
OWN_RESULTS  ?= $(CURDIR)/build/flow/results/asap7/ccr/base
OWN_THREADS  ?= 3
OWN_ORFS      = $(MAKE) -j1 --no-print-directory -s -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow

# ============================================================================
# Cell models
# ============================================================================

# Functions come from the flow's own Liberty list, so the Vt mix follows
# ASAP7_USE_VT. The clock gate and tap cell have none and are written by hand.
OWN_CELLS      := $(OWN_WORK)/cells/kit_cells_liberty.v
OWN_SRAM_MODEL := tb/models/fakeregfile_128x64.sv
OWN_MODELS      = $(OWN_CELLS) tb/own/kit_cells.v $(OWN_SRAM_MODEL)

$(OWN_CELLS): flow/config.mk
	mkdir -p $(@D)
	libs="$$($(OWN_ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	test -n "$$libs" || { echo "no Liberty files from the flow settings"; exit 1; }; \
	commands=""; for lib in $$libs; do commands="$$commands read_liberty -ignore_miss_func $$lib;"; done; \
	yosys -q -l $(@D)/yosys.log -p "$$commands write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ============================================================================
# Scan shift
# ============================================================================

# Before 6_final.v exists, the development netlist and the chain records
# copied with it by scan-netlist are used, since a new flow run replaces the
# records in the results folder before its database. The tree stage re-orders
# the chains and rewrites the records, so the development netlist is the
# tree's.
SCAN_NETLIST ?= $(firstword $(wildcard $(OWN_RESULTS)/6_final.v) $(OWN_WORK)/4_cts.v)
SCAN_CHAINS  ?= $(if $(filter $(OWN_WORK)/%,$(SCAN_NETLIST)),$(OWN_WORK),$(OWN_RESULTS))/scan_chains.tsv
SCAN_ORDER   ?= $(dir $(SCAN_CHAINS))scan_order.tsv
SCAN_WORK    ?= $(OWN_WORK)/scan/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_DEV_DB  ?= $(OWN_RESULTS)/4_cts.odb

scan_shift_run = python3 scripts/scan_shift.py --netlist $(1) --chains $(2) --order $(3) --work $(4) \
                 --cache $(OWN_WORK)/scan/builds --testbench tb/own/scan_shift_tb.sv \
                 --models $(OWN_MODELS) --threads $(OWN_THREADS)

.PHONY: scan-shift scan-netlist four-state own-selftest

scan-shift: $(OWN_CELLS)
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_ORDER),$(SCAN_WORK))

scan-netlist:
	mkdir -p $(OWN_WORK)
	echo "read_db $(SCAN_DEV_DB); write_verilog $(OWN_WORK)/4_cts.v" > $(OWN_WORK)/write_netlist.tcl
	openroad -exit -no_init -threads $(OWN_THREADS) $(OWN_WORK)/write_netlist.tcl
	cp $(OWN_RESULTS)/scan_chains.tsv $(OWN_RESULTS)/scan_order.tsv $(OWN_WORK)/

# ============================================================================
# Four-state
# ============================================================================

# Icarus cannot elaborate the RTL (variable indices into packed struct
# arrays), so Yosys writes it out as plain Verilog after process mapping.
# The synthesized netlist can be given instead, but its gates are pessimistic
# (the reset logic of a credit counter reconverges as q & ~q), so it reports
# unknown credits that no real flop would hold.
FOUR_RTL     := $(OWN_WORK)/four/ccr_rtl.v
FOUR_NETLIST ?= $(FOUR_RTL)
FOUR_WORK    ?= $(OWN_WORK)/four/$(basename $(notdir $(FOUR_NETLIST)))
FOUR_SOURCES := rtl/ccr_pkg.sv $(filter-out rtl/ccr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

$(FOUR_RTL): $(FOUR_SOURCES) tb/own/kit_cells.v $(OWN_SRAM_MODEL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/ccr_rtl.log -p "read_verilog -lib tb/own/kit_cells.v; \
	  read_verilog -sv -lib $(OWN_SRAM_MODEL); read_slang $(FOUR_SOURCES) --top ccr; \
	  hierarchy -top ccr; proc; bwmuxmap; opt_clean; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

four_state_run = python3 scripts/four_state.py --netlist $(1) --work $(2) \
                 --testbench tb/own/four_state_tb.sv --models $(OWN_MODELS) --plusargs "$(3)"

four-state: $(OWN_CELLS) $(FOUR_NETLIST)
	@$(call four_state_run,$(FOUR_NETLIST),$(FOUR_WORK),)

# ============================================================================
# Self-test
# ============================================================================

# Each case must make its check fail and print every line that the case
# names after "expects:". A missing netlist must fail as a check that could
# not run.
OWN_SELFTEST := $(OWN_WORK)/selftest
SCAN_CASES   := $(wildcard tests/cases/scan_*.spoil)
FOUR_CASES   := $(wildcard tests/cases/four_state_*.args)

own_expect = status=$$?; name=$(1); log=$(2); case_file=$(3); \
  if [ $$status -eq 0 ]; then echo "SELFTEST FAIL $$name: the check passed"; failed=$$((failed + 1)); \
  else missing=0; \
    while read -r expected; do grep -qE -- "$$expected" $$log || { echo "SELFTEST FAIL $$name: no line '$$expected'"; missing=1; }; \
    done < <(if [ -n "$$case_file" ]; then sed -n 's/^\# expects: //p' $$case_file; else echo "could not run"; fi); \
    if [ $$missing -eq 0 ]; then echo "SELFTEST PASS $$name: $$(grep -E 'FAIL' $$log | tail -1 | cut -c1-110)"; passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); fi; \
  fi

own-selftest: $(OWN_CELLS) $(FOUR_NETLIST)
	@mkdir -p $(OWN_SELFTEST); passed=0; failed=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .spoil); dir=$(OWN_SELFTEST)/$$name; \
	  python3 scripts/scan_shift_spoil.py --recipe $$case --netlist $(SCAN_NETLIST) --order $(SCAN_ORDER) \
	    --out-netlist $$dir/netlist.v --out-order $$dir/scan_order.tsv > $(OWN_SELFTEST)/$$name.log 2>&1; \
	  $(call scan_shift_run,$$dir/netlist.v,$(SCAN_CHAINS),$$dir/scan_order.tsv,$$dir) >> $(OWN_SELFTEST)/$$name.log 2>&1; \
	  $(call own_expect,$$name,$(OWN_SELFTEST)/$$name.log,$$case); \
	done; \
	for case in $(FOUR_CASES); do \
	  name=$$(basename $$case .args); \
	  $(call four_state_run,$(FOUR_NETLIST),$(FOUR_WORK),$$(grep -v '^#' $$case)) > $(OWN_SELFTEST)/$$name.log 2>&1; \
	  $(call own_expect,$$name,$(OWN_SELFTEST)/$$name.log,$$case); \
	done; \
	$(call scan_shift_run,$(OWN_SELFTEST)/absent.v,$(SCAN_CHAINS),$(SCAN_ORDER),$(OWN_SELFTEST)/absent) \
	  > $(OWN_SELFTEST)/scan_netlist_absent.log 2>&1; \
	$(call own_expect,scan_netlist_absent,$(OWN_SELFTEST)/scan_netlist_absent.log,); \
	$(call four_state_run,$(OWN_SELFTEST)/absent.v,$(OWN_SELFTEST)/absent,) \
	  > $(OWN_SELFTEST)/four_state_netlist_absent.log 2>&1; \
	$(call own_expect,four_state_netlist_absent,$(OWN_SELFTEST)/four_state_netlist_absent.log,); \
	echo "own-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
