# Constraint sessions on the hand-off views

# Load the netlist with the Liberty and extracted wires of each corner
proc load_handoff_views {} {
  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(HANDOFF_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_LEVEL)
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }
}

# Write what the constraints make of the design, timed as sign-off times
# it: units, clocks, the worst slack of every constrained endpoint at one
# corner, and the constraints as the timer holds them (beside it, as .sdc)
proc write_handoff_figures {path corner} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set out [open $path w]
  puts $out "units time [sta::unit_scale time] capacitance [sta::unit_scale capacitance]"

  foreach min_max {max min} {
    set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1000000000 \
      -endpoint_path_count 1]
    puts "Found [llength $ends] $min_max path ends at $corner"
    foreach end $ends {
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
      puts $out [list endpoint $min_max $clock [$end check_role] [get_full_name [[$end path] pin]] \
        [format %.4f [sta::time_sta_ui [$end slack]]]]
    }
  }

  # Generated clocks have their waveform once timed
  foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
    set sources [lsort [lmap pin [$clock sources] { get_full_name $pin }]]
    puts $out [list clock [get_name $clock] [format %.4f [sta::time_sta_ui [$clock period]]] $waveform \
      $sources generated [$clock is_generated] propagated [$clock is_propagated]]
  }
  close $out
  write_sdc -no_timestamp -digits 6 $path.sdc
}
