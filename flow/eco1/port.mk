# ECO 1 of the partition: release 1.1's routed partition with the patched cones

# The release build is read by content only, so that no rule here can route it again
ECO1_THREADS ?= 8
ECO1_PREFIX ?= eco1_
ECO1_PORT_OUT := $(BUILD_DIR)/eco1/ulc_port
ECO1_PORT_RESULTS := $(ECO1_PORT_OUT)/flow/results/asap7/ulc_port/base
ECO1_PORT_REPORTS := $(ECO1_PORT_OUT)/flow/reports/asap7/ulc_port/base
ECO1_PORT_NETLIST ?= $(ECO1_PORT_OUT)/synth.v
ECO1_RELEASE_REPORTS := $(PORT_OUT)/flow/reports/asap7/ulc_port/base
ECO1_FLOW := $(LAYOUT_FLOW)/eco1

# The stock flow on the ECO's own work folder, with the release's floorplan settings
ECO1_PORT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/ulc_port/config.mk WORK_HOME=$(ECO1_PORT_OUT)/flow \
  LAYOUT_FLOW=$(LAYOUT_FLOW) LAYOUT_FLOORPLAN=$(PORT_OUT)/floorplan LAYOUT_OUT=$(ECO1_PORT_OUT) \
  LAYOUT_NETLIST=$(abspath $(ECO1_PORT_NETLIST)) LAYOUT_SDC=$(abspath $(PORT_SDC)) LAYOUT_PORT=$(ECO1_PORT_OUT) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(LAYOUT_TOOL_VARS)
ECO1_PORT_STAGE = $(ECO1_PORT_FLOW) CORNERS="$(PORT_CORNERS)" DONT_USE_CELLS="$(PORT_DONT_USE)" $(PORT_TOOL_VARS)

# Fail on a missing input, which a content stamp alone would hash as empty
eco1_need = @for file in $(1); do test -s $$file || { echo "No $$file: build it first"; exit 1; }; done

# Changed cones, from the release and patched netlists and the routed netlist
ECO1_CONES_INPUTS = $(PORT_OUT)/synth.v $(ECO1_PORT_NETLIST) $(PORT_OUT)/final.v $(ECO1_FLOW)/patch_cones.py

$(ECO1_PORT_OUT)/stamps/cones.stamp: $(ECO1_PORT_NETLIST) FORCE
	$(call eco1_need,$(ECO1_CONES_INPUTS))
	$(call layout_stamp,$(ECO1_CONES_INPUTS),$(PYTHON) $(ECO1_PREFIX) $(PLATFORM_DIR))

$(ECO1_PORT_OUT)/changes.txt: $(ECO1_PORT_OUT)/stamps/cones.stamp
	$(PYTHON) $(ECO1_FLOW)/patch_cones.py --release $(PORT_OUT)/synth.v --patched $(ECO1_PORT_NETLIST) \
	  --routed $(PORT_OUT)/final.v --platform $(PLATFORM_DIR) --prefix $(ECO1_PREFIX) \
	  --out $@.new --report $(ECO1_PORT_OUT)/cones.rpt
	mv -f $@.new $@

