# Views for chip integration

# Routed database and GDS of each level
# A later layout stage can name its own database here. The views are
# written from these files as they stand, and the layout is never rerun
# from this file, so route both levels first.
HANDOFF_PORT_DB ?= $(PORT_RESULTS)/6_final.odb
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_PORT_GDS ?= $(PORT_OUT)/final.gds
HANDOFF_TOP_GDS ?= $(TOP_OUT)/final.gds

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FLOW := $(LAYOUT_FLOW)/handoff
HANDOFF_CORNERS := WC TC BC
HANDOFF_MANIFEST := $(LAYOUT_ROOT)/scripts/write_manifest.py

# The stamps leave out the thread count, which changes no view
HANDOFF_COMMAND = $(LAYOUT_TOOL_VARS) $(FLOW_HOME) $(PLATFORM_DIR)

# The top takes each partition by its view at the same corner. The
# weight RAMs have a typical view only, which serves every corner.
HANDOFF_ulc_top_INPUTS = $(HANDOFF_DIR)/ulc_port/ulc_port_$(1).lib
HANDOFF_ulc_top_VARS = ADDITIONAL_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_DIR)/ulc_port/ulc_port_$(1).lib"

# Timing session of one level at one corner: $(1) level, $(2) corner
define handoff_corner
$(BUILD_DIR)/$(1)/handoff/timing_$(2).stamp: $(BUILD_DIR)/$(1)/handoff/database.stamp \
    $(BUILD_DIR)/$(1)/handoff/model.sdc $(call HANDOFF_$(1)_INPUTS,$(2)) FORCE
	$$(call layout_stamp,$$(filter-out FORCE,$$^) $(HANDOFF_FLOW)/write_timing.tcl $(LAYOUT_FLOW)/$(1)/config.mk,$(HANDOFF_COMMAND) $(call HANDOFF_$(1)_VARS,$(2)))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef &: $(BUILD_DIR)/$(1)/handoff/timing_$(2).stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "Writing the $(2) views of $(1)"
	@start=$$$$(date +%s); \
	$$($(1)_ORFS) run CORNER=$(2) RUN_SCRIPT=$(HANDOFF_FLOW)/write_timing.tcl RUN_LOG_NAME_STEM=handoff_$(2) \
	  HANDOFF_DB=$$(abspath $$(HANDOFF_$(1)_DB)) HANDOFF_SDC=$(BUILD_DIR)/$(1)/handoff/model.sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(call HANDOFF_$(1)_VARS,$(2)) > $(BUILD_DIR)/$(1)/handoff/timing_$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/handoff/timing_$(2).log; rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(2).* $(HANDOFF_DIR)/manifest.txt; exit 1; }; \
	echo "Wrote the $(2) views of $(1) in $$$$(( $$$$(date +%s) - start )) s"
endef

# Views of one level: $(1) level, $(2) its functional constraints
define handoff_level
HANDOFF_$(1)_VIEWS := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .phys.v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Stamp the routed database
$(BUILD_DIR)/$(1)/handoff/database.stamp: FORCE
	@test -s $$(HANDOFF_$(1)_DB) || { echo "No routed database $$(HANDOFF_$(1)_DB): route $(1) first"; exit 1; }
	$$(call layout_stamp,$$(abspath $$(HANDOFF_$(1)_DB)),)

# Write the timing models without the input drivers. A model counts the
# driving cell into every arc, and the next level drives the pins itself.
$(BUILD_DIR)/$(1)/handoff/model.sdc: $(abspath $(2))
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

# Abstract and netlists
$(BUILD_DIR)/$(1)/handoff/physical.stamp: $(BUILD_DIR)/$(1)/handoff/database.stamp FORCE
	$$(call layout_stamp,$$< $(HANDOFF_FLOW)/write_physical.tcl,$(HANDOFF_COMMAND))

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .v .phys.v .pg.v) &: $(BUILD_DIR)/$(1)/handoff/physical.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "Writing the abstract and netlists of $(1)"
	@start=$$$$(date +%s); \
	$$($(1)_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/write_physical.tcl RUN_LOG_NAME_STEM=handoff_physical \
	  HANDOFF_DB=$$(abspath $$(HANDOFF_$(1)_DB)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  > $(BUILD_DIR)/$(1)/handoff/physical.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/handoff/physical.log; rm -f $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .v .phys.v .pg.v) $(HANDOFF_DIR)/manifest.txt; exit 1; }; \
	echo "Wrote the abstract and netlists of $(1) in $$$$(( $$$$(date +%s) - start )) s"

