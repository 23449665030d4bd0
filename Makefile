# Rigging-ULC build

BUILD ?= build
SIGNOFF ?= signoff

include tools/tools.mk

PORT_SOURCES := rtl/ulc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
TOP_SOURCES := $(PORT_SOURCES) $(sort $(wildcard rtl/top/*.sv))
PORT_SDC := flow/constraints/ulc_port.func.sdc
TOP_SDC := flow/constraints/ulc_top.func.sdc

.PHONY: synth synth-port synth-top validate early-port early-top FORCE

synth: synth-port synth-top

synth-port: $(BUILD)/ulc_port/synth.v

synth-top: $(BUILD)/ulc_top/synth.v

# Content stamps
# A stamp holds the hash of a stage's command and input files, and is
# rewritten only when that hash changes, so a stage redoes on new content
# and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $@ changed"; fi
endef

# Synthesis of the partition
$(BUILD)/ulc_port/synth.stamp: FORCE
	$(call content_stamp,$(PORT_SOURCES) $(PORT_SDC) $(SYNTH_PORT_SCRIPT),$(SYNTH_PORT) $(PLATFORM_DIR))

$(BUILD)/ulc_port/synth.v: $(BUILD)/ulc_port/synth.stamp
	@echo "Synthesizing ulc_port into $(@D)"
	@$(SYNTH_PORT) $(@D) $(PORT_SDC) $(PLATFORM_DIR) $(PORT_SOURCES) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep '^cells ' $(@D)/synth.log

# Synthesis of the top, with the partition as a box
$(BUILD)/ulc_top/synth.stamp: FORCE
	$(call content_stamp,$(TOP_SOURCES) $(TOP_SDC) $(SYNTH_TOP_SCRIPT),$(SYNTH_TOP) $(PLATFORM_DIR))

$(BUILD)/ulc_top/synth.v: $(BUILD)/ulc_top/synth.stamp
	@echo "Synthesizing ulc_top into $(@D)"
	@$(SYNTH_TOP) $(@D) $(TOP_SDC) $(PLATFORM_DIR) $(TOP_SOURCES) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep '^cells ' $(@D)/synth.log

# Sign-off configuration and early constraint checks
validate:
	$(SIGNOFF) validate signoff/ulc_port.toml
	$(SIGNOFF) validate signoff/ulc_top.toml

# The partition is judged on its placed layout, so that taps count too
early-port: $(BUILD)/ulc_port/placed.odb
	$(SIGNOFF) run signoff/ulc_port.toml --early $(BUILD)/ulc_port/placed.def --out $(BUILD)/signoff-work/ulc_port.early

early-top: $(BUILD)/ulc_top/synth.v
	$(SIGNOFF) run signoff/ulc_top.toml --early $< --out $(BUILD)/signoff-work/ulc_top.early

FORCE:

# Layout
# The layout flow adds its own targets once its make file is in place.
-include flow/layout.mk
include flow/handoff.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/pictures.mk
include tools/fourstate/fourstate.mk
include tools/bench.mk
include tools/units.mk

# The committed bump feed points must match the routed top's M9 stripes
.PHONY: check-bumps
check-bumps:
	python3 scripts/gen_bump_sources.py --def $(BUILD)/ulc_top/final.def --out $(BUILD)/ulc_top/bumps.toml
	@cmp -s $(BUILD)/ulc_top/bumps.toml signoff/ulc_top.bumps.toml || \
	  { echo "FAIL: signoff/ulc_top.bumps.toml is stale; copy $(BUILD)/ulc_top/bumps.toml over it"; exit 1; }
	@echo "PASS: bump feed points match the layout"

# Whole sign-off
# Every level is rebuilt to GDS, the partition first, with the ECO stage on
# each routed database, then the sign-off command runs on each level, with
# its figures recorded in runs/signoff.csv, and the project's own checks,
# the testbench runs outside the sign-off set, the hand-off views and the
# generated tables and pictures follow. A layout or sign-off step that fails
# stops the target. The project's own checks and runs all run, even after one
# fails, so that a listed miss still leaves the hand-off views. A failing
# check that signoff/pending lists by its target is reported apart, a listed
# check that passes fails the target, and any other failure fails it.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 12
SIGNOFF_CHECKS := checks check-fourstate check-flat-timing bench-slot189 bench-probes bench-combined-resets

.PHONY: signoff signoff-checks
signoff:
	$(MAKE) route-port views-port
	$(SIGNOFF) run signoff/ulc_port.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ulc_port
	$(MAKE) route-top
	$(MAKE) check-bumps
	$(SIGNOFF) run signoff/ulc_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ulc_top
	$(MAKE) signoff-checks

signoff-checks:
	@failed=""; listed=""; \
	for target in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) -k $$target; then \
	    if grep -q "^$$target " signoff/pending; then echo "make signoff-checks: $$target passes, so its row in signoff/pending must go"; failed="$$failed $$target"; fi; \
	  elif grep -q "^$$target " signoff/pending; then listed="$$listed $$target"; \
	  else failed="$$failed $$target"; fi; \
	done; \
	$(MAKE) handoff tables pictures || failed="$$failed handoff"; \
	if [ -n "$$listed" ]; then echo "make signoff-checks: failed as listed in signoff/pending:$$listed"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff-checks: failed:$$failed"; exit 1; fi
