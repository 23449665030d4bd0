# Top synthesis

# Take the output folder, constraints, platform folder and sources
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set platform_dir [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# Read the slow corner, RVT first for its units, macros last
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Keep every flop swappable for its scan twin
# DFFHQx4 and DFFLQx4 have Q where the scan flops have QN, and the flops
# with set and clear and the latches have no twin at all. The platform's
# own bars on the smallest sizes stand as well.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# Steer SLVT below a third of the cells
set_layout_estimate -figures {leak_price 0.12}

# Read the design
# The partitions are hardened apart and stay boxes here
read_rtl -top ulc_top -blackbox ulc_port {*}$sources

# Keep registers by name for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design ulc_top

read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v.partial
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_wns > $out_dir/wns.txt

# Count cells, flops and SLVT
set total 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "slvt $slvt"
puts $counts [format "slvt_share %.3f" [expr {double($slvt) / $total}]]
close $counts
puts "cells $total, flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $total}]]%"

file rename -force $out_dir/synth.v.partial $out_dir/synth.v
