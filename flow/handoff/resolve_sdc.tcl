# Flow constraints, resolved

source [file join [file dirname [info script]] sdc_session.tcl]

# Load the abstracts, so that sdc.tcl tells blocks from registers as in
# the flow, then the views
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
load_handoff_views

# Record every constraint command that the flow's file runs, with its
# arguments as evaluated and its objects by name. A command that sdc.tcl
# runs counts at the line of the file that called it.
set sdc [file normalize $::env(HANDOFF_SDC)]
set record {}
set kinds {Port ports Pin pins Instance cells Net nets Clock clocks LibertyCell lib_cells LibertyPort lib_pins}

proc record_word {word} {
  if {[llength $word] == 0 || [lsearch -not -regexp $word {^_[0-9a-f]+_p_}] >= 0} {
    return "=[list $word]"
  }
  set kind ""
  set names {}
  foreach object $word {
    regexp {_p_(?:sta__)?(\w+)$} $object -> type
    if {![dict exists $::kinds $type]} {
      error "no SDC getter for a $type object"
    }
    if {$kind ne "" && $kind ne [dict get $::kinds $type]} {
      error "a list mixes [dict get $::kinds $type] with $kind"
    }
    set kind [dict get $::kinds $type]
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return "@$kind [join $names]"
}

proc record_command {command operation} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc} {
      set words [list [dict get $frame line] [namespace tail [lindex $command 0]]]
      foreach word [lrange $command 1 end] {
        lappend words [record_word $word]
      }
      lappend ::record [join $words \t]
      return
    }
  }
}

set commands {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_gating_check set_case_analysis set_disable_timing
  set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_data_check set_sense
  set_max_time_borrow set_operating_conditions set_wire_load_model set_logic_zero set_logic_one
  set_ideal_network group_path
}
foreach command $commands {
  trace add execution ::sta::$command enter record_command
}

# Read the constraints behind the built tree, as the flow and sign-off do
set ::clock_tree_built 1
source $sdc
foreach command $commands {
  trace remove execution ::sta::$command enter record_command
}

# Write the record with the design's ports and the session's units
set out [open $::env(HANDOFF_RECORD) w]
puts $out "!units\t[sta::unit_scale time]\t[sta::unit_scale capacitance]"
puts $out "!corners\t$::env(HANDOFF_CORNERS)"
puts $out "!ports\t[join [lmap port [get_ports *] { get_full_name $port }]]"
puts $out [join $record \n]
close $out
puts "Recorded [llength $record] constraint commands of [file tail $sdc]"

# Write the figures of the flow's constraints
write_handoff_figures $::env(HANDOFF_FIGURES) $::env(HANDOFF_FIGURE_CORNER)
puts "Wrote the figures of [file tail $sdc] at $::env(HANDOFF_FIGURE_CORNER)"
