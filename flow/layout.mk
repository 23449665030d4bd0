# Layout through placement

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
ABSTRACT_CORNERS ?= WC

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
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $(LAYOUT_FLOW)/pdn/$(1).pdn.tcl
	$$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# First global placement and scan stitch
$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/2_floorplan.odb $(LAYOUT_FLOW)/scan/stitch_scan.tcl \
    $(LAYOUT_FLOW)/$(1)/stitch.tcl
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
	  --out $(BUILD_DIR)/$(1)/placed.png $(if $(filter ulc_top,$(1)),--lef $(BUILD_DIR)/ulc_port/abstract/ulc_port.lef)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_floorplan.py --level $(1) --def $(BUILD_DIR)/$(1)/placed.def \
	  --plan $(BUILD_DIR)/$(1)/floorplan/plan.json --config $(LAYOUT_FLOW)/$(1)/config.mk \
	  --chains $(BUILD_DIR)/$(1)/flow/reports/asap7/$(1)/base/scan_chains.rpt \
	  $(if $(filter ulc_top,$(1)),--lef $(BUILD_DIR)/ulc_port/abstract/ulc_port.lef)
	cp $$< $$@
endef

$(eval $(call layout_level,ulc_port,$(PORT_NETLIST),$(PORT_SDC)))
$(eval $(call layout_level,ulc_top,$(TOP_NETLIST),$(TOP_SDC),$(BUILD_DIR)/ulc_port/abstract/ulc_port.lef))

# Floorplans from the netlists
$(BUILD_DIR)/ulc_port/floorplan/plan.json: $(PORT_NETLIST) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py
	$(PYTHON) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py --level ulc_port --netlist $(PORT_NETLIST) --out $(dir $@)

$(BUILD_DIR)/ulc_top/floorplan/plan.json: $(TOP_NETLIST) $(BUILD_DIR)/ulc_port/floorplan/plan.json \
    $(LAYOUT_FLOW)/floorplan/gen_floorplan.py
	$(PYTHON) $(LAYOUT_FLOW)/floorplan/gen_floorplan.py --level ulc_top --netlist $(TOP_NETLIST) \
	  --partition-plan $(BUILD_DIR)/ulc_port/floorplan/plan.json --out $(dir $@)

# Partition abstract from the placed database, one corner a session
$(BUILD_DIR)/ulc_port/abstract/ulc_port.lef: $(BUILD_DIR)/ulc_port/placed.odb $(PORT_SDC) \
    $(LAYOUT_FLOW)/ulc_port/write_abstract.tcl
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(ulc_port_RESULTS)/3_place.sdc > $(dir $@)/ulc_port.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  $(ulc_port_ORFS) run CORNER=$$corner RUN_SCRIPT=$(LAYOUT_FLOW)/ulc_port/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner LAYOUT_ABSTRACT=$(dir $@) || exit 1; \
	done

.PHONY: place-port place-top
place-port: $(BUILD_DIR)/ulc_port/placed.odb
place-top: $(BUILD_DIR)/ulc_top/placed.odb
