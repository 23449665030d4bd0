# Clock tree and its repair of ulc_top

# Repair at both corners from the tree on, each with its own partition view
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LAYOUT_PORT)/views/ulc_port_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LAYOUT_PORT)/views/ulc_port_BC.lib

# Latency plan (ps): spine to each partition pin, top registers, weight RAMs ahead of them
# The tree stage's estimate of the latest top register has read 7.6 ps
# late (runs/021) and 12.9 ps early (346.3 against 359.2 ps, runs/031)
# against sign-off, so the root delay stops 12 ps short of the 350 ps cap
export LAYOUT_SPINE_TARGET = 200
export LAYOUT_SPINE_TOLERANCE = 7
export LAYOUT_TOP_TARGET = 330
export LAYOUT_TOP_LATEST = 338
# The RAM clocks count in the skew across the levels, so their lead is kept
# small enough that they land no earlier than the earliest top flops
export LAYOUT_RAM_LEAD_MIN = 8
export LAYOUT_RAM_LEAD_MAX = 22
export LAYOUT_CLOCK_SKEW = 20

export CTS_CLUSTER_SIZE = 32
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(LAYOUT_FLOW)/cts/top_pre_cts.tcl
export POST_CTS_TCL = $(LAYOUT_FLOW)/cts/top_post_cts.tcl

# The stage repairs in its hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
