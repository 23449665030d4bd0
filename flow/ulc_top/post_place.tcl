# Placed views of ulc_top

# Write the placed layout
write_def $::env(LAYOUT_OUT)/placed.def

# Report slow-corner timing
source $::env(LAYOUT_FLOW)/ulc_top/layer_rc.tcl
estimate_parasitics -placement
set report $::env(LAYOUT_OUT)/place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
