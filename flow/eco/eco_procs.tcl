# ECO helpers

# Extract the routed wires and give them to every corner
proc eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Slack of each corner and the broken limits, in ps
proc eco_figures {} {
  set figures {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set figures setup_wns_$corner [format %.1f [worst_slack -max -scene $corner]]
    dict set figures setup_tns_$corner [format %.1f [total_negative_slack -max -scene $corner]]
    dict set figures hold_wns_$corner [format %.1f [worst_slack -min -scene $corner]]
    dict set figures hold_tns_$corner [format %.1f [total_negative_slack -min -scene $corner]]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Whether a corner's worst slack of a kind (setup or hold) is under the margin
proc eco_below { figures kind margin } {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    if { [dict get $figures ${kind}_wns_$corner] < $margin } {
      return 1
    }
  }
  return 0
}

# Master and place of every cell but the fillers
proc eco_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Make every hold cell that drives a wire longer than the reach a plain
# buffer, and return their names
proc eco_unhold_long_drivers { block reach } {
  set dbu [$block getDbUnitsPerMicron]
  set swapped {}
  foreach inst [$block getInsts] {
    if { ![regexp {^HB} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    if { double([$box getDX] + [$box getDY]) / $dbu > $reach } {
      $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}

# Pins of every signal net
proc eco_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Sort the cells into added, removed, resized and moved
proc eco_changed_cells { before after } {
  set changed [dict create added {} removed {} resized {} moved {} touched {}]
  dict for {name state} $after {
    if { ![dict exists $before $name] } {
      dict lappend changed added $name
      dict set changed touched $name 1
      continue
    }
    set old [dict get $before $name]
    if { [lindex $old 0] != [lindex $state 0] } {
      dict set changed resized $name [list [lindex $old 0] [lindex $state 0]]
      dict set changed touched $name 1
    } elseif { [lrange $old 1 end] != [lrange $state 1 end] } {
      dict lappend changed moved $name
      dict set changed touched $name 1
    }
  }
  dict for {name state} $before {
    if { ![dict exists $after $name] } {
      dict lappend changed removed $name
    }
  }
  return $changed
}

# Nets that are new, whose pins changed, or that reach a touched cell
proc eco_touched_nets { block pins_before touched_cells } {
  set nets {}
  dict for {name terms} [eco_pins $block] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $terms } {
      dict set nets $name 1
    }
  }
  foreach name $touched_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  return [lmap name [lsort [dict keys $nets]] { $block findNet $name }]
}

# Change report: counts, slack before and after, then the cells and nets
proc eco_write_report { path level changed nets before after } {
  set report [open $path w]
  puts $report "level $level"
  puts $report "cells_added [llength [dict get $changed added]]"
  puts $report "cells_resized [dict size [dict get $changed resized]]"
  puts $report "cells_removed [llength [dict get $changed removed]]"
  puts $report "cells_moved [llength [dict get $changed moved]]"
  puts $report "nets_rerouted [llength $nets]"
  if { [llength $nets] == 0 } {
    puts $report "Nothing to repair: the routed database went on unchanged"
  }
  puts $report [format "%-22s %10s %10s" figure before after]
  dict for {key value} $before {
    puts $report [format "%-22s %10s %10s" $key $value [dict get $after $key]]
  }
  foreach name [dict get $changed added] {
    puts $report "added $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  dict for {name masters} [dict get $changed resized] {
    puts $report "resized $name [join $masters { -> }]"
  }
  foreach name [dict get $changed removed] {
    puts $report "removed $name"
  }
  foreach name [dict get $changed moved] {
    puts $report "moved $name"
  }
  foreach net $nets {
    puts $report "rerouted [$net getName]"
  }
  close $report
  puts "Change report in $path"
}

# Register clock pins that a net drives
proc eco_leaf_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"
         && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# Mean clock arrival at pins, or nothing where the clock does not reach them
proc eco_leaf_arrival { pins clock } {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if { $arrival != {} } {
      lappend arrivals $arrival
    }
  }
  if { $arrivals == {} } {
    return {}
  }
  return [mean $arrivals]
}

# Raise each leaf of a clock tree whose registers arrive before the floor
# with delay cells at the leaf buffer's input, up to three in a row, each
# the cell whose own delay comes nearest what is still missing. Every leaf
# is timed before the first edit, because a net whose pins change loses its
# extracted wires. Returns the number of cells added.
proc eco_pad_clock_leaves { block clock floor aim cells } {
  set early {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set pins [eco_leaf_pins $net]
    if { $pins == {} } {
      continue
    }
    set arrival [eco_leaf_arrival $pins $clock]
    if { $arrival != {} && $arrival < $floor } {
      lappend early [list [$driver getInst] [$net getName] $arrival]
    }
  }
  set added 0
  foreach entry $early {
    lassign $entry leaf name arrival
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set kept [list [$leaf isDoNotTouch] [$feed isDoNotTouch]]
    $leaf setDoNotTouch 0
    $feed setDoNotTouch 0
    set missing [expr { $aim - $arrival }]
    set cell_delays {}
    while { [llength $cell_delays] < 3 && $missing > $aim - $floor } {
      set pad [buffer_before_pin $input [lindex $cells 0] clock_pad]
      set best {}
      foreach master $cells {
        $pad swapMaster [[ord::get_db] findMaster $master]
        set delay [expr { [clock_arrival [$pad getName]/Y $clock] - [clock_arrival [$pad getName]/A $clock] }]
        if { $best == {} || abs($delay - $missing) < abs([lindex $best 1] - $missing) } {
          set best [list $master $delay]
        }
      }
      $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      lappend cell_delays [format %.1f [lindex $best 1]]
      set missing [expr { $missing - [lindex $best 1] }]
      set input [$pad findITerm A]
      incr added
    }

    # Keep the leaf and the new cells as the tree stage left its cells
    $leaf setDoNotTouch [lindex $kept 0]
    $feed setDoNotTouch [lindex $kept 1]
    foreach pad [lrange $::spine_cells end-[expr { [llength $cell_delays] - 1 }] end] {
      $pad setDoNotTouch [lindex $kept 0]
      [[$pad findITerm Y] getNet] setDoNotTouch [lindex $kept 1]
    }
    puts [format "Clock leaf %s at %.1f ps: pads of %s ps" $name $arrival [join $cell_delays " + "]]
  }
  return $added
}
