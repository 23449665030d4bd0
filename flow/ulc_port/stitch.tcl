# First placement and scan chains of ulc_port

# Chains by root clock and edge
set ::scan_chains {
  clk_core rise {0 1 2}
  clk_rx   rise {3}
}
set ::divided_clock none
set ::divided_clock_gate none

# Place once, so the chains can follow the flops' locations
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(LAYOUT_FLOW)/scan/stitch_scan.tcl
