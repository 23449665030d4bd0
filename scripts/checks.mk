# Project checks beyond sign-off

BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

# The clock tree check reads the layout's own databases, so it runs in the
# layout tool when the layout make file names one
CHECK_TIMER ?= $(or $(LAYOUT_EXE),openroad)
FLAT_TIMER ?= sta
DEF_READER ?= openroad

# Layouts under test; override to check another stage
CHECK_PORT_DEF ?= $(BUILD)/ulc_port/final.def
CHECK_TOP_DEF ?= $(BUILD)/ulc_top/final.def
CHECK_PORT_LEF ?= $(BUILD)/ulc_port/views/ulc_port.lef
CHECK_PORT_HOLD_DEF ?= $(BUILD)/ulc_port/final.def
CHECK_TOP_HOLD_DEF ?= $(BUILD)/ulc_top/final.def
CHECK_PORT_RESULTS ?= $(BUILD)/ulc_port/flow/results/asap7/ulc_port/base
CHECK_TOP_RESULTS ?= $(BUILD)/ulc_top/flow/results/asap7/ulc_top/base
CHECK_PORT_CLOCK_DB ?= $(CHECK_PORT_RESULTS)/6_final.odb
CHECK_TOP_CLOCK_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_PORT_SDC ?= flow/constraints/ulc_port.func.sdc
CHECK_TOP_SDC ?= flow/constraints/ulc_top.func.sdc
CHECK_PORT_VIEWS ?= $(BUILD)/ulc_port/views
CHECK_PORT_CHAINS ?= $(BUILD)/ulc_port/flow/reports/asap7/ulc_port/base/scan_chains.rpt
CHECK_TOP_CHAINS ?= $(BUILD)/ulc_top/flow/reports/asap7/ulc_top/base/scan_chains.rpt

# Liberty by corner: WC is SS, BC is FF; the macros have a typical view only
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_MACRO_LIBS = $(addprefix $(CHECK_LIB_DIR)/,fakeregfile_64x64.lib fakeram_256x64.lib fakeram_256x128.lib)
check_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_*.lib*)))) $(CHECK_MACRO_LIBS)
CHECK_CORNER_LIBS_WC = $(call check_libs,SS)
CHECK_CORNER_LIBS_BC = $(call check_libs,FF)
CHECK_CORNERS ?= WC BC

# Without SPEF the parasitics are estimated; global_routing once the database has routes
CHECK_CLOCK_ESTIMATE ?= placement
CHECK_PORT_CLOCK_SPEF_WC ?= $(CHECK_PORT_SPEF_WC)
CHECK_PORT_CLOCK_SPEF_BC ?= $(CHECK_PORT_SPEF_BC)
CHECK_TOP_CLOCK_SPEF_WC ?= $(CHECK_TOP_SPEF_WC)
CHECK_TOP_CLOCK_SPEF_BC ?= $(CHECK_TOP_SPEF_BC)

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_64x64.lef fakeram_256x64.lef fakeram_256x128.lef)

.PHONY: checks check-slvt check-utilization check-hold-buffers check-clock-tree check-clock-tree-port \
  check-clock-tree-top check-flat-timing check-scan check-scan-port check-scan-top check-scan-paths

checks: check-slvt check-utilization check-hold-buffers check-clock-tree check-scan check-scan-paths

# Threshold mix and floorplan
check-slvt:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $(CHECK_PORT_DEF)
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_slvt.py $(CHECK_TOP_DEF)

check-utilization:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_utilization.py --def $(CHECK_PORT_DEF)
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_utilization.py --def $(CHECK_TOP_DEF) --lef $(CHECK_PORT_LEF)

# Hold buffers, once hold repair has run
check-hold-buffers:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_hold_buffers.py --require-repair --def $(CHECK_PORT_HOLD_DEF)
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_hold_buffers.py --require-repair --def $(CHECK_TOP_HOLD_DEF) --lef $(CHECK_PORT_LEF)

# Clock arrivals, one session a corner, then the limits at each level and across them
check-clock-tree: check-clock-tree-top

