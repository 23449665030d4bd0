# Flat timing across the hierarchy

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Worst register-to-register path between two clocks. Paths from and to the
# top's ports are left to the top's own budgets: flat, the mean clock
# arrival that those budgets count from takes in the partitions' flops too.
proc worst { delay from to } {
  set launch [all_registers -clock $from -edge_triggered]
  set capture [all_registers -clock $to -edge_triggered]
  if { [llength $launch] == 0 || [llength $capture] == 0 } {
    return {}
  }
  set paths [find_timing_paths -path_delay $delay -from $launch -to $capture \
    -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set corner [env_or FLAT_CORNER unnamed]
set failed [catch {
  # Read both levels and link the top, one corner a session so that no
  # clock latency mixes corners
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_PORT_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design [env_or FLAT_TOP ulc_top]

  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # Parasitics of the top, then of each partition at its instance
  set partitions [env_or FLAT_PARTITIONS {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}]
  if { [env_or FLAT_NO_SPEF 0] } {
    puts "No parasitics read: wires are ideal, and the slacks are no flat figures"
    set parasitics none
  } else {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $partitions {
      read_spef -path $instance $::env(FLAT_PORT_SPEF)
    }
    set parasitics spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
         || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
      error "cannot read the parasitic annotation report"
    }

    # Count only drivers that drive something: an unread input port or a
    # carry output left open has no wire to annotate
    set unannotated 0
    set open_drivers 0
    set section {}
    foreach line [split $annotation "\n"] {
      if { [regexp {^Found \d+ unannotated} $line] } {
        set section full
        continue
      }
      if { [regexp {^Found \d+ partially} $line] } {
        set section partial
        continue
      }
      set name [string trim $line]
      if { $section != "full" || $name == "" } {
        continue
      }
      set object [get_pins -quiet $name]
      if { $object != {} } {
        set net [get_nets -quiet -of_objects $object]
      } elseif { [get_ports -quiet $name] != {} } {
        set net [get_nets -quiet $name]
      } else {
        error "cannot find the unannotated driver $name"
      }
      set loads 0
      if { $net != {} } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if { $loads > 0 } {
        incr unannotated
        if { $unannotated <= 5 } {
          puts "No parasitics: $name"
        }
      } else {
        incr open_drivers
      }
    }
    puts "Drivers without parasitics: $unannotated with loads, $open_drivers with none, $partial partially"
    if { $unannotated > 0 || $partial > 0 } {
      error "$unannotated drivers with loads have no parasitics and $partial have only some"
    }
  }

  # Worst slack for each clock and for the clk_core and clk_cfg pairs. Paths
  # between asynchronous clocks are left to each level's own constraints.
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  set pairs {}
  foreach clock $clocks {
    lappend pairs [list $clock $clock]
  }
  if { "clk_cfg" in $clocks && "clk_core" in $clocks } {
    lappend pairs {clk_core clk_cfg} {clk_cfg clk_core}
  }
  set out [open [env_or FLAT_OUT flat_timing_$corner.txt] w]
  puts $out "corner $corner parasitics $parasitics"
  set misses 0
  set found 0
  puts [format "%-10s %-10s %12s %12s" launch capture "setup ps" "hold ps"]
  foreach pair $pairs {
    lassign $pair from to
    set line [format "%-10s %-10s" $from $to]
    foreach delay {max min} check {setup hold} {
      set result [worst $delay $from $to]
      if { $result == {} } {
        append line [format " %12s" -]
        puts $out "$check $from $to none"
        continue
      }
      lassign $result slack endpoint
      incr found
      append line [format " %12.1f" $slack]
      puts $out [format "%s %s %s %.1f %s" $check $from $to $slack $endpoint]
      if { $slack < 0 } {
        incr misses
      }
    }
    puts $line
  }
  puts $out "end"
  close $out
  if { $found == 0 } {
    error "no timing paths found for any clock"
  }
} message]

if { $failed } {
  puts "FAIL: flat timing at $corner did not finish: $message"
  exit 1
}
if { $misses > 0 } {
  puts "FAIL: $misses worst slacks at $corner are negative"
  exit 1
}
if { $parasitics == "none" } {
  puts "FAIL: no parasitics read at $corner, so the slacks above are no flat figures"
  exit 1
}
puts "PASS: flat setup and hold met at $corner"
exit 0
