# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_FLOW)/eco/eco_procs.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(LAYOUT_TOOL_TCL)] } {
  source $::env(LAYOUT_TOOL_TCL)
}
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set spef $::env(RESULTS_DIR)/5_3_eco.spef
puts "ECO of $level: slew margin $::env(ECO_SLEW_MARGIN) %, capacitance margin $::env(ECO_CAP_MARGIN) %,\
  setup margin $::env(ECO_SETUP_MARGIN) ps, hold margin $::env(ECO_HOLD_MARGIN) ps,\
  setup margin of the hold repair $::env(ECO_HOLD_SETUP_MARGIN) ps,\
  reach of a hold cell $::env(ECO_HOLD_REACH) um"

# Time the routed database on extracted wires
remove_fillers
eco_extract $spef
set before [eco_figures]
puts "Before: $before"
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_3_eco_before.rpt

# The top's ECO runs a second round when its clock leaves get pads. A
# padded leaf's new wires and the lighter load on its branch moved leaves
# by up to 25 ps against the cells' own delays, so the second round pads
# what is still early on the extracted wires of the first.
set first_cells [eco_cells $block]
set first_pins [eco_pins $block]
set eco_rounds [expr { [info exists ::env(ECO_CLOCK_FLOOR)] ? 2 : 1 }]
for { set eco_round 1 } { $eco_round <= $eco_rounds } { incr eco_round } {
  puts "ECO round $eco_round of $eco_rounds"
  if { $eco_round > 1 } {
    remove_fillers
  }

  # Repair limits, then setup and hold where a corner is under its margin,
  # in an incremental routing session. Timing repair is skipped on slack
  # that meets the margins, because the repair would still pad ends that
  # meet hold narrowly and a clean database would not pass through as is.
  set cells_before [eco_cells $block]
  set pins_before [eco_pins $block]
  global_route -start_incremental

  # Raise the early leaves of the clock tree on extracted wires. The tree
  # stage balances its leaves on estimated wires, which on one placement of
  # the top read long branches up to 27 ps early and short ones 16 ps late,
  # and the spread took the skew across the levels past its limit (runs/033).
  # Leaves whose registers arrive before the floor get delay cells at their
  # input, aimed a few ps above the floor, ahead of the hold repair that
  # follows.
  if { [info exists ::env(ECO_CLOCK_FLOOR)] } {
    if { [info procs clock_arrival] == {} } {
      source $::env(LAYOUT_FLOW)/cts/top_clock_spine.tcl
    }
    set floor $::env(ECO_CLOCK_FLOOR)
    set aim [expr { $floor + $::env(ECO_CLOCK_RISE) }]
    set arrivals [register_arrivals clk_core]
    puts [format "Top registers before the clock pads: mean %.1f, earliest %.1f, latest %.1f ps" \
      [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set pads [eco_pad_clock_leaves $block clk_core $floor $aim \
      {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}]
    puts "Clock pads added: $pads"
  }

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if { [eco_below [eco_figures] setup $::env(ECO_SETUP_MARGIN)] } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  } else {
    puts "Setup meets its margin at every corner"
  }

  # Hold buffers may not take setup below its own margin, because this
  # extraction reads some port paths up to 3.4 ps faster than sign-off's.
  if { [eco_below [eco_figures] hold $::env(ECO_HOLD_MARGIN)] } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  } else {
    puts "Hold meets its margin at every corner"
  }

  # At the top, no hold cell may drive a long wire: the hold repair turns
  # buffers on the long lanes into hold cells, which broke the slew limit
  # once routed. Such cells become plain buffers and keep their size, and
  # the repair pads their ends with hold buffers of its own.
  if { $::env(ECO_HOLD_REACH) > 0 } {
    set kept {}
    for { set round 0 } { $round < 4 } { incr round } {
      set swapped [eco_unhold_long_drivers $block $::env(ECO_HOLD_REACH)]
      puts "Hold cells on long wires made buffers, round $round: [llength $swapped]"
      if { [llength $swapped] == 0 } {
        break
      }
      lappend kept {*}$swapped
      set_dont_touch [get_cells $kept]
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    }
    if { [llength $kept] > 0 } {
      unset_dont_touch [get_cells $kept]
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  }

  # Legalize only new and resized cells
  set changed [eco_changed_cells $cells_before [eco_cells $block]]
  set locked {}
  if { [llength [dict get $changed touched]] > 0 } {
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

  # Drop the wires of nets whose pins changed or moved, then route them again
  set changed [eco_changed_cells $cells_before [eco_cells $block]]
  set nets [eco_touched_nets $block $pins_before [dict keys [dict get $changed touched]]]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if { [llength $nets] > 0 } {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    if { [env_var_exists_and_non_empty OR_SEED] } {
      lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args

    # Repair antennas that the new wires broke, as detailed routing does
    set rounds 0
    while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$route_args
      incr rounds
    }
  } else {
    puts "Nothing to repair: the routed database goes on unchanged"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
  if { ![design_is_routed] } {
    error "The ECO left unrouted nets"
  }

  # Fill the rows and connect the supplies of new cells
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Time again and write the change report
  eco_extract $spef
  set after [eco_figures]
  puts "After: $after"
  report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_3_eco_after.rpt

}
set changed [eco_changed_cells $first_cells [eco_cells $block]]
set nets [eco_touched_nets $block $first_pins [dict keys [dict get $changed touched]]]
eco_write_report $::env(LAYOUT_OUT)/eco_report.txt $level $changed $nets $before $after
write_db $::env(RESULTS_DIR)/5_3_eco.odb
