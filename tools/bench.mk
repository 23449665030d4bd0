# Testbench runs outside the sign-off set

POPPY ?= poppy
PYTHON ?= python3
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_OUT ?= $(abspath $(BUILD))/bench-extra
BENCH_THREADS ?= 2
BENCH_TIMEOUT ?= 900
BENCH_PERIOD_NS ?= 0.9412
BENCH_SOURCES = $(addprefix $(BENCH_ROOT)/,$(TOP_SOURCES) $(sort $(wildcard macros/*.sv)) tb/ulc_tb.sv)

.PHONY: bench-slot189

# The generator's default set leaves slot189 out, so it is built afresh into the build folder
bench-slot189:
	$(PYTHON) $(BENCH_ROOT)/tests/cases/gen_cases.py --out $(BENCH_OUT)/cases slot189
	@POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) \
	  $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/slot189 $(BENCH_OUT)/cases slot189 $(BENCH_PERIOD_NS) \
	  $(BENCH_SOURCES)

# Hierarchy probes, bound into the partitions, outside the sign-off bench
# Every run that loads estimates is held to the limit, and the probes also compare each estimate's measured
# latency with the count that the design keeps for EST_LATENCY. skew_limit lies outside the sign-off set.
PROBE_SOURCES = $(BENCH_SOURCES) $(BENCH_ROOT)/tb/ulc_probes.sv
PROBE_LIMIT ?= 32
PROBE_RUNS ?= workload estimate skew slot273 resets short_resets:+data=resets registers late_ru late_weights \
  frame_length recovery skew_limit

.PHONY: bench-probes

bench-probes:
	@failed=""; \
	for run in $(PROBE_RUNS); do \
	  test=$${run%%:*}; \
	  case $$run in *:*) extra=$${run#*:} ;; *) extra="" ;; esac; \
	  POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) BENCH_PROBES=1 \
	    BENCH_PLUSARGS="+probe_limit=$(PROBE_LIMIT) $$extra" \
	    $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/probes/$$test $(BENCH_ROOT)/tests/cases $$test \
	    $(BENCH_PERIOD_NS) $(PROBE_SOURCES) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: probe runs failed:$$failed"; exit 1; fi; \
	echo "PASS: probe runs"

# Receive and core resets together
.PHONY: bench-combined-resets

bench-combined-resets:
	@POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) BENCH_PROBES=1 \
	  BENCH_PLUSARGS="+probe_limit=$(PROBE_LIMIT)" \
	  $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/probes/combined_resets $(BENCH_ROOT)/tests/cases combined_resets \
	  $(BENCH_PERIOD_NS) $(PROBE_SOURCES)
