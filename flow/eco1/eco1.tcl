# Functional ECO 1 of the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_FLOW)/eco/eco_procs.tcl
source $::env(LAYOUT_FLOW)/eco1/eco1_procs.tcl
load_design $::env(ECO1_START) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(DESIGN_NAME)
set out $::env(LAYOUT_OUT)
set spef $::env(RESULTS_DIR)/5_3_eco.spef
set prefix $::env(ECO1_PREFIX)
puts "ECO 1 of $level from $::env(ECO1_START) with the changes in $::env(ECO1_CHANGES)"

# Time the release on extracted wires
remove_fillers
eco_extract $spef
set release [eco_figures]
puts "Release: $release"
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_3_eco1_release.rpt
set cells_release [eco_cells $block]
set pins_release [eco_pins $block]
global_route -start_incremental

# Read the change list
set lines {}
set stream [open $::env(ECO1_CHANGES)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] && [string index [lindex $words 0] 0] != "#" } {
    lappend lines $words
  }
}
close $stream

# Make the new registers as scan flops, the new gates and their nets
set new_registers {}
set new_cells {}
set new_nets [dict create]
set log {}
foreach words $lines {
  switch [lindex $words 0] {
    register {
      lassign $words kind name master source
      if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt] } {
        utl::error FLW 940 "new register $name is a $master, which has no scan twin"
      }
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
      if { $twin == "NULL" } {
        utl::error FLW 941 "no scan twin for $master"
      }
      set inst [odb::dbInst_create $block $twin [eco1_db_name $name]]
      lappend new_registers [list $inst $source]
      lappend new_cells $inst
    }
    cell {
      lassign $words kind name master
      set cell_master [$db findMaster $master]
      if { $cell_master == "NULL" } {
        utl::error FLW 942 "no master $master for $name"
      }
      lappend new_cells [odb::dbInst_create $block $cell_master $name]
    }
    net {
      dict set new_nets [lindex $words 1] [odb::dbNet_create $block [lindex $words 1]]
    }
  }
}

# Connect the new cells, then move the changed endpoints to the new cones
set released {}
set moved 0
foreach words $lines {
  switch [lindex $words 0] {
    connect {
      set inst [eco1_find_inst [lindex $words 1]]
      set iterm [$inst findITerm [lindex $words 2]]
      if { $iterm == "NULL" } {
        utl::error FLW 943 "[lindex $words 1] has no pin [lindex $words 2]"
      }
      $iterm connect [eco1_source [lrange $words 3 end]]
    }
    endpoint {
      set source [eco1_source [lrange $words [expr { [lindex $words 1] == "pin" ? 4 : 3 }] end]]
      if { [lindex $words 1] == "pin" } {
        set term [[eco1_find_inst [lindex $words 2]] findITerm [lindex $words 3]]
      } else {
        set term [$block findBTerm [lindex $words 2]]
      }
      if { $term == "NULL" } {
        utl::error FLW 944 "no endpoint [lrange $words 2 3]"
      }
      set old [$term getNet]
      if { $old != $source } {
        if { $old != "NULL" } {
          $term disconnect
          lappend released [$old getName]
        }
        $term connect $source
        incr moved
      }
    }
  }
}
puts "Moved $moved endpoints to the patched cones"

# Take out removed registers, bridging their places in the scan chains
set scan_pins {}
set removed_registers {}
foreach words $lines {
  if { [lindex $words 0] != "remove" } {
    continue
  }
  set inst [eco1_find_inst [lindex $words 1]]
  set scan_in [[$inst findITerm SI] getNet]
  set next [eco1_chain_successor [[$inst findITerm QN] getNet] $inst]
  if { $next != {} && $scan_in != "NULL" } {
    eco1_note_scan_pin $next
    lappend released [[$next getNet] getName]
    $next disconnect
    $next connect $scan_in
  }
  set data [[$inst findITerm D] getNet]
  if { $data != "NULL" } {
    lappend released [$data getName]
  }
  lappend removed_registers [list [$inst getName] [[[$inst findITerm QN] getNet] getName]]
  lappend log "removed register [$inst getName]"
  odb::dbInst_destroy $inst
}

# Remove the logic that no longer drives anything
set swept [eco1_sweep $released]
puts "Removed [llength $swept] cells of dead logic"
foreach entry $removed_registers {
  lassign $entry name net_name
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] || [llength [$net getBTerms]] } {
    utl::error FLW 945 "logic still reads removed register $name"
  }
  odb::dbNet_destroy $net
}

# Place the new cells by their nets
eco1_seed_locations $new_cells 40

