# Layout tool binding

# The router takes OpenROAD's command line and scripts, and runs the stock flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# Clock tree of the partition
# The tree builder's own skew and slew limits replace the stock options,
# so the cluster size, buffers and root cell are given here again.
PORT_TOOL_VARS = LAYOUT_CLOCK_BALANCE_TCL=$(LAYOUT_ROOT)/tools/layout_balance_clocks.tcl \
  CTS_ARGS="-max_skew 20 -max_slew 50 -sink_clustering_size 32 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}"

# Clock tree of the top: the same bounds; the spine and block clocks are
# wired by the stage's own hook, so the tree is not evened out again.
# The hooks of the top's later stages source the router's own settings.
# BUFx8 is left out of the top's tree: on one placement it took three
# levels of the path to the latest flops, at up to 95 ps of slew, and the
# tree came 43 ps later than on the placement before (runs/022).
# Leaves drive 32 registers at most: with 64 the builder padded one
# placement's tree by 46 ps to hold its skew, and the latest top register
# passed the 350 ps cap (runs/029).
TOP_TOOL_VARS = LAYOUT_TOOL_TCL=$(LAYOUT_ROOT)/tools/layout_top_parts.tcl \
  CTS_ARGS="-max_skew 20 -max_slew 80 -sink_clustering_size 32 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}"
