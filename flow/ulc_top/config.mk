# Layout settings of ulc_top

export DESIGN_NAME = ulc_top
export DESIGN_NICKNAME = ulc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

# Netlist and constraints, staged into the results by the layout make file
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)

# Weight RAMs, and the partition as a hard macro from its routed views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(LAYOUT_PORT)/views/ulc_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(LAYOUT_PORT)/views/ulc_port_WC.lib
export ADDITIONAL_GDS = $(LAYOUT_PORT)/final.gds

# Floorplan
-include $(LAYOUT_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(LAYOUT_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOORPLAN)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW)/scan/swap_scan.tcl

# Power grid
export PDN_TCL = $(LAYOUT_FLOW)/pdn/ulc_top.pdn.tcl
export POST_PDN_TCL = $(LAYOUT_FLOW)/ulc_top/post_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW)/ulc_top/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_FLOW)/ulc_top/post_place.tcl
export PRE_FINAL_REPORT_TCL = $(LAYOUT_FLOW)/ulc_top/layer_rc.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing
include $(LAYOUT_FLOW)/ulc_top/cts.mk
include $(LAYOUT_FLOW)/ulc_top/route.mk
