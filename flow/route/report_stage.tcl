# Stage figures

# Write slack, area and clock figures of a stage beside the layout
proc report_stage { stage } {
  set out $::env(LAYOUT_OUT)
  set figures [open $out/${stage}_figures.txt w]
  puts $figures "stage $stage"
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts $figures [format "setup_wns_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $figures [format "setup_tns_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $figures [format "hold_wns_%s %.1f" $corner [worst_slack -min -scene $corner]]
    puts $figures [format "hold_tns_%s %.1f" $corner [total_negative_slack -min -scene $corner]]
  }

  # Area of cells without fillers, and the share of buffers
  set area 0.0
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    incr cells
    if { [regexp {^(BUF|HB)} [$master getName]] } {
      incr buffers
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $figures [format "cell_area_um2 %.1f" [expr { $area / $dbu / $dbu }]]
  puts $figures "cells $cells"
  puts $figures "buffers $buffers"

  # Insertion delay and spread of each clock at its registers and macros
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set arrivals {}
      foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set head "($name ^) r "
        set at [string first $head $text]
        if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
          lappend arrivals [expr { ($early + $late) / 2 }]
        }
      }
      if { [llength $arrivals] == 0 } {
        continue
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      puts $figures [format "insertion_%s_%s mean %.1f min %.1f max %.1f spread %.1f sinks %d" $name $corner \
        $mean [lindex $arrivals 0] [lindex $arrivals end] [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] \
        [llength $arrivals]]
    }
  }
  close $figures

  # Paths and clock reports for reading
  set report $out/${stage}_timing.rpt
  report_clock_latency -digits 1 > $report
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "Stage figures in $out/${stage}_figures.txt"
}

# Count the markers of a router's report
# Edges whose usage passes their capacity, in a congestion report
proc count_overflow { path } {
  set edges 0
  if { [file exists $path] } {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if { [regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity } {
        incr edges
      }
    }
    close $stream
  }
  return $edges
}

proc count_markers { path } {
  set markers 0
  if { [file exists $path] } {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr markers
      }
    }
    close $stream
  }
  return $markers
}
