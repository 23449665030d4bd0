# After global routing

source $::env(LAYOUT_FLOW)/route/report_stage.tcl
report_stage global_route

# Count the edges that the router left over capacity, in the last
# congestion report of this stage: the repairs reroute incrementally and
# write their own, and a report older than the stage's input is stale
set stage_start [file mtime $::env(RESULTS_DIR)/4_cts.odb]
set report {}
foreach name {congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design} {
  set path $::env(REPORTS_DIR)/$name.rpt
  if { [file exists $path] && [file mtime $path] >= $stage_start } {
    set report $path
    break
  }
}
if { $report == {} } {
  set report $::global_route_congestion_report
}
set figures [open $::env(LAYOUT_OUT)/global_route_figures.txt a]
puts $figures "overflow_edges [count_overflow $report]"
close $figures
