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
include eco/eco1.mk
include flow/eco1/port.mk
include flow/eco1/top.mk

# The committed bump feed points must match the routed top's M9 stripes
.PHONY: check-bumps
check-bumps:
	python3 scripts/gen_bump_sources.py --def $(BUILD)/ulc_top/final.def --out $(BUILD)/ulc_top/bumps.toml
	@cmp -s $(BUILD)/ulc_top/bumps.toml signoff/ulc_top.bumps.toml || \
	  { echo "FAIL: signoff/ulc_top.bumps.toml is stale; copy $(BUILD)/ulc_top/bumps.toml over it"; exit 1; }
	@echo "PASS: bump feed points match the layout"

# Whole sign-off of release 1.1, as it was released
# Every level is rebuilt to GDS, the partition first, with the ECO stage on
# each routed database, then the sign-off command runs on each level, with
# its figures recorded in runs/signoff.csv, and the project's own checks,
# the testbench runs outside the sign-off set, the hand-off views and the
# generated tables and pictures follow. A layout or sign-off step that fails
# stops the target. The project's own checks and runs all run, even after one
# fails, so that a listed miss still leaves the hand-off views, and the
# target then fails with the names of those that failed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-release11
signoff-release11:
	$(MAKE) route-port views-port
	$(SIGNOFF) run signoff/ulc_port.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ulc_port
	$(MAKE) route-top
	$(MAKE) check-bumps
	$(SIGNOFF) run signoff/ulc_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ulc_top
	@failed=""; \
	for target in checks check-fourstate check-flat-timing bench-slot189 bench-probes; do \
	  $(MAKE) -k $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) handoff tables pictures || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-release11: failed:$$failed"; exit 1; fi

# Whole sign-off of release 1.2: release 1.1's databases, then ECO 1 on them
# The partition takes the patch's cones into its routed database, and the
# top keeps its database and takes the ECO partition's views and GDS. The
# sign-off command runs on each ECO level, then the project's checks and
# runs, the hand-off views, tables and pictures follow on the ECO build.
ECO1_SIGNOFF := $(BUILD)/eco1/signoff
ECO1_CHECK_VARS = CHECKS_OUT=$(BUILD)/eco1/checks CHECK_SIGNOFF=$(ECO1_SIGNOFF) \
  CHECK_PORT_DEF=$(ECO1_PORT_OUT)/final.def CHECK_PORT_HOLD_DEF=$(ECO1_PORT_OUT)/final.def \
  CHECK_TOP_DEF=$(ECO1_TOP_OUT)/final.def CHECK_TOP_HOLD_DEF=$(ECO1_TOP_OUT)/final.def \
  CHECK_PORT_LEF=$(ECO1_PORT_OUT)/views/ulc_port.lef CHECK_PORT_VIEWS=$(ECO1_PORT_OUT)/views \
  CHECK_PORT_RESULTS=$(ECO1_PORT_RESULTS) CHECK_TOP_RESULTS=$(ECO1_TOP_RESULTS) \
  CHECK_PORT_CHAINS=$(ECO1_PORT_REPORTS)/scan_chains.rpt \
  FOURSTATE_OUT=$(BUILD)/eco1/fourstate FOURSTATE_SOURCES="$(ECO1_FOURSTATE_SOURCES)" \
  BENCH_OUT=$(ECO1_DIR)/bench-extra BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" TABLES_NAME_SUFFIX=_eco1
ECO1_HANDOFF_VARS = HANDOFF_PORT_DB=$(ECO1_PORT_RESULTS)/6_final.odb HANDOFF_TOP_DB=$(ECO1_TOP_RESULTS)/6_final.odb \
  HANDOFF_PORT_GDS=$(ECO1_PORT_OUT)/final.gds HANDOFF_TOP_GDS=$(ECO1_TOP_OUT)/final.gds \
  PICTURE_TOP_DEF=$(ECO1_TOP_OUT)/final.def PICTURE_PORT_DEF=$(ECO1_PORT_OUT)/final.def \
  PICTURE_PORT_LEF=$(ECO1_PORT_OUT)/views/ulc_port.lef

signoff:
	$(MAKE) route-port views-port
	$(MAKE) route-top
	$(MAKE) check-bumps
	$(MAKE) eco1-sources
	$(MAKE) eco1-synth-port
	$(MAKE) eco1-port eco1-views-port eco1-report-port
	$(MAKE) eco1-check-except
	$(SIGNOFF) run signoff/ulc_port_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF)/ulc_port
	$(MAKE) eco1-top
	$(SIGNOFF) run signoff/ulc_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF)/ulc_top
	$(MAKE) eco1-checks

# The project's checks and runs on the ECO build, with the hand-off views,
# tables and pictures. A failing run that signoff/pending lists by its
# target is reported apart; a listed run that passes fails the target.
.PHONY: eco1-checks
eco1-checks:
	@failed=""; listed=""; \
	for target in checks check-fourstate check-flat-timing bench-slot189 bench-probes-eco1 bench-combined-resets; do \
	  if $(MAKE) -k $$target $(ECO1_CHECK_VARS); then \
	    if grep -q "^$$target " signoff/pending; then echo "make eco1-checks: $$target passes, so its row in signoff/pending must go"; failed="$$failed $$target"; fi; \
	  elif grep -q "^$$target " signoff/pending; then listed="$$listed $$target"; \
	  else failed="$$failed $$target"; fi; \
	done; \
	$(MAKE) handoff tables pictures $(ECO1_CHECK_VARS) $(ECO1_HANDOFF_VARS) || failed="$$failed handoff"; \
	if [ -n "$$listed" ]; then echo "make eco1-checks: failed as listed in signoff/pending:$$listed"; fi; \
	if [ -n "$$failed" ]; then echo "make eco1-checks: failed:$$failed"; exit 1; fi
