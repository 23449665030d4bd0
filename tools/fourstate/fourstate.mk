# Four-state reset run of the top RTL in poppy

FOURSTATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOURSTATE_OUT ?= $(BUILD)/fourstate
FOURSTATE_SOURCES = $(addprefix $(FOURSTATE_ROOT)/,rtl/ulc_pkg.sv) $(sort $(wildcard $(FOURSTATE_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(FOURSTATE_ROOT)/rtl/port/*.sv)) $(sort $(wildcard $(FOURSTATE_ROOT)/rtl/top/*.sv)) \
  $(sort $(wildcard $(FOURSTATE_ROOT)/macros/*.sv)) $(FOURSTATE_ROOT)/tests/fourstate/fourstate_tb.sv

.PHONY: check-fourstate
check-fourstate:
	$(FOURSTATE_ROOT)/tools/fourstate/run_fourstate.sh $(FOURSTATE_OUT) $(FOURSTATE_SOURCES)
