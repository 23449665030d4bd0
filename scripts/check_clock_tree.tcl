# Clock arrivals at the sinks of one level

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Read the layout
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
if { [env_or CLOCK_DB ""] != "" } {
  read_db $::env(CLOCK_DB)
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
# The tree is built, so port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from SPEF, or estimated from placement
if { [env_or CLOCK_SPEF ""] != "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source [env_or CLOCK_RC_TCL $platform/setRC.tcl]
  set parasitics [env_or CLOCK_ESTIMATE placement]
  estimate_parasitics -$parasitics
}

set partition [env_or CLOCK_PARTITION ulc_port]
set source_pattern [env_or CLOCK_SOURCE_FLOPS {u_clocks.divider_q*}]
set macro_pattern [env_or CLOCK_MACROS {^fake}]
# Lines "sink CLOCK KIND PIN PS" and "port CLOCK PIN PS", judged by check_clock_tree.py
set out [open $::env(CLOCK_OUT) w]
puts $out "corner [env_or CLOCK_CORNER unnamed] parasitics $parasitics"

# Mean of the early and late rising arrival of the clock at each sink
set unread 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -rise_clock $name -clock_pins]
  puts "Clock $name: [llength $sinks] sink pins"
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { $master == $partition } {
      # A partition's pins are read below, once for each clock that reaches them
      continue
    } elseif { [regexp $macro_pattern $master] } {
      set kind macro
    } elseif { [regexp {^ICG} $master] } {
      set kind gate
    } elseif { [string match $source_pattern [get_full_name $cell]] } {
      # A divider that makes a generated clock is part of that clock's path
      set kind source
    } else {
      set kind flop
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($name ^) r "
    set at [string first $head $text]

    # A register behind the clk_cfg gate is listed under clk_core too, but
    # only the clock generated on the gate arrives there
    if { $at < 0 && $name != "clk_cfg" && [string first "(clk_cfg ^) r " $text] >= 0 } {
      continue
    }
    if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
      incr unread
      puts $out "unread $name [get_full_name $pin]"
      continue
    }
    puts $out [format "sink %s %s %s %.3f" $name $kind [get_full_name $pin] [expr { ($early + $late) / 2 }]]
    set written([get_full_name $pin],$name) 1
  }
}

# Macro clock pins that the register search leaves out, such as a write clock
foreach cell [get_cells -quiet *] {
  if { ![regexp $macro_pattern [get_property $cell ref_name]] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach { all name early late } [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
      if { ![info exists written([get_full_name $pin],$name)] } {
        puts $out [format "sink %s macro %s %.3f" $name [get_full_name $pin] [expr { ($early + $late) / 2 }]]
      }
    }
  }
}

# Arrival at the partitions' clock pins, for the check across levels
foreach inst [get_cells -quiet -filter "ref_name == $partition"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { ![string match clk* [get_property $pin name]] } {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
    if { [llength $found] == 0 } {
      incr unread
      puts $out "unread - [get_full_name $pin]"
    }
    foreach { all name early late } $found {
      puts $out [format "port %s %s %.3f" $name [get_full_name $pin] [expr { ($early + $late) / 2 }]]
    }
  }
}
puts $out "end unread $unread"
close $out
puts "Clock arrivals in $::env(CLOCK_OUT)"
