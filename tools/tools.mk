# Tool commands

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis
GATESYN ?= gatesyn
SYNTH_PORT_SCRIPT := tools/synth_ulc_port.tcl
SYNTH_TOP_SCRIPT := tools/synth_ulc_top.tcl
SYNTH_PORT = $(GATESYN) $(SYNTH_PORT_SCRIPT)
SYNTH_TOP = $(GATESYN) $(SYNTH_TOP_SCRIPT)
