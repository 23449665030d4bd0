# Routed figures

# Load the final layout at both corners with extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(LAYOUT_FLOW)/route/report_stage.tcl
report_stage routed

# Count the router's markers
set figures [open $::env(LAYOUT_OUT)/routed_figures.txt a]
puts $figures "router_markers [count_markers $::env(REPORTS_DIR)/5_route_drc.rpt]"
close $figures