# Copy the GDS when its content changes
$(HANDOFF_DIR)/$(1)/$(1).gds: FORCE
	@mkdir -p $$(@D)
	@test -s $$(HANDOFF_$(1)_GDS) || { echo "No GDS $$(HANDOFF_$(1)_GDS): route $(1) first"; exit 1; }
	@cmp -s $$(HANDOFF_$(1)_GDS) $$@ || { cp $$(HANDOFF_$(1)_GDS) $$@; echo "Copied $$(HANDOFF_$(1)_GDS)"; }

# List the kit's, the macros' and the partition's views of the corner as
# the flow does, with the hand-off's own abstract of the partition
$(BUILD_DIR)/$(1)/handoff/sdc_views.sh: FORCE
	@mkdir -p $$(@D)
	@{ echo "HANDOFF_LEVEL=$(1)"; \
	  echo "HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v"; \
	  echo "HANDOFF_CORNERS=$(HANDOFF_SDC_CORNER)"; \
	  echo "HANDOFF_LEFS='$$$$($$($(1)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	    | sed -n 's/^[A-Z_]*: *//p' | tr '\n' ' ' | sed '$(HANDOFF_$(1)_LEF_EDIT)')'"; \
	  echo "HANDOFF_LIBS_$(HANDOFF_SDC_CORNER)='$$$$($$($(1)_ORFS) CORNER=$(HANDOFF_SDC_CORNER) \
	    $(call HANDOFF_$(1)_VARS,$(HANDOFF_SDC_CORNER)) print-LIB_FILES | sed -n 's/^LIB_FILES: *//p')'"; \
	  echo "HANDOFF_SPEF_$(HANDOFF_SDC_CORNER)=$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_SDC_CORNER).spef"; \
	} > $$@.new
	@if grep -q "=''" $$@.new; then echo "No views listed for $(1):"; cat $$@.new; rm -f $$@.new; exit 1; fi
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# Constraints of one mode with every value resolved: $(1) level, $(2) mode
define handoff_sdc
HANDOFF_$(1)_$(2)_INPUTS = $(LAYOUT_ROOT)/flow/constraints/$(1).$(2).sdc $(HANDOFF_SIGNOFF_SDC) $(HANDOFF_SDC_SCRIPTS) \
  $(BUILD_DIR)/$(1)/handoff/sdc_views.sh $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_SDC_CORNER).spef \
  $(call HANDOFF_$(1)_INPUTS,$(HANDOFF_SDC_CORNER))

$(BUILD_DIR)/$(1)/handoff/sdc_$(2).stamp: $$(HANDOFF_$(1)_$(2)_INPUTS) FORCE
	$$(call layout_stamp,$$(HANDOFF_$(1)_$(2)_INPUTS),$(HANDOFF_OPENROAD) $(HANDOFF_STA))

# Read the flow's file behind the built tree, as sign-off does, and write
# what it ran
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(BUILD_DIR)/$(1)/handoff/sdc_$(2).stamp
	@mkdir -p $$(@D) $(BUILD_DIR)/$(1)/handoff/sdc_$(2)
	@echo "Resolving the $(2) constraints of $(1)"
	@start=$$$$(date +%s); cd $(BUILD_DIR)/$(1)/handoff/sdc_$(2) && set -a && . ../sdc_views.sh && set +a && \
	{ HANDOFF_SDC=$(LAYOUT_ROOT)/flow/constraints/$(1).$(2).sdc HANDOFF_RECORD=record.txt HANDOFF_FIGURES=flow.figures \
	  HANDOFF_FIGURE_CORNER=$(HANDOFF_SDC_CORNER) $(HANDOFF_OPENROAD) -no_init -exit -threads 1 \
	  $(HANDOFF_FLOW)/resolve_sdc.tcl > resolve.log 2>&1 && \
	  $(PYTHON) $(HANDOFF_FLOW)/write_resolved_sdc.py --flow-sdc $(LAYOUT_ROOT)/flow/constraints/$(1).$(2).sdc \
	    --record record.txt --out $$@.new >> resolve.log 2>&1; } \
	  || { tail -n 20 resolve.log; rm -f $$@ $$@.new $(HANDOFF_DIR)/manifest.txt; exit 1; }; \
	mv -f $$@.new $$@; \
	echo "Resolved the $(2) constraints of $(1) in $$$$(( $$$$(date +%s) - start )) s"

