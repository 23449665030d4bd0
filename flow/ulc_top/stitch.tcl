# First placement and scan chains of ulc_top

source $::env(LAYOUT_FLOW)/ulc_top/scan_chains.tcl

# Place once, so the chains can follow the flops' locations
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(LAYOUT_FLOW)/scan/stitch_scan.tcl
source $::env(LAYOUT_FLOW)/ulc_top/net_layers.tcl