# Join each new flop to the clock leaf and scan chain of its nearest
# neighbour under the same clock or clock gate, after that neighbour in
# the chain, so that the link stays under one leaf buffer
foreach entry $new_registers {
  lassign $entry inst source
  set neighbour [eco1_nearest_flop $inst $source]
  if { $neighbour == {} } {
    utl::error FLW 946 "no flop under $source for [$inst getName]"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set next [eco1_chain_successor [[$neighbour findITerm QN] getNet] $neighbour]
  if { $next == {} } {
    utl::error FLW 947 "no scan successor of [$neighbour getName]"
  }
  [$inst findITerm SI] connect [$next getNet]
  eco1_note_scan_pin [$inst findITerm SI]
  eco1_note_scan_pin $next
  $next disconnect
  $next connect [eco1_output_net [$inst findITerm QN] ${prefix}scan]
  lappend log [format "clock and scan %s: leaf %s, after %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$neighbour getName] [eco1_distance $inst $neighbour]]
}
global_connect

# Legalize the new cells alone
eco1_place_changed $block [eco_changed_cells $cells_release [eco_cells $block]]

# Route the nets that the patch touched
set changed [eco_changed_cells $cells_release [eco_cells $block]]
set patch_nets [lmap net [eco_touched_nets $block $pins_release [dict keys [dict get $changed touched]]] { $net getName }]
eco1_route $patch_nets 1

# Fill, then time the patched layout and write its scan chains
# Every timing of the repair rounds is taken with the rows filled, as
# the final one is, because the fill moves slack by about a picosecond.
filler_placement $::env(FILL_CELLS)
eco_extract $spef
set patched [eco_figures]
puts "Patched: $patched"
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_3_eco1_patched.rpt
eco1_write_chains $::env(ECO1_RELEASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.rpt

# Endpoints that the patch moved or added, scan inputs that it rewired among them
set endpoint_pins $scan_pins
foreach words $lines {
  switch [lindex $words 0] {
    register { lappend endpoint_pins [lindex $words 1]/D }
    endpoint {
      if { [lindex $words 1] == "pin" } {
        lappend endpoint_pins [lindex $words 2]/[lindex $words 3]
      }
    }
  }
}

# Repair on the nets of the patch alone, in rounds of repair, route and
# extraction, until its endpoints meet the margins. Every other net is
# held, so that the release's paths, whose hold slack already sits under
# the margin at the fast corner, are not padded again.
set free_nets $patch_nets
set repair_nets {}
for { set round 1 } { $round <= $::env(ECO1_REPAIR_ROUNDS) } { incr round } {
  set figures [eco_figures]
  lassign [eco1_endpoint_slack $endpoint_pins] setup_slack setup_pin hold_slack hold_pin
  set setup_short [eco_below $figures setup $::env(ECO_SETUP_MARGIN)]
  set hold_short [expr { $hold_slack != {} && $hold_slack < $::env(ECO_HOLD_MARGIN) }]
  set limits [expr { [dict get $figures slew_violations] + [dict get $figures cap_violations] }]
  puts "Repair round $round: setup [expr { $setup_short ? "short" : "met" }], endpoint hold $hold_slack ps, $limits limits broken"
  if { $round > 1 && !$setup_short && !$hold_short && $limits == 0 } {
    break
  }
  remove_fillers
  puts "Holding [eco1_hold_nets $block $free_nets] nets that the patch did not touch"
  set cells_before [eco_cells $block]
  set pins_before [eco_pins $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if { $setup_short } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if { $hold_short } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  }
  eco1_release_nets $block

  # Legalize and route what the repair changed, then time it again
  eco1_place_changed $block [eco_changed_cells $cells_before [eco_cells $block]]
  set repaired [eco_changed_cells $cells_before [eco_cells $block]]
  set nets [lmap net [eco_touched_nets $block $pins_before [dict keys [dict get $repaired touched]]] { $net getName }]
  eco1_route $nets [expr { $round + 1 }]
  lappend repair_nets {*}$nets
  lappend free_nets {*}$nets
  filler_placement $::env(FILL_CELLS)
  eco_extract $spef
}

# Repair antennas that the new wires broke, with the rows free for diodes
set route_args [eco1_route_args antennas]
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  remove_fillers
  repair_antennas
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco1_antennas.log
if { ![design_is_routed] } {
  error "The ECO left unrouted nets"
}

# Check the whole layout against the rules
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

# Connect the supplies of new cells
check_placement
global_connect

# Time again and write the change report
eco_extract $spef
set after [eco_figures]
puts "After: $after"
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_3_eco1_after.rpt
set changed [eco_changed_cells $cells_release [eco_cells $block]]
set nets {}
foreach name [lsort -unique [concat $patch_nets $repair_nets]] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend nets $net
  }
}
eco_write_report $out/eco_report.txt $level $changed $nets $release $after

# Worst slack at the endpoints that the patch moved or added
lassign [eco1_endpoint_slack $endpoint_pins] setup_slack setup_pin hold_slack hold_pin

set patch_report [open $out/eco1_patch.txt w]
puts $patch_report "patched_figures $patched"
foreach kind {setup hold} {
  if { [set ${kind}_slack] == {} } {
    puts $patch_report "endpoint_${kind}_wns none"
  } else {
    puts $patch_report [format "endpoint_${kind}_wns %.1f %s" [set ${kind}_slack] [set ${kind}_pin]]
  }
}
puts $patch_report [join $log "\n"]
foreach name $swept {
  puts $patch_report "swept $name"
}
close $patch_report
write_db $::env(RESULTS_DIR)/5_3_eco.odb