# Patch, place, route, repair and fill, from the release's final database
ECO1_PORT_ECO_INPUTS = $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc $(ECO1_RELEASE_REPORTS)/scan_chains.rpt \
  $(ECO1_PORT_OUT)/changes.txt $(LAYOUT_FLOW)/ulc_port/route.mk $(ECO_INPUTS) $(wildcard $(ECO1_FLOW)/*.tcl)
ECO1_PORT_ECO_VARS = $(PORT_ECO_MARGINS) ECO1_REPAIR_ROUNDS=3 ECO1_START=6_release.odb ECO1_CHANGES=$(ECO1_PORT_OUT)/changes.txt \
  ECO1_RELEASE_CHAINS=$(ECO1_RELEASE_REPORTS)/scan_chains.rpt ECO1_PREFIX=$(ECO1_PREFIX)

$(ECO1_PORT_OUT)/stamps/eco.stamp: $(ECO1_PORT_OUT)/changes.txt FORCE
	$(call eco1_need,$(ECO1_PORT_ECO_INPUTS))
	$(call layout_stamp,$(ECO1_PORT_ECO_INPUTS),$(ECO1_PORT_STAGE) $(ECO1_PORT_ECO_VARS))

$(ECO1_PORT_RESULTS)/5_3_eco.odb: $(ECO1_PORT_OUT)/stamps/eco.stamp
	rm -f $@
	mkdir -p $(ECO1_PORT_RESULTS)
	cp $(PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/6_release.odb
	cp $(PORT_RESULTS)/6_final.sdc $(ECO1_PORT_RESULTS)/5_1_grt.sdc
	$(ECO1_PORT_STAGE) NUM_CORES=$(ECO1_THREADS) $(ECO1_PORT_ECO_VARS) \
	  run RUN_SCRIPT=$(ECO1_FLOW)/eco1.tcl RUN_LOG_NAME_STEM=5_3_eco1
	test -f $@

# The final database, its DEF and netlist, as the release makes them
ECO1_PORT_FINAL_INPUTS = $(ECO1_PORT_RESULTS)/5_3_eco.odb $(ECO1_PORT_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_port/route.mk

$(ECO1_PORT_OUT)/stamps/final.stamp: $(ECO1_PORT_RESULTS)/5_3_eco.odb FORCE
	$(call layout_stamp,$(ECO1_PORT_FINAL_INPUTS),$(ECO1_PORT_STAGE))

$(ECO1_PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/6_final.sdc &: $(ECO1_PORT_OUT)/stamps/final.stamp
	cp $(ECO1_PORT_RESULTS)/5_3_eco.odb $(ECO1_PORT_RESULTS)/5_route.odb
	$(ECO1_PORT_STAGE) NUM_CORES=$(ECO1_THREADS) do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO1_PORT_RESULTS)/6_final.gds: $(ECO1_PORT_RESULTS)/6_final.odb
	$(ECO1_PORT_STAGE) NUM_CORES=$(ECO1_THREADS) do-gds

$(ECO1_PORT_OUT)/final.def: $(ECO1_PORT_RESULTS)/6_final.gds
	$(ECO1_PORT_STAGE) NUM_CORES=$(ECO1_THREADS) run RUN_SCRIPT=$(LAYOUT_FLOW)/route/report_routed.tcl \
	  RUN_LOG_NAME_STEM=report_routed
	cp $(ECO1_PORT_RESULTS)/6_final.gds $(ECO1_PORT_OUT)/final.gds
	cp $(ECO1_PORT_RESULTS)/6_final.v $(ECO1_PORT_OUT)/final.v
	cp $(ECO1_PORT_RESULTS)/6_final.def $@

# Timing views for the top, one corner a session
ECO1_PORT_VIEWS := $(ECO1_PORT_OUT)/views/ulc_port.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(ECO1_PORT_OUT)/views/ulc_port_$(corner).lib)
ECO1_PORT_VIEW_INPUTS = $(ECO1_PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/6_final.sdc $(abspath $(PORT_SDC)) \
  $(LAYOUT_FLOW)/ulc_port/write_abstract.tcl

$(ECO1_PORT_OUT)/stamps/views.stamp: $(ECO1_PORT_OUT)/final.def FORCE
	$(call layout_stamp,$(ECO1_PORT_VIEW_INPUTS),$(ECO1_PORT_FLOW) $(PORT_VIEW_CORNERS))

$(ECO1_PORT_VIEWS) &: $(ECO1_PORT_OUT)/stamps/views.stamp
	mkdir -p $(ECO1_PORT_OUT)/views
	grep -v set_driving_cell $(abspath $(PORT_SDC)) > $(ECO1_PORT_OUT)/views/ulc_port.sdc
	for corner in $(PORT_VIEW_CORNERS); do \
	  $(ECO1_PORT_FLOW) NUM_CORES=$(ECO1_THREADS) run CORNER=$$corner RUN_SCRIPT=$(LAYOUT_FLOW)/ulc_port/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner LAYOUT_ABSTRACT=$(ECO1_PORT_OUT)/views LAYOUT_ABSTRACT_DB=6_final.odb || exit 1; \
	done
	@for view in $(ECO1_PORT_VIEWS); do test -s $$view || { echo "No view $$view"; exit 1; }; done

# Clock arrivals at the flops of the release and of the ECO, one session a corner
ECO1_CLOCK_release = $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef
ECO1_CLOCK_eco = $(ECO1_PORT_RESULTS)/6_final.odb $(ECO1_PORT_RESULTS)/6_final.spef

$(ECO1_PORT_OUT)/clock/%.txt: $(ECO1_PORT_OUT)/final.def
	@mkdir -p $(@D)
	$(call eco1_need,$(ECO1_CLOCK_$(firstword $(subst _, ,$*))))
	CLOCK_DB=$(word 1,$(ECO1_CLOCK_$(firstword $(subst _, ,$*)))) CLOCK_SPEF=$(word 2,$(ECO1_CLOCK_$(firstword $(subst _, ,$*)))) \
	  CLOCK_SDC=$(abspath $(PORT_SDC)) CLOCK_CORNER=$(lastword $(subst _, ,$*)) CLOCK_OUT=$@.new \
	  CLOCK_LIBS="$(CHECK_CORNER_LIBS_$(lastword $(subst _, ,$*)))" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit $(LAYOUT_ROOT)/scripts/check_clock_tree.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv -f $@.new $@

ECO1_CLOCK_FILES := $(foreach state,release eco,$(foreach corner,$(PORT_CORNERS),$(ECO1_PORT_OUT)/clock/$(state)_$(corner).txt))

# Change report of the ECO
$(ECO1_PORT_OUT)/eco1_report.txt: $(ECO1_PORT_OUT)/final.def $(ECO1_CLOCK_FILES) $(ECO1_FLOW)/write_report.py
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_utilization.py --def $(PORT_OUT)/final.def > $(ECO1_PORT_OUT)/release_utilization.txt \
	  || { cat $(ECO1_PORT_OUT)/release_utilization.txt; exit 1; }
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_utilization.py --def $(ECO1_PORT_OUT)/final.def > $(ECO1_PORT_OUT)/utilization.txt \
	  || { cat $(ECO1_PORT_OUT)/utilization.txt; exit 1; }
	$(PYTHON) $(ECO1_FLOW)/write_report.py --cones $(ECO1_PORT_OUT)/cones.rpt --changes $(ECO1_PORT_OUT)/eco_report.txt \
	  --patch $(ECO1_PORT_OUT)/eco1_patch.txt --prefix $(ECO1_PREFIX) \
	  --release-utilization $(ECO1_PORT_OUT)/release_utilization.txt --utilization $(ECO1_PORT_OUT)/utilization.txt \
	  --release-routed $(PORT_OUT)/routed_figures.txt --routed $(ECO1_PORT_OUT)/routed_figures.txt \
	  $(foreach corner,$(PORT_CORNERS),--clock $(corner) $(ECO1_PORT_OUT)/clock/release_$(corner).txt \
	    $(ECO1_PORT_OUT)/clock/eco_$(corner).txt) \
	  --out $@ --frozen $(ECO1_PORT_OUT)/frozen_except.toml

.PHONY: eco1-cones eco1-port eco1-views-port eco1-report-port
eco1-cones: $(ECO1_PORT_OUT)/changes.txt
eco1-port: $(ECO1_PORT_OUT)/final.def
eco1-views-port: $(ECO1_PORT_VIEWS)
eco1-report-port: $(ECO1_PORT_OUT)/eco1_report.txt

# The project's checks on the ECO partition
# The scan shift runs through the chains that the ECO's own report lists.
ECO1_CHECKS := $(ECO1_PORT_OUT)/checks

$(ECO1_CHECKS)/scan/ulc_port.v: $(ECO1_PORT_OUT)/final.def
	@mkdir -p $(@D)
	SCAN_LEFS="$(CHECK_LEFS)" SCAN_DEF=$< SCAN_NETLIST=$@.new timeout $(CHECK_TIMEOUT) $(DEF_READER) -exit -no_init \
	  $(LAYOUT_ROOT)/tests/scan/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv -f $@.new $@

$(ECO1_CHECKS)/scan/cells.v: $(ECO1_CHECKS)/scan/ulc_port.v
	$(PYTHON) $(LAYOUT_ROOT)/tests/scan/cell_models.py $^ --out $@

.PHONY: eco1-checks-port
eco1-checks-port: $(ECO1_CHECKS)/scan/ulc_port.v $(ECO1_CHECKS)/scan/cells.v $(ECO1_CLOCK_FILES)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_utilization.py --def $(ECO1_PORT_OUT)/final.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_slvt.py $(ECO1_PORT_OUT)/final.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_hold_buffers.py --require-repair --def $(ECO1_PORT_OUT)/final.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_clock_tree.py $(addprefix --port ,$(filter %/eco_WC.txt %/eco_BC.txt,$(ECO1_CLOCK_FILES)))
	$(PYTHON) $(LAYOUT_ROOT)/tests/scan/run_scan_shift.py --top ulc_port --netlist $(ECO1_CHECKS)/scan/ulc_port.v \
	  --chains $(ECO1_PORT_REPORTS)/scan_chains.rpt --cells $(ECO1_CHECKS)/scan/cells.v --out $(ECO1_CHECKS)/scan/port \
	  --timeout $(CHECK_TIMEOUT)
