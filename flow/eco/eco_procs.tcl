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
