# First placement and scan chains of ulc_top

# Chains by root clock and edge; the partitions' chains pass through the top's own ports
set ::scan_chains {
  clk_core rise {32 33 34}
  clk_cfg  rise {35 36}
}
set ::divided_clock clk_cfg
set ::divided_clock_gate u_clocks.u_cfg_gate.u_icg

# Place once, so the chains can follow the flops' locations
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(LAYOUT_FLOW)/scan/stitch_scan.tcl
source $::env(LAYOUT_FLOW)/ulc_top/net_layers.tcl
