# ============================================================================
# bench.mk : local Verilator build and runs of the ccr testbench
# ============================================================================

BENCH_DIR    := build/bench
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_MODELS := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_TB     := tb/ccr_tb_pkg.sv tb/ccr_tb.sv
BENCH_TESTS  ?= workload latency fp hazard reuse table errors starve reset random:1 random:2 random:3 gather
BENCH_PERIOD ?= 1.0
BENCH_SEED   ?= 1

# Second parameter set: the most banks and the fewest egress credits that
# the specification allows. Runs that depend on four banks stay out of it.
# Its C++ is compiled at -O0, which builds in about a third of the time of
# the default -Os and still runs its short list in well under a minute.
PARAMS_DIR   := build/bench-params
PARAMS_FLAGS := +define+TB_NUM_BANKS=5 +define+TB_EG_CREDITS=8 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
PARAMS_TESTS ?= gather reset errors random:1

# ---------------------------------------------------------------- builds
# $(1) folder, $(2) further Verilator options
define bench_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --output-split-cfuncs 1000 \
	  --x-initial unique --x-assign unique $(2) \
	  --timescale 1ns/1ps --top-module ccr_tb -Mdir $(1)/obj -o ../ccr_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(1)/build.log 2>&1 \
	  || (tail -40 $(1)/build.log; false)
endef

$(BENCH_DIR)/ccr_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(call bench_build,$(BENCH_DIR),)

$(PARAMS_DIR)/ccr_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(call bench_build,$(PARAMS_DIR),$(PARAMS_FLAGS))

# ---------------------------------------------------------------- runs
# $(1) folder, $(2) runs as test or test:seed
define bench_runs
	@status=0; for test in $(2); do \
	  name=$${test%%:*}; args="+test=$$name"; log=$(1)/$$name.log; \
	  case "$$test" in *:*) args="$$args +seed=$${test#*:}"; log=$(1)/$$name-$${test#*:}.log ;; esac; \
	  start=$$(date +%s.%N); \
	  $(1)/ccr_tb $$args +verilator+seed+$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-22s %6.2f s  %s\n' "$$args" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/                       /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
endef

bench-local: $(BENCH_DIR)/ccr_tb
	$(call bench_runs,$(BENCH_DIR),$(BENCH_TESTS))

bench-params: $(PARAMS_DIR)/ccr_tb
	$(call bench_runs,$(PARAMS_DIR),$(PARAMS_TESTS))

.PHONY: bench-local bench-params
