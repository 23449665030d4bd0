# Functional ECO procedures

# Database name of a netlist name: brackets that are no bus index are escaped
proc eco1_db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco1_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "no instance $name in the layout"
  }
  return $inst
}

# Net on an output pin, made where the pin is open
proc eco1_output_net { iterm stem } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set index 1
    while { [$block findNet $stem$index] != "NULL" } {
      incr index
    }
    set net [odb::dbNet_create $block $stem$index]
    $iterm connect $net
  }
  return $net
}

# Net of a reference in the change list: net NAME, pin INST PIN or port NAME
proc eco1_source { reference } {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      if { ![dict exists $::new_nets [lindex $reference 1]] } {
        utl::error FLW 951 "net [lindex $reference 1] is not declared in the change list"
      }
      return [dict get $::new_nets [lindex $reference 1]]
    }
    pin {
      set iterm [[eco1_find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      if { $iterm == "NULL" } {
        utl::error FLW 952 "no pin [lindex $reference 1]/[lindex $reference 2]"
      }
      return [eco1_output_net $iterm $::prefix]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
        utl::error FLW 953 "no net on port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
  }
  utl::error FLW 954 "unknown reference $reference"
}

proc eco1_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Remove cells whose outputs drive nothing, back from the given nets, and
# return their names; registers, clock gates, macros and clock nets stay
proc eco1_sweep { names } {
  set block [ord::get_db_block]
  set removed {}
  while { [llength $names] } {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [eco1_loads $net] } {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == {} } {
      if { [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] } {
      continue
    }
    set outputs {}
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if { $pin_net == "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        lappend outputs $pin_net
        if { [eco1_loads $pin_net] } {
          set busy 1
        }
      } elseif { [$iterm isInputSignal] } {
        lappend inputs [$pin_net getName]
      }
    }
    if { $busy } {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    lappend names {*}$inputs
  }
  return $removed
}

proc eco1_center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc eco1_distance { first second } {
  lassign [eco1_center $first] x1 y1
  lassign [eco1_center $second] x2 y2
  return [expr { double(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Place the new cells by their nets: each cell goes to the mean of the
# centres of its nets, taken over the other pins with a place, and the
# rounds repeat so that a chain of new cells spreads evenly between the
# cells that it joins instead of bunching at one end
proc eco1_seed_locations { cells rounds } {
  set block [ord::get_db_block]
  array set point {}
  foreach inst $cells {
    set new($inst) 1
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] } {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst == $inst } {
            continue
          }
          if { [info exists new($other_inst)] } {
            if { ![info exists point($other_inst)] } {
              continue
            }
            lassign $point($other_inst) x y
          } else {
            lassign [eco1_center $other_inst] x y
          }
          set net_x [expr { $net_x + $x }]
          set net_y [expr { $net_y + $y }]
          incr pins
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr { $net_x + [$box xCenter] }]
          set net_y [expr { $net_y + [$box yCenter] }]
          incr pins
        }
        if { $pins } {
          set sum_x [expr { $sum_x + $net_x / $pins }]
          set sum_y [expr { $sum_y + $net_y / $pins }]
          incr count
        }
      }
      if { $count } {
        set point($inst) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      }
    }
  }
  foreach inst $cells {
    if { ![info exists point($inst)] } {
      utl::error FLW 955 "new cell [$inst getName] joins no placed cell"
    }
    lassign $point($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
    $inst setPlacementStatus PLACED
  }
}

# Port or clock gate behind a clock net, through buffers; empty through an inverter
proc eco1_clock_source { net } {
  set key [$net getName]
  if { [info exists ::eco1_clock_sources($key)] } {
    return $::eco1_clock_sources($key)
  }
  set source {}
  set current $net
  for { set depth 0 } { $depth < 64 && $current != "NULL" } { incr depth } {
    set next "NULL"
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set source "port:[$bterm getName]"
      }
    }
    foreach iterm [$current getITerms] {
      if { $source != {} || ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^ICG} $master] } {
        set source "gate:[string map {\\ {}} [$inst getName]]"
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $source != {} } {
      break
    }
    set current $next
  }
  set ::eco1_clock_sources($key) $source
  return $source
}