# Read the resolved file in a plain timer on the same views and compare
$(BUILD_DIR)/$(1)/handoff/sdc_$(2).check: $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc $(HANDOFF_SDC_SCRIPTS)
	@echo "Checking the $(2) constraints of $(1) at $(HANDOFF_SDC_CORNER)"
	@rm -f $$@ $(BUILD_DIR)/$(1)/handoff/sdc_$(2)/handoff.figures*
	@cd $(BUILD_DIR)/$(1)/handoff/sdc_$(2) && set -a && . ../sdc_views.sh && set +a && \
	HANDOFF_SDC=$$< HANDOFF_FIGURES=handoff.figures \
	  HANDOFF_FIGURE_CORNER=$(HANDOFF_SDC_CORNER) $(HANDOFF_STA) -no_init -exit -threads 1 \
	  $(HANDOFF_FLOW)/read_handoff_sdc.tcl > read.log 2>&1 \
	  || { grep -v '^Warning 1212' read.log | tail -n 20; rm -f $(HANDOFF_DIR)/manifest.txt; exit 1; }
	@cd $(BUILD_DIR)/$(1)/handoff/sdc_$(2) && \
	$(PYTHON) $(HANDOFF_FLOW)/compare_sdc.py --sdc $$< --flow flow.figures --handoff handoff.figures \
	  --corner $(HANDOFF_SDC_CORNER) > compare.log 2>&1; status=$$$$?; cat compare.log; \
	[ $$$$status -eq 0 ] && cp compare.log $$@ || { rm -f $(HANDOFF_DIR)/manifest.txt; exit 1; }
endef

# Resolved constraints
# The flow's constraints take their port budgets from the sign-off
# command's sdc.tcl, which integration does not have. Each mode is
# therefore read with it on the hand-off views of one corner and written
# out with every value resolved, and a plain timer then reads the written
# file on the same views and must find the same clocks, constraints,
# endpoints and slack as in the flow's file. One corner is loaded, as in
# sign-off, because with several the timer mixes their latencies on the
# generated clk_cfg.
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNER ?= WC
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta
HANDOFF_SDC_SCRIPTS := $(addprefix $(HANDOFF_FLOW)/,resolve_sdc.tcl read_handoff_sdc.tcl sdc_session.tcl \
  write_resolved_sdc.py compare_sdc.py)
HANDOFF_ulc_top_LEF_EDIT = s@[^ ]*/ulc_port\.lef@$(HANDOFF_DIR)/ulc_port/ulc_port.lef@

HANDOFF_ulc_port_DB = $(HANDOFF_PORT_DB)
HANDOFF_ulc_top_DB = $(HANDOFF_TOP_DB)
HANDOFF_ulc_port_GDS = $(HANDOFF_PORT_GDS)
HANDOFF_ulc_top_GDS = $(HANDOFF_TOP_GDS)

$(eval $(call handoff_level,ulc_port,$(PORT_SDC)))
$(eval $(call handoff_level,ulc_top,$(TOP_SDC)))
$(foreach level,ulc_port ulc_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,ulc_port ulc_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDC_CHECKS := $(foreach level,ulc_port ulc_top,$(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/$(level)/handoff/sdc_$(mode).check))

# Manifest, which fails on a missing, empty or stray view
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_ulc_port_VIEWS) $(HANDOFF_ulc_top_VIEWS) $(HANDOFF_SDC_CHECKS) FORCE
	cd $(LAYOUT_ROOT) && $(PYTHON) $(HANDOFF_MANIFEST) --handoff $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
	  --level ulc_port signoff/ulc_port.toml --level ulc_top signoff/ulc_top.toml \
	  --source ulc_port $(abspath $(HANDOFF_PORT_DB)) --source ulc_top $(abspath $(HANDOFF_TOP_DB)) --out $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt
