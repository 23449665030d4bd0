# Clock spine and block clocks of ulc_top

set ::spine_cells {}
set ::spine_index 0

proc spine_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc spine_microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Place one buffer at x y (um), driven by net from, and return its output net
proc spine_buffer { from master x y prefix } {
  set block [ord::get_db_block]
  set name "${prefix}_$::spine_index"
  incr ::spine_index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation [spine_dbu $x] [spine_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::spine_cells $inst
  return $net
}

# Buffers along a path of corner points, at most step um apart. With
# open_end the last wire drives the load itself, without a buffer at its end.
proc spine_path { from points master prefix step { open_end 0 } } {
  set net $from
  lassign [lindex $points 0] x y
  set corners [lrange $points 1 end]
  foreach point $corners {
    lassign $point next_x next_y
    set length [expr { abs($next_x - $x) + abs($next_y - $y) }]
    set count [expr { max(1, int(ceil($length / $step))) }]
    set buffers $count
    if { $open_end && $point eq [lindex $corners end] } {
      set buffers [expr { $count - 1 }]
    }
    for { set index 1 } { $index <= $buffers } { incr index } {
      set at_x [expr { $x + ($next_x - $x) * $index / double($count) }]
      set at_y [expr { $y + ($next_y - $y) * $index / double($count) }]
      set net [spine_buffer $net $master $at_x $at_y $prefix]
    }
    set x $next_x
    set y $next_y
  }
  return $net
}

# Centre of an instance pin, or of a port, in um
proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [spine_microns $x] [spine_microns $y]]
}

proc port_point { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [spine_microns [$box xCenter]] [spine_microns [$box yCenter]]]
}

# Mean of the early and late rising arrival at a pin, at the slow corner
# unless another is named
proc clock_arrival { pin_name clock { scene "" } } {
  if { $scene == "" } {
    set scene [lindex $::env(CORNERS) 0]
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [expr { ($early + $late) / 2 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Mean arrival at the top's own registers of a clock
proc register_arrivals { clock } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^(ulc_port|fake|ICG)} $master] } {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $clock]
    if { $arrival != {} } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Put a buffer between a pin and its net, beside the pin
proc buffer_before_pin { iterm master prefix } {
  lassign [pin_point $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  set shift [expr { [info exists ::spine_side([$iterm getName])] ? $::spine_side([$iterm getName]) : 0 }]
  set out [spine_buffer $net $master [expr { $x + $shift }] $y $prefix]
  $iterm connect $out
  return [lindex $::spine_cells end]
}

# Arrival at every block clock pin and the mean at the top registers
proc write_spine_record { path } {
  set record [open $path w]
  foreach entry [concat $::spine_pins $::receive_pins $::ram_clock_pins] {
    lassign $entry name root
    puts $record [format "%s %s %.1f" $name $root [clock_arrival $name $root]]
  }
  puts $record [format "top_registers clk_core %.1f" [mean [register_arrivals clk_core]]]
  puts $record [format "top_registers clk_cfg %.1f" [mean [register_arrivals clk_cfg]]]
  close $record
}

proc refresh_timing {} {
  estimate_parasitics -placement
}