$(CHECKS_OUT)/clock/ulc_port_%.txt: $(CHECK_PORT_CLOCK_DB) FORCE
	@mkdir -p $(@D)
	CLOCK_DB=$(abspath $<) CLOCK_SDC=$(abspath $(CHECK_PORT_SDC)) CLOCK_CORNER=$* CLOCK_OUT=$(abspath $@).new \
	  CLOCK_ESTIMATE=$(CHECK_CLOCK_ESTIMATE) CLOCK_LIBS="$(CHECK_CORNER_LIBS_$*)" CLOCK_SPEF="$(CHECK_PORT_CLOCK_SPEF_$*)" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit $(CHECKS_ROOT)/scripts/check_clock_tree.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv -f $@.new $@

$(CHECKS_OUT)/clock/ulc_top_%.txt: $(CHECK_TOP_CLOCK_DB) FORCE
	@mkdir -p $(@D)
	CLOCK_DB=$(abspath $<) CLOCK_SDC=$(abspath $(CHECK_TOP_SDC)) CLOCK_CORNER=$* CLOCK_OUT=$(abspath $@).new \
	  CLOCK_ESTIMATE=$(CHECK_CLOCK_ESTIMATE) CLOCK_LIBS="$(CHECK_CORNER_LIBS_$*) $(CHECK_PORT_VIEWS)/ulc_port_$*.lib" CLOCK_SPEF="$(CHECK_TOP_CLOCK_SPEF_$*)" \
	  CLOCK_RC_TCL=$(CHECKS_ROOT)/flow/ulc_top/layer_rc.tcl \
	  timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) -exit $(CHECKS_ROOT)/scripts/check_clock_tree.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv -f $@.new $@

check-clock-tree-port: $(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/clock/ulc_port_$(corner).txt)
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_clock_tree.py $(addprefix --port ,$^)

check-clock-tree-top: $(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/clock/ulc_port_$(corner).txt \
    $(CHECKS_OUT)/clock/ulc_top_$(corner).txt)
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_clock_tree.py $(addprefix --port ,$(filter %/ulc_port_WC.txt %/ulc_port_BC.txt,$^)) \
	  $(addprefix --top ,$(filter %/ulc_top_WC.txt %/ulc_top_BC.txt,$^))

# Flat timing of the routed levels, one corner a session
# The sign-off runs' own netlists and extracted parasitics, SS as WC and FF as BC
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_PORT_NETLIST ?= $(CHECK_SIGNOFF)/ulc_port/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/ulc_top/layout/final.v
CHECK_PORT_SPEF_WC ?= $(CHECK_SIGNOFF)/ulc_port/parasitics/SS.spef
CHECK_PORT_SPEF_BC ?= $(CHECK_SIGNOFF)/ulc_port/parasitics/FF.spef
CHECK_TOP_SPEF_WC ?= $(CHECK_SIGNOFF)/ulc_top/parasitics/SS.spef
CHECK_TOP_SPEF_BC ?= $(CHECK_SIGNOFF)/ulc_top/parasitics/FF.spef

check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	for corner in $(CHECK_CORNERS); do \
	  case $$corner in WC) libs="$(CHECK_CORNER_LIBS_WC)"; port_spef=$(CHECK_PORT_SPEF_WC); top_spef=$(CHECK_TOP_SPEF_WC) ;; \
	    BC) libs="$(CHECK_CORNER_LIBS_BC)"; port_spef=$(CHECK_PORT_SPEF_BC); top_spef=$(CHECK_TOP_SPEF_BC) ;; \
	    *) echo "FAIL: unknown corner $$corner"; exit 1 ;; esac; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	    FLAT_SDC=$(CHECK_TOP_SDC) FLAT_TOP_SPEF=$$top_spef FLAT_PORT_SPEF=$$port_spef \
	    FLAT_OUT=$(CHECKS_OUT)/flat/flat_$$corner.txt \
	    timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	    > $(CHECKS_OUT)/flat/flat_$$corner.log 2>&1; status=$$?; \
	  grep -v '^Warning' $(CHECKS_OUT)/flat/flat_$$corner.log | tail -n 30; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Scan shift through every chain of the stitched netlists
