# Equivalence check of the partition

EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 1800
LAYOUT_EXE ?= /usr/local/bin/laypnr
PYTHON ?= python3

EQCHECK_PORT_DIR := $(abspath $(BUILD))/ulc_port/eqcheck
EQCHECK_PORT_DB := $(abspath $(BUILD))/ulc_port/placed.odb
EQCHECK_PORT_REFERENCE := $(EQCHECK_PORT_DIR)/reference.v
EQCHECK_PORT_NETLIST ?= $(EQCHECK_PORT_DIR)/placed.v
EQCHECK_PORT_RUN ?= $(EQCHECK_PORT_DIR)/run

# Slow-corner libraries as synthesis reads them, macros last
EQCHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQCHECK_LIBS := $(foreach flavour,RVT LVT SLVT, \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(EQCHECK_LIB_DIR)/fakeregfile_64x64.lib $(EQCHECK_LIB_DIR)/fakeram_256x64.lib

.PHONY: equiv-port

# Reference from the RTL, without the scan outputs that the layout stitches
$(EQCHECK_PORT_REFERENCE): $(PORT_SOURCES) tools/equivalence.mk
	@mkdir -p $(@D)
	@echo "Writing the equivalence reference of ulc_port"
	@$(GATESYN) ref --top ulc_port $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(@D)/reference.findings -o $@.partial $(PORT_SOURCES) > $(@D)/reference.log 2>&1 \
	  || { tail -n 20 $(@D)/reference.log; exit 1; }
	@mv -f $@.partial.boxes $@.boxes
	@mv -f $@.partial $@

# Netlist of the placed database, with scan flops and stitched chains
$(EQCHECK_PORT_DIR)/placed.v: $(EQCHECK_PORT_DB) flow/ulc_port/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "Writing the placed netlist of ulc_port"
	@NETLIST_DB=$< NETLIST_OUT=$@.partial NETLIST_REMOVE_CELLS="TAPCELL_ASAP7_75t_R" \
	  $(LAYOUT_EXE) -exit -no_splash flow/ulc_port/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }
	@mv -f $@.partial $@

# Proof, which passes on the checker's exit 0 alone
equiv-port: $(EQCHECK_PORT_REFERENCE) $(EQCHECK_PORT_NETLIST) $(BUILD)/ulc_port/synth.v
	@EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) tools/eqcheck/check_port.sh $(EQCHECK_PORT_RUN) \
	  $(EQCHECK_PORT_REFERENCE) $(EQCHECK_PORT_NETLIST) $(BUILD)/ulc_port/stages \
	  $(EQCHECK_THREADS) $(EQCHECK_WALL_S) $(EQCHECK_LIBS)
