# Layout flow

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_FLOW := $(LAYOUT_ROOT)/flow
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_THREADS ?= 8
PYTHON ?= python3

include $(LAYOUT_ROOT)/tools/layout.mk

# Flops with Q have no scan twin, and the platform resets this list, so it is given here
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

PORT_NETLIST ?= $(BUILD)/ulc_port/synth.v
PORT_SDC ?= flow/constraints/ulc_port.func.sdc
TOP_NETLIST ?= $(BUILD)/ulc_top/synth.v
TOP_SDC ?= flow/constraints/ulc_top.func.sdc

# Stock flow for one level: $(1) level, $(2) netlist, $(3) constraints, $(4) views of blocks
define layout_level
$(1)_OUT := $(BUILD_DIR)/$(1)
$(1)_RESULTS := $(BUILD_DIR)/$(1)/flow/results/asap7/$(1)/base
$(1)_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1)/flow \
  LAYOUT_FLOW=$(LAYOUT_FLOW) LAYOUT_FLOORPLAN=$(BUILD_DIR)/$(1)/floorplan LAYOUT_OUT=$(BUILD_DIR)/$(1) \
  LAYOUT_NETLIST=$(abspath $(2)) LAYOUT_SDC=$(abspath $(3)) LAYOUT_PORT=$(BUILD_DIR)/ulc_port \
  NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(LAYOUT_TOOL_VARS)

# Stage the netlist and constraints
$$($(1)_RESULTS)/1_synth.odb: $(2) $(3) $(4)
	mkdir -p $$($(1)_RESULTS)
	cp $(2) $$($(1)_RESULTS)/1_2_yosys.v
	cp $(3) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

# Floorplan, macros, taps, then scan swap in the floorplan's hook
# The generator keeps the date of a file that it writes unchanged
$(1)_FLOORPLAN_FILES := $(addprefix $(BUILD_DIR)/$(1)/floorplan/,floorplan.mk pins.tcl macros.tcl)
$$($(1)_FLOORPLAN_FILES): $(BUILD_DIR)/$(1)/floorplan/plan.json ;

$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN_FILES) \
    $(LAYOUT_FLOW)/scan/swap_scan.tcl
	$$($(1)_ORFS) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb
	$$($(1)_ORFS) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$($(1)_ORFS) do-2_3_floorplan_tapcell

# Power grid
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $(LAYOUT_FLOW)/pdn/$(1).pdn.tcl \
    $(wildcard $(LAYOUT_FLOW)/$(1)/post_pdn.tcl)
	$$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# First global placement and scan stitch
$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/2_floorplan.odb $(LAYOUT_FLOW)/scan/stitch_scan.tcl \
    $(LAYOUT_FLOW)/$(1)/stitch.tcl $(wildcard $(LAYOUT_FLOW)/$(1)/scan_chains.tcl)
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