$(CHECKS_OUT)/scan/ulc_port.v: $(CHECK_PORT_DEF)
$(CHECKS_OUT)/scan/ulc_top.v: $(CHECK_TOP_DEF)
$(CHECKS_OUT)/scan/%.v:
	@mkdir -p $(@D)
	SCAN_LEFS="$(CHECK_LEFS) $(if $(filter ulc_top,$*),$(abspath $(CHECK_PORT_LEF)))" SCAN_DEF=$(abspath $<) \
	  SCAN_NETLIST=$(abspath $@).new timeout $(CHECK_TIMEOUT) $(DEF_READER) -exit -no_init \
	  $(CHECKS_ROOT)/tests/scan/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv -f $@.new $@

$(CHECKS_OUT)/scan/cells.v: $(CHECKS_OUT)/scan/ulc_port.v $(CHECKS_OUT)/scan/ulc_top.v
	$(PYTHON) $(CHECKS_ROOT)/tests/scan/cell_models.py $^ --out $@

check-scan: check-scan-port check-scan-top

check-scan-port: $(CHECKS_OUT)/scan/ulc_port.v $(CHECKS_OUT)/scan/cells.v
	$(PYTHON) $(CHECKS_ROOT)/tests/scan/run_scan_shift.py --top ulc_port --netlist $< \
	  --chains $(CHECK_PORT_CHAINS) --cells $(CHECKS_OUT)/scan/cells.v --out $(CHECKS_OUT)/scan/port \
	  --timeout $(CHECK_TIMEOUT)

check-scan-top: $(CHECKS_OUT)/scan/ulc_top.v $(CHECKS_OUT)/scan/ulc_port.v $(CHECKS_OUT)/scan/cells.v
	$(PYTHON) $(CHECKS_ROOT)/tests/scan/run_scan_shift.py --top ulc_top \
	  --netlist $(CHECKS_OUT)/scan/ulc_top.v --netlist $(CHECKS_OUT)/scan/ulc_port.v \
	  --chains $(CHECK_TOP_CHAINS) --partition-chains $(CHECK_PORT_CHAINS) --cells $(CHECKS_OUT)/scan/cells.v \
	  --out $(CHECKS_OUT)/scan/top --simulator verilator --timeout $(CHECK_TIMEOUT)

# Proof of the functional-mode scan exceptions on the routed netlists
CHECK_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_*.lib*))

# The clk_cfg gate makes a clock, so test_mode holds it open through shift
# and capture alike; every other gate and scan flop follows scan_en
CHECK_TEST_MODE_GATES ?= \\u_clocks.u_cfg_gate.u_icg

check-scan-paths:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_scan_paths.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --port-netlist $(CHECK_PORT_NETLIST) $(addprefix --liberty ,$(CHECK_SEQ_LIBS)) \
	  $(addprefix --test-mode-gate ,$(CHECK_TEST_MODE_GATES))

# Hold, hold buffer and clock tables of the sign-off runs
# Give the commit that the runs were made from. The generator fails when the
# runs' committed inputs differ from that commit's files.
TABLES_COMMIT ?= $(shell git -C $(CHECKS_ROOT) rev-parse --short HEAD)
TABLES_OUT ?= $(CHECKS_ROOT)/doc/signoff_tables.rst

.PHONY: tables
tables: $(foreach corner,WC BC,$(CHECKS_OUT)/clock/ulc_port_$(corner).txt $(CHECKS_OUT)/clock/ulc_top_$(corner).txt)
	$(PYTHON) $(CHECKS_ROOT)/scripts/gen_signoff_tables.py --signoff $(CHECK_SIGNOFF) \
	  --port-def $(CHECK_PORT_HOLD_DEF) --top-def $(CHECK_TOP_HOLD_DEF) --port-lef $(CHECK_PORT_LEF) \
	  --clock-dir $(CHECKS_OUT)/clock --commit $(TABLES_COMMIT) --root $(CHECKS_ROOT) --out $(TABLES_OUT) \
	  $(if $(TABLES_NAME_SUFFIX),--name-suffix $(TABLES_NAME_SUFFIX))

FORCE:
