# After the clock tree

# Hang the macro clock pins on the register tree, then even it out
source $::env(LAYOUT_FLOW)/cts/attach_macro_clocks.tcl
estimate_parasitics -placement
if { [info exists ::env(LAYOUT_CLOCK_BALANCE_TCL)] } {
  source $::env(LAYOUT_CLOCK_BALANCE_TCL)
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(LAYOUT_FLOW)/route/report_stage.tcl
report_stage cts
