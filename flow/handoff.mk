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

# Copy the constraints of every mode, as sign-off reads them
.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1):
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@files=$$$$(cd $(LAYOUT_ROOT) && $(PYTHON) $(HANDOFF_MANIFEST) --list-sdc signoff/$(1).toml) || exit 1; \
	for file in $$$$files; do \
	  cmp -s $(LAYOUT_ROOT)/$$$$file $(HANDOFF_DIR)/$(1)/$$$${file##*/} || \
	    { cp $(LAYOUT_ROOT)/$$$$file $(HANDOFF_DIR)/$(1)/ && echo "Copied $$$$file"; } || exit 1; \
	done
endef

HANDOFF_ulc_port_DB = $(HANDOFF_PORT_DB)
HANDOFF_ulc_top_DB = $(HANDOFF_TOP_DB)
HANDOFF_ulc_port_GDS = $(HANDOFF_PORT_GDS)
HANDOFF_ulc_top_GDS = $(HANDOFF_TOP_GDS)

$(eval $(call handoff_level,ulc_port,$(PORT_SDC)))
$(eval $(call handoff_level,ulc_top,$(TOP_SDC)))
$(foreach level,ulc_port ulc_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Manifest, which fails on a missing, empty or stray view
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_ulc_port_VIEWS) $(HANDOFF_ulc_top_VIEWS) handoff-sdc-ulc_port handoff-sdc-ulc_top FORCE
	cd $(LAYOUT_ROOT) && $(PYTHON) $(HANDOFF_MANIFEST) --handoff $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
	  --level ulc_port signoff/ulc_port.toml --level ulc_top signoff/ulc_top.toml \
	  --source ulc_port $(abspath $(HANDOFF_PORT_DB)) --source ulc_top $(abspath $(HANDOFF_TOP_DB)) --out $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt
