# Clock tree and its repair of ulc_port

# Repair at both corners from the tree on, macros' typical views in each
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Registers and macros 150 ps behind the clk_core pin, within 20 ps
export LAYOUT_CLOCK_SKEW = 20
export CTS_CLUSTER_SIZE = 32
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(LAYOUT_FLOW)/cts/detach_macro_clocks.tcl
export POST_CTS_TCL = $(LAYOUT_FLOW)/cts/post_cts.tcl

# The stage repairs in its hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
