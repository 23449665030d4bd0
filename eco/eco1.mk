# Functional ECO 1: patched sources

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_DIR := $(abspath $(BUILD))/eco1
ECO1_RTL_PATCHES := $(sort $(wildcard $(ECO1_ROOT)/eco/rtl/*.patch))
ECO1_TB_PATCHES := $(sort $(wildcard $(ECO1_ROOT)/eco/tb/*.patch))

# Release RTL and bench, copied and patched
# ECO1_RTL_ONLY names the RTL patches to apply, for runs that take part of the patch.
ECO1_RTL_ONLY ?= $(ECO1_RTL_PATCHES)
ECO1_SOURCE_FILES := $(shell cd $(ECO1_ROOT) && find rtl tb -type f | sort)

$(ECO1_DIR)/sources.stamp: FORCE
	$(call content_stamp,$(addprefix $(ECO1_ROOT)/,$(ECO1_SOURCE_FILES)) $(ECO1_RTL_ONLY) $(ECO1_TB_PATCHES),eco1)

$(ECO1_DIR)/src/.applied: $(ECO1_DIR)/sources.stamp
	@echo "Applying the ECO 1 patches to a copy of rtl/ and tb/"
	@rm -rf $(ECO1_DIR)/src
	@mkdir -p $(ECO1_DIR)/src
	@cd $(ECO1_ROOT) && cp -r --parents $(ECO1_SOURCE_FILES) $(ECO1_DIR)/src/
	@for patch in $(ECO1_RTL_ONLY) $(ECO1_TB_PATCHES); do \
	  echo "  $$(basename $$patch)"; \
	  patch -s -p1 -d $(ECO1_DIR)/src --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/src/.applied

# Synthesis of the patched partition with the release script
ECO1_PORT_SOURCES = $(addprefix $(ECO1_DIR)/src/,$(PORT_SOURCES))

$(ECO1_DIR)/ulc_port/synth.stamp: $(ECO1_DIR)/src/.applied FORCE
	$(call content_stamp,$(ECO1_PORT_SOURCES) $(PORT_SDC) $(SYNTH_PORT_SCRIPT),$(SYNTH_PORT) $(PLATFORM_DIR))

$(ECO1_DIR)/ulc_port/synth.v: $(ECO1_DIR)/ulc_port/synth.stamp
	@echo "Synthesizing the patched ulc_port into $(@D)"
	@$(SYNTH_PORT) $(@D) $(PORT_SDC) $(PLATFORM_DIR) $(ECO1_PORT_SOURCES) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep '^cells ' $(@D)/synth.log

.PHONY: eco1-synth-port
eco1-synth-port: $(ECO1_DIR)/ulc_port/synth.v

# Sources of the project's own runs on the patched copy
ECO1_BENCH_SOURCES = $(addprefix $(ECO1_DIR)/src/,$(TOP_SOURCES)) $(addprefix $(ECO1_ROOT)/,$(sort $(wildcard macros/*.sv))) \
  $(ECO1_DIR)/src/tb/ulc_tb.sv
ECO1_FOURSTATE_SOURCES = $(addprefix $(ECO1_DIR)/src/,$(TOP_SOURCES)) $(addprefix $(ECO1_ROOT)/,$(sort $(wildcard macros/*.sv))) \
  $(ECO1_ROOT)/tests/fourstate/fourstate_tb.sv

# The frozen check's exceptions, the cells that the ECO removed and its new
# clock sinks, are committed as the ECO run writes them
.PHONY: eco1-check-except
eco1-check-except: $(ECO1_DIR)/ulc_port/eco1_report.txt
	@{ echo "# Cells removed and clock sinks added by ECO 1, written by flow/eco1/write_report.py"; \
	  echo "# (make eco1-report-port); make eco1-check-except compares this file with the run's"; \
	  cat $(ECO1_DIR)/ulc_port/frozen_except.toml; } > $(ECO1_DIR)/ulc_port/except.toml
	@cmp -s $(ECO1_DIR)/ulc_port/except.toml signoff/ulc_port_eco1.except.toml || \
	  { echo "FAIL: signoff/ulc_port_eco1.except.toml is stale; copy $(ECO1_DIR)/ulc_port/except.toml over it"; exit 1; }
	@echo "PASS: the frozen exceptions match the ECO run"
