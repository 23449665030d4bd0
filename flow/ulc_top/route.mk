# Routing and finishing of ulc_top

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW)/ulc_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW)/route/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_FLOW)/ulc_top/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_FLOW)/route/post_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 7

# The weight RAMs have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Leave repair a fifth of the slew limit in hand: three long nets came out
# of routing at 346 ps against the 320 ps limit at SS
export SLEW_MARGIN = 20
