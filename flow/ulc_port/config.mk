# Layout settings of ulc_port

export DESIGN_NAME = ulc_port
export DESIGN_NICKNAME = ulc_port
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

# Netlist and constraints, staged into the results by the layout make file
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
-include $(LAYOUT_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(LAYOUT_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOORPLAN)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW)/scan/swap_scan.tcl

# Power grid
export PDN_TCL = $(LAYOUT_FLOW)/pdn/ulc_port.pdn.tcl
export POST_PDN_TCL = $(LAYOUT_FLOW)/ulc_port/post_pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW)/ulc_port/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_FLOW)/ulc_port/post_place.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing
include $(LAYOUT_FLOW)/ulc_port/cts.mk
include $(LAYOUT_FLOW)/ulc_port/route.mk
