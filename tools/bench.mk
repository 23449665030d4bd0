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
PROBE_SOURCES = $(BENCH_SOURCES) $(BENCH_ROOT)/tb/ulc_probes.sv
PROBE_LIMIT ?= 32

.PHONY: bench-probes

# Hold only the workload's measured latency to the limit, because recovery exceeds it while the aligner
# holds the derotator
bench-probes:
	@failed=""; \
	for run in workload:+probe_limit=$(PROBE_LIMIT) recovery:; do \
	  test=$${run%%:*}; \
	  POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) BENCH_PROBES=1 \
	    BENCH_PLUSARGS="$${run#*:}" \
	    $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/probes/$$test $(BENCH_ROOT)/tests/cases $$test \
	    $(BENCH_PERIOD_NS) $(PROBE_SOURCES) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: probe runs failed:$$failed"; exit 1; fi; \
	echo "PASS: probe runs"

# Hierarchy probes on the patched sources of ECO 1, every run that loads estimates held to the limit
# The probes also compare each estimate's measured latency with the count that the design keeps for EST_LATENCY.
# skew_limit and combined_resets lie outside the sign-off set.
ECO1_PROBE_SOURCES = $(addprefix $(ECO1_DIR)/src/,$(TOP_SOURCES)) $(addprefix $(BENCH_ROOT)/,$(sort $(wildcard macros/*.sv))) \
  $(ECO1_DIR)/src/tb/ulc_tb.sv $(ECO1_DIR)/src/tb/ulc_probes.sv
ECO1_PROBE_RUNS ?= workload estimate skew slot273 resets short_resets:+data=resets registers late_ru late_weights \
  frame_length recovery skew_limit

.PHONY: bench-probes-eco1

bench-probes-eco1: eco1-sources
	@failed=""; \
	for run in $(ECO1_PROBE_RUNS); do \
	  test=$${run%%:*}; \
	  case $$run in *:*) extra=$${run#*:} ;; *) extra="" ;; esac; \
	  POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) BENCH_PROBES=1 \
	    BENCH_PLUSARGS="+probe_limit=$(PROBE_LIMIT) $$extra" \
	    $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/probes-eco1/$$test $(BENCH_ROOT)/tests/cases $$test \
	    $(BENCH_PERIOD_NS) $(ECO1_PROBE_SOURCES) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: ECO 1 probe runs failed:$$failed"; exit 1; fi; \
	echo "PASS: ECO 1 probe runs"

# Receive and core resets together, a listed miss (signoff/pending)
.PHONY: bench-combined-resets

bench-combined-resets: eco1-sources
	@POPPY=$(POPPY) BENCH_THREADS=$(BENCH_THREADS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) BENCH_PROBES=1 \
	  BENCH_PLUSARGS="+probe_limit=$(PROBE_LIMIT)" \
	  $(BENCH_ROOT)/tools/bench/run_bench.sh $(BENCH_OUT)/probes-eco1/combined_resets $(BENCH_ROOT)/tests/cases combined_resets \
	  $(BENCH_PERIOD_NS) $(ECO1_PROBE_SOURCES)