# Global placement, repair and legal placement
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb
	$$($(1)_ORFS) do-3_3_place_gp

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb $(LAYOUT_FLOW)/$(1)/post_place.tcl
	$$($(1)_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# Copy the database last, so that a failed check is redone on the next call
$(BUILD_DIR)/$(1)/placed.odb: $$($(1)_RESULTS)/3_place.odb
	$(PYTHON) $(LAYOUT_ROOT)/scripts/layout_picture.py --def $(BUILD_DIR)/$(1)/placed.def \
	  --out $(BUILD_DIR)/$(1)/placed.png $(if $(filter ulc_top,$(1)),--lef $(BUILD_DIR)/ulc_port/views/ulc_port.lef)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_floorplan.py --level $(1) --def $(BUILD_DIR)/$(1)/placed.def \
	  --plan $(BUILD_DIR)/$(1)/floorplan/plan.json --config $(LAYOUT_FLOW)/$(1)/config.mk \
	  --chains $(BUILD_DIR)/$(1)/flow/reports/asap7/$(1)/base/scan_chains.rpt \
	  $(if $(filter ulc_top,$(1)),--lef $(BUILD_DIR)/ulc_port/views/ulc_port.lef)
	cp $$< $$@
endef

$(eval $(call layout_level,ulc_port,$(PORT_NETLIST),$(PORT_SDC)))
$(eval $(call layout_level,ulc_top,$(TOP_NETLIST),$(TOP_SDC),$(BUILD_DIR)/ulc_port/views/ulc_port.lef))

# Floorplans from the netlists
$(BUILD_DIR)/ulc_port/floorplan/plan.json: $(PORT_NETLIST) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py
	$(PYTHON) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py --level ulc_port --netlist $(PORT_NETLIST) --out $(dir $@)

$(BUILD_DIR)/ulc_top/floorplan/plan.json: $(TOP_NETLIST) $(BUILD_DIR)/ulc_port/floorplan/plan.json \
    $(LAYOUT_FLOW)/floorplan/gen_floorplan.py
	$(PYTHON) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py --level ulc_top --netlist $(TOP_NETLIST) \
	  --partition-plan $(BUILD_DIR)/ulc_port/floorplan/plan.json --out $(dir $@)

.PHONY: place-port place-top
place-port: $(BUILD_DIR)/ulc_port/placed.odb
place-top: $(BUILD_DIR)/ulc_top/placed.odb

# Clock tree, routing and finishing of the partition
# Each stage keeps a stamp with the hash of its database, hooks and
# settings, so it redoes only when one of them changes in content.
PORT_RESULTS := $(ulc_port_RESULTS)
PORT_OUT := $(BUILD_DIR)/ulc_port
PORT_CORNERS ?= WC BC
PORT_VIEW_CORNERS ?= WC TC BC
# From the tree on, clock gates may be sized up, and hold repair may use
# the delay cells (HB*xp67), because an interface input needs several
# times a buffer's delay. The small cells stay barred letter by letter.
PORT_SMALL_CELLS = $(foreach letter,A B C D E F G I J K L M N O P Q R S T U V W X Y Z,$(letter)*xp*_ASAP7*) HAxp5_ASAP7*
PORT_DONT_USE = $(filter-out ICG* *xp*_ASAP7*,$(LAYOUT_DONT_USE)) $(PORT_SMALL_CELLS) ICGx1_ASAP7* ICG*DC_ASAP7*
PORT_STAGE = $(ulc_port_ORFS) CORNERS="$(PORT_CORNERS)" DONT_USE_CELLS="$(PORT_DONT_USE)" $(PORT_TOOL_VARS)

define layout_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

PORT_CTS_INPUTS := $(PORT_OUT)/placed.odb $(PORT_RESULTS)/3_place.sdc $(abspath $(PORT_SDC)) \
  $(LAYOUT_FLOW)/ulc_port/cts.mk $(filter-out $(wildcard $(LAYOUT_FLOW)/cts/top_*.tcl),$(wildcard $(LAYOUT_FLOW)/cts/*.tcl)) \
  $(LAYOUT_FLOW)/route/report_stage.tcl $(wildcard $(LAYOUT_ROOT)/tools/layout_*.tcl)
PORT_GRT_INPUTS := $(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/4_cts.sdc $(LAYOUT_FLOW)/ulc_port/route.mk \
  $(LAYOUT_FLOW)/route/post_global_route.tcl $(LAYOUT_FLOW)/route/report_stage.tcl
PORT_ROUTE_INPUTS := $(PORT_RESULTS)/5_1_grt.odb $(PORT_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_port/route.mk
PORT_FINAL_INPUTS := $(PORT_RESULTS)/5_3_eco.odb $(PORT_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_port/route.mk
PORT_VIEW_INPUTS := $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc $(abspath $(PORT_SDC)) \
  $(LAYOUT_FLOW)/ulc_port/write_abstract.tcl

$(PORT_OUT)/stamps/cts.stamp: $(PORT_CTS_INPUTS) FORCE
	$(call layout_stamp,$(PORT_CTS_INPUTS),$(PORT_STAGE))

$(PORT_OUT)/stamps/grt.stamp: $(PORT_GRT_INPUTS) FORCE
	$(call layout_stamp,$(PORT_GRT_INPUTS),$(PORT_STAGE))

$(PORT_OUT)/stamps/route.stamp: $(PORT_ROUTE_INPUTS) FORCE
	$(call layout_stamp,$(PORT_ROUTE_INPUTS),$(PORT_STAGE))

$(PORT_OUT)/stamps/final.stamp: $(PORT_FINAL_INPUTS) FORCE
	$(call layout_stamp,$(PORT_FINAL_INPUTS),$(PORT_STAGE))

$(PORT_OUT)/stamps/views.stamp: $(PORT_VIEW_INPUTS) FORCE
	$(call layout_stamp,$(PORT_VIEW_INPUTS),$(ulc_port_ORFS) $(PORT_VIEW_CORNERS))

# Clock tree, with its repair in the hook
$(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/4_cts.sdc &: $(PORT_OUT)/stamps/cts.stamp
	$(PORT_STAGE) do-4_1_cts do-4_cts

# Global route with repair, judged before detailed routing
$(PORT_RESULTS)/5_1_grt.odb $(PORT_RESULTS)/5_1_grt.sdc &: $(PORT_OUT)/stamps/grt.stamp
	$(PORT_STAGE) do-5_1_grt

# Detailed route and antenna repair, once global routing has left no
# overflow and setup within the floor (ps) at every corner
PORT_ROUTE_SETUP_FLOOR ?= -20
grt_judge = awk -v floor=$(1) \
  '$$1 == "overflow_edges" && $$2 > 0 { print "Global route overflows on " $$2 " edges"; bad = 1 } \
   $$1 ~ /^setup_wns_/ && $$2 < floor { print "Global route misses setup: " $$1 " " $$2; bad = 1 } \
   END { exit bad }'

$(PORT_RESULTS)/5_2_route.odb: $(PORT_OUT)/stamps/route.stamp
	@$(call grt_judge,$(PORT_ROUTE_SETUP_FLOOR)) $(PORT_OUT)/global_route_figures.txt || \
	  { echo "Read the congestion and paths in $(PORT_OUT)/global_route_timing.rpt first"; exit 1; }
	$(PORT_STAGE) do-5_2_route

# Routed ECO: repair on extracted wires, legalize and reroute what changed,
# then fill. Its database replaces the stock filler step's.
ECO_INPUTS := $(wildcard $(LAYOUT_FLOW)/eco/*.tcl)
PORT_ECO_MARGINS = ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_MARGIN=4 ECO_HOLD_REACH=0
PORT_ECO_INPUTS := $(PORT_RESULTS)/5_2_route.odb $(PORT_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_port/route.mk $(ECO_INPUTS)

$(PORT_OUT)/stamps/eco.stamp: $(PORT_ECO_INPUTS) FORCE
	$(call layout_stamp,$(PORT_ECO_INPUTS),$(PORT_STAGE) $(PORT_ECO_MARGINS))

$(PORT_RESULTS)/5_3_eco.odb: $(PORT_OUT)/stamps/eco.stamp
	rm -f $@
	$(PORT_STAGE) $(PORT_ECO_MARGINS) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	test -f $@

# The final database, its DEF and netlist
$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc &: $(PORT_OUT)/stamps/final.stamp
	cp $(PORT_RESULTS)/5_3_eco.odb $(PORT_RESULTS)/5_route.odb
	$(PORT_STAGE) do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Merged GDS, then the routed figures and the files for sign-off
$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.odb
	$(PORT_STAGE) do-gds

$(PORT_OUT)/final.def: $(PORT_RESULTS)/6_final.gds
	$(PORT_STAGE) run RUN_SCRIPT=$(LAYOUT_FLOW)/route/report_routed.tcl RUN_LOG_NAME_STEM=report_routed
	cp $(PORT_RESULTS)/6_final.gds $(PORT_OUT)/final.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_OUT)/final.v
	cp $(PORT_RESULTS)/6_final.def $@

# Timing views for the top, one corner a session
$(PORT_OUT)/views/ulc_port.lef: $(PORT_OUT)/stamps/views.stamp
	mkdir -p $(@D)
	grep -v set_driving_cell $(abspath $(PORT_SDC)) > $(@D)/ulc_port.sdc
	for corner in $(PORT_VIEW_CORNERS); do \
	  $(ulc_port_ORFS) run CORNER=$$corner RUN_SCRIPT=$(LAYOUT_FLOW)/ulc_port/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner LAYOUT_ABSTRACT=$(@D) LAYOUT_ABSTRACT_DB=6_final.odb || exit 1; \
	done

.PHONY: cts-port grt-port eco-port route-port views-port
cts-port: $(PORT_RESULTS)/4_cts.odb
grt-port: $(PORT_RESULTS)/5_1_grt.odb
eco-port: $(PORT_RESULTS)/5_3_eco.odb
route-port: $(PORT_OUT)/final.def
views-port: $(PORT_OUT)/views/ulc_port.lef

# Clock tree, routing and finishing of the top
# The partitions enter by their routed views, one Liberty file a corner.
TOP_RESULTS := $(ulc_top_RESULTS)
TOP_OUT := $(BUILD_DIR)/ulc_top
TOP_CORNERS ?= WC BC
TOP_DONT_USE = $(PORT_DONT_USE)
TOP_STAGE = $(ulc_top_ORFS) CORNERS="$(TOP_CORNERS)" DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_TOOL_VARS)
TOP_VIEWS := $(PORT_OUT)/views/ulc_port.lef $(foreach corner,$(TOP_CORNERS),$(PORT_OUT)/views/ulc_port_$(corner).lib)

TOP_CTS_INPUTS := $(TOP_OUT)/placed.odb $(TOP_RESULTS)/3_place.sdc $(abspath $(TOP_SDC)) $(TOP_VIEWS) \
  $(LAYOUT_FLOW)/ulc_top/cts.mk $(wildcard $(LAYOUT_FLOW)/cts/*.tcl) $(LAYOUT_FLOW)/route/report_stage.tcl \
  $(LAYOUT_FLOW)/ulc_top/net_layers.tcl $(LAYOUT_FLOW)/ulc_top/scan_chains.tcl $(LAYOUT_FLOW)/scan/reorder_scan.tcl \
  $(wildcard $(LAYOUT_ROOT)/tools/layout_top_*.tcl)
TOP_GRT_INPUTS := $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(LAYOUT_FLOW)/ulc_top/route.mk \
  $(LAYOUT_FLOW)/route/post_global_route.tcl $(LAYOUT_FLOW)/route/report_stage.tcl $(LAYOUT_FLOW)/ulc_top/net_layers.tcl \
  $(LAYOUT_FLOW)/ulc_top/pre_global_route.tcl $(wildcard $(LAYOUT_ROOT)/tools/layout_top_*.tcl)
TOP_ROUTE_INPUTS := $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_top/route.mk \
  $(LAYOUT_FLOW)/route/post_detail_route.tcl $(LAYOUT_FLOW)/ulc_top/pre_detail_route.tcl \
  $(wildcard $(LAYOUT_ROOT)/tools/layout_top_*.tcl)
TOP_FINAL_INPUTS := $(TOP_RESULTS)/5_3_eco.odb $(TOP_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_top/route.mk \
  $(PORT_OUT)/final.gds

$(TOP_OUT)/stamps/cts.stamp: $(TOP_CTS_INPUTS) FORCE
	$(call layout_stamp,$(TOP_CTS_INPUTS),$(TOP_STAGE))

$(TOP_OUT)/stamps/grt.stamp: $(TOP_GRT_INPUTS) FORCE
	$(call layout_stamp,$(TOP_GRT_INPUTS),$(TOP_STAGE))

$(TOP_OUT)/stamps/route.stamp: $(TOP_ROUTE_INPUTS) FORCE
	$(call layout_stamp,$(TOP_ROUTE_INPUTS),$(TOP_STAGE))

$(TOP_OUT)/stamps/final.stamp: $(TOP_FINAL_INPUTS) FORCE
	$(call layout_stamp,$(TOP_FINAL_INPUTS),$(TOP_STAGE))

# Top tree, clock spine, weight RAM clocks and receive clocks, with repair in the hook
$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc &: $(TOP_OUT)/stamps/cts.stamp
	$(TOP_STAGE) do-4_1_cts do-4_cts

# Global route with repair, judged before detailed routing
$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc &: $(TOP_OUT)/stamps/grt.stamp
	$(TOP_STAGE) do-5_1_grt

TOP_ROUTE_SETUP_FLOOR ?= -20

$(TOP_RESULTS)/5_2_route.odb: $(TOP_OUT)/stamps/route.stamp
	@$(call grt_judge,$(TOP_ROUTE_SETUP_FLOOR)) $(TOP_OUT)/global_route_figures.txt || \
	  { echo "Read the congestion and paths in $(TOP_OUT)/global_route_timing.rpt first"; exit 1; }
	$(TOP_STAGE) do-5_2_route

# Routed ECO, with the larger hold margin that shift mode needs. Top
# registers that arrive before 300 ps at SS get clock pads, so that the
# skew across the levels holds with partition sinks up to 390 ps.
TOP_ECO_MARGINS = ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=15 ECO_HOLD_SETUP_MARGIN=0 ECO_HOLD_REACH=40 \
  ECO_CLOCK_FLOOR=300 ECO_CLOCK_RISE=4
TOP_ECO_INPUTS := $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(LAYOUT_FLOW)/ulc_top/route.mk \
  $(TOP_VIEWS) $(ECO_INPUTS) $(wildcard $(LAYOUT_ROOT)/tools/layout_top_*.tcl)

$(TOP_OUT)/stamps/eco.stamp: $(TOP_ECO_INPUTS) FORCE
	$(call layout_stamp,$(TOP_ECO_INPUTS),$(TOP_STAGE) $(TOP_ECO_MARGINS))

$(TOP_RESULTS)/5_3_eco.odb: $(TOP_OUT)/stamps/eco.stamp
	rm -f $@
	$(TOP_STAGE) $(TOP_ECO_MARGINS) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	test -f $@

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc &: $(TOP_OUT)/stamps/final.stamp
	cp $(TOP_RESULTS)/5_3_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_STAGE) do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS with the partition's own layout merged in
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_STAGE) do-gds

$(TOP_OUT)/final.def: $(TOP_RESULTS)/6_final.gds
	$(TOP_STAGE) run RUN_SCRIPT=$(LAYOUT_FLOW)/route/report_routed.tcl RUN_LOG_NAME_STEM=report_routed
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v
	cp $(TOP_RESULTS)/6_final.def $@

.PHONY: cts-top grt-top eco-top route-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
eco-top: $(TOP_RESULTS)/5_3_eco.odb
route-top: $(TOP_OUT)/final.def
