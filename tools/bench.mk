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
