# Placed views of ulc_top

# Setup repair of the placed design
# The top's paths run up to 300 um through the channels between the
# partitions and the top column. The placement stage buffers them only for
# slew and length, with small buffers, which left them 200 to 400 ps short
# of the period (runs/009 and run 015's first placement). Timing repair sizes
# and rebuffers them here on the placement's wire estimate, with ideal
# clocks, and the legalizer then places the new and resized cells.
source $::env(LAYOUT_FLOW)/ulc_top/layer_rc.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose

# Write the placed layout
write_def $::env(LAYOUT_OUT)/placed.def

# Report slow-corner timing
estimate_parasitics -placement
set report $::env(LAYOUT_OUT)/place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