# Nearest scan flop clocked from the same port or clock gate
proc eco1_nearest_flop { inst source } {
  set best {}
  set best_distance {}
  foreach other [[ord::get_db_block] getInsts] {
    if { $other == $inst || ![regexp {^SDF} [[$other getMaster] getName]] } {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if { $clock == "NULL" || [eco1_clock_source $clock] != $source } {
      continue
    }
    set distance [eco1_distance $inst $other]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The scan input or scan_out port that a flop's output reaches, through
# buffers and the inverter pairs of repair; the count of inverters passed
# goes to the named variable
proc eco1_chain_successor { net self { inverters_name {} } } {
  if { $inverters_name != {} } {
    upvar $inverters_name inverters
  }
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    lassign [lindex $queue 0] current count
    set queue [lrange $queue 1 end]
    if { $current == "NULL" || [lsearch -exact $seen $current] >= 0 } {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if { [string match {scan_out*} [$bterm getName]] } {
        set inverters $count
        return $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $inst != $self && [[$iterm getMTerm] getName] == "SI" && [regexp {^SDF} $master] } {
        set inverters $count
        return $iterm
      }
      if { [regexp {^(BUF|HB|INV)} $master] } {
        lappend queue [list [[$inst findITerm Y] getNet] [expr { $count + [regexp {^INV} $master] }]]
      }
    }
  }
  return {}
}

# Keep the name of a rewired scan input, so that its hold is checked
proc eco1_note_scan_pin { term } {
  if { [string match *dbITerm* $term] } {
    lappend ::scan_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
}

# Legalize new and resized cells, every other placed cell locked
proc eco1_place_changed { block changed } {
  if { [dict size [dict get $changed touched]] == 0 } {
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed touched [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc eco1_route_args { round } {
  set args [list -output_drc $::env(REPORTS_DIR)/5_3_eco1_drc_$round.rpt -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend args -or_seed $::env(OR_SEED)
  }
  return $args
}

# Drop the wires of the named nets, close the routing session and route them again
proc eco1_route { names round } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if { [llength $names] } {
    detailed_route {*}[eco1_route_args $round]
  }
  puts "Routing round $round: [llength $names] nets"
}

# Hold every signal net but the named ones, so that repair keeps off them;
# clock nets are held too, because the new flops hang on the tree's leaves
proc eco1_hold_nets { block names } {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || ([dict exists $free [$net getName]] && [$net getSigType] != "CLOCK") } {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  return $held
}

proc eco1_release_nets { block } {
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
    }
  }
}

# Follow each chain from its scan_in port and write the chain report in the
# layout's own form, with the root and edge of the release's report
proc eco1_write_chains { release_report path } {
  set block [ord::get_db_block]
  set stream [open $release_report]
  set chains {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\d+)\s+(\S+)\s+(rise|fall)\s} $line -> number root edge] } {
      lappend chains $number $root $edge
    }
  }
  close $stream
  if { [llength $chains] == 0 } {
    utl::error FLW 956 "no chains in $release_report"
  }
  set lines {}
  set total 0
  foreach { number root edge } $chains {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set flops {}
    set end {}
    set inverted 0
    set inverters 0
    while { [llength $flops] < 100000 } {
      set next [eco1_chain_successor $net {} inverters]
      incr inverted $inverters
      if { $next == {} } {
        break
      }
      if { [string match *dbBTerm* $next] } {
        set end [$next getName]
        break
      }
      set inst [$next getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if { $end != "scan_out\[$number\]" } {
      utl::error FLW 957 "chain $number does not reach scan_out\[$number\] after [llength $flops] flops"
    }
    if { $inverted % 2 } {
      utl::error FLW 959 "chain $number passes an odd number of inverters ($inverted)"
    }
    lappend lines [format "%-3s %-10s %-5s %6d  %-8s %s -> %s" $number $root $edge [llength $flops] \
      [expr { [llength $flops] % 2 ? "inverts" : "keeps" }] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [regexp {^SDF} [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  if { $total != $scan_flops } {
    utl::error FLW 958 "the chains hold $total flops of $scan_flops"
  }
  set out [open $path w]
  puts $out "chain root       edge  length  polarity first -> last"
  puts $out [join $lines "\n"]
  close $out
  puts "Scan chains: [llength $lines] chains of $total flops in $path"
}

# Worst setup and hold slack over the named pins, with the pins that have them
proc eco1_endpoint_slack { names } {
  set result {{} {} {} {}}
  foreach name $names {
    set pin [get_pins -quiet [eco1_db_name $name]]
    if { $pin == {} } {
      set pin [get_pins -quiet $name]
    }
    if { $pin == {} } {
      utl::error FLW 948 "no timing pin $name"
    }
    foreach index {0 2} property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if { [lindex $result $index] == {} || $slack < [lindex $result $index] } {
        lset result $index $slack
        lset result [expr { $index + 1 }] $name
      }
    }
  }
  return $result
}
