# ECO 1 at the top: release 1.1's routed top with the ECO partition

ECO1_TOP_OUT := $(BUILD_DIR)/eco1/ulc_top
ECO1_TOP_RESULTS := $(ECO1_TOP_OUT)/flow/results/asap7/ulc_top/base
ECO1_TOP_REPORTS := $(ECO1_TOP_OUT)/flow/reports/asap7/ulc_top/base
ECO1_TOP_LOGS := $(ECO1_TOP_OUT)/flow/logs/asap7/ulc_top/base

# The stock flow on the top's copy, with the partition taken from the ECO build
ECO1_TOP_STAGE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/ulc_top/config.mk WORK_HOME=$(ECO1_TOP_OUT)/flow \
  LAYOUT_FLOW=$(LAYOUT_FLOW) LAYOUT_FLOORPLAN=$(TOP_OUT)/floorplan LAYOUT_OUT=$(ECO1_TOP_OUT) \
  LAYOUT_NETLIST=$(abspath $(TOP_NETLIST)) LAYOUT_SDC=$(abspath $(TOP_SDC)) LAYOUT_PORT=$(ECO1_PORT_OUT) \
  $(LAYOUT_TOOL_VARS) CORNERS="$(TOP_CORNERS)" DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_TOOL_VARS)

ECO1_TOP_INPUTS := $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.def \
  $(TOP_RESULTS)/6_final.v $(ECO1_PORT_OUT)/final.gds $(ECO1_PORT_OUT)/views/ulc_port.lef \
  $(foreach corner,$(TOP_CORNERS),$(ECO1_PORT_OUT)/views/ulc_port_$(corner).lib) $(LAYOUT_FLOW)/route/report_routed.tcl

$(ECO1_TOP_OUT)/stamps/final.stamp: $(ECO1_TOP_INPUTS) FORCE
	$(call layout_stamp,$(ECO1_TOP_INPUTS),$(ECO1_TOP_STAGE))

# Copy the released database unchanged, merge the ECO partition's GDS,
# and time the top again with the ECO partition's views
$(ECO1_TOP_OUT)/final.def: $(ECO1_TOP_OUT)/stamps/final.stamp
	rm -rf $(ECO1_TOP_OUT)/flow
	mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_REPORTS) $(ECO1_TOP_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(ECO1_TOP_RESULTS)/
	cp $(TOP_OUT)/flow/reports/asap7/ulc_top/base/5_route_drc.rpt $(ECO1_TOP_REPORTS)/
	$(ECO1_TOP_STAGE) NUM_CORES=$(ECO1_THREADS) do-gds
	rm -f $(ECO1_TOP_OUT)/routed_figures.txt
	$(ECO1_TOP_STAGE) NUM_CORES=$(ECO1_THREADS) run RUN_SCRIPT=$(LAYOUT_FLOW)/route/report_routed.tcl RUN_LOG_NAME_STEM=report_routed
	cp $(ECO1_TOP_RESULTS)/6_final.gds $(ECO1_TOP_OUT)/final.gds
	cp $(ECO1_TOP_RESULTS)/6_final.v $(ECO1_TOP_OUT)/final.v
	cp $(ECO1_TOP_RESULTS)/6_final.def $@.new
	@cmp -s $@.new $(TOP_OUT)/final.def || { echo "FAIL: the ECO top's DEF differs from release 1.1's"; exit 1; }
	@echo "PASS: the ECO top's DEF is release 1.1's byte for byte"
	mv -f $@.new $@

.PHONY: eco1-top
eco1-top: $(ECO1_TOP_OUT)/final.def
