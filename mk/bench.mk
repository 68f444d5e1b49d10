# ============================================================================
# bench.mk : local Verilator build and runs of the ccr testbench
# ============================================================================

BENCH_DIR    := build/bench
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_MODELS := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_TB     := tb/ccr_tb_pkg.sv tb/ccr_tb.sv
BENCH_TESTS  ?= workload latency fp hazard reuse table errors starve reset random:1 random:2 random:3
BENCH_PERIOD ?= 1.0
BENCH_SEED   ?= 1

$(BENCH_DIR)/ccr_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --output-split-cfuncs 1000 \
	  --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module ccr_tb -Mdir $(BENCH_DIR)/obj -o ../ccr_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

# ---------------------------------------------------------------- runs
bench-local: $(BENCH_DIR)/ccr_tb
	@status=0; for test in $(BENCH_TESTS); do \
	  name=$${test%%:*}; args="+test=$$name"; log=$(BENCH_DIR)/$$name.log; \
	  case "$$test" in *:*) args="$$args +seed=$${test#*:}"; log=$(BENCH_DIR)/$$name-$${test#*:}.log ;; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/ccr_tb $$args +verilator+seed+$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-22s %6.2f s  %s\n' "$$args" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/                       /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

.PHONY: bench-local
