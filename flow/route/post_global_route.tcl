# After global routing

source $::env(LAYOUT_FLOW)/route/report_stage.tcl
report_stage global_route

# Count the congested edges that the router left
set figures [open $::env(LAYOUT_OUT)/global_route_figures.txt a]
puts $figures "overflow_edges [count_markers $::global_route_congestion_report]"
close $figures
