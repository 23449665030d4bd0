# Before global routing of ulc_top

# Layers of the long lanes and the clock nets
source $::env(LAYOUT_FLOW)/ulc_top/net_layers.tcl

# Reserve less than the platform's 0.25 on every layer, and least on the
# upper ones, which have no cell pins to reach. The channels between the
# partitions carry all of the top's wiring, so their capacity decides
# routability. Set here and not for placement, which would otherwise
# spread its cells out for capacity that routing then has.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M5 0.05
set_global_routing_layer_adjustment M6-M7 0.00
