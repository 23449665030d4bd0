# After the clock tree of ulc_top

source $::env(LAYOUT_FLOW)/cts/top_clock_spine.tcl

# Read the constraints again first: the clock port's driving cell counts into every latency
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spine_target $::env(LAYOUT_SPINE_TARGET)
set spine_tolerance $::env(LAYOUT_SPINE_TOLERANCE)
set top_target $::env(LAYOUT_TOP_TARGET)
set trunk_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set step 100.0

# Find the floorplan: partition rows, middle channel and the clock's column
set south_top {}
set north_bottom {}
foreach entry $::spine_pins {
  set box [[[$block findITerm [lindex $entry 0]] getInst] getBBox]
  set low [spine_microns [$box yMin]]
  set high [spine_microns [$box yMax]]
  set south_top [expr { $south_top == {} ? $high : min($south_top, $high) }]
  set north_bottom [expr { $north_bottom == {} ? $low : max($north_bottom, $low) }]
}
set middle [expr { ($south_top + $north_bottom) / 2 }]
lassign [port_point clk_core] clock_x clock_y
set die [$block getDieArea]
puts [format "Spine: middle channel at %.2f um, clock pin at %.2f %.2f" $middle $clock_x $clock_y]

# Take the tree's root loads off the port before the spine joins it
set port_net [[$block findBTerm clk_core] getNet]
set tree_loads [$port_net getITerms]

# Give the port one load, a root buffer beside it: the spine, the top tree
# and the clk_cfg gate's branch each cost the port's weak driver time otherwise
foreach iterm $tree_loads {
  $iterm disconnect
}
set clock_root [spine_buffer $port_net BUFx24_ASAP7_75t_SL $clock_x [expr { $clock_y - 3 }] clock_root]
foreach iterm $tree_loads {
  $iterm connect $clock_root
}

# Trunk down the top column to the middle channel, with no cell over the weight RAMs
set ram_bottom [expr { $clock_y - 2 }]
foreach inst [$block getInsts] {
  if { [regexp {^fakeram} [[$inst getMaster] getName]] } {
    set ram_bottom [expr { min($ram_bottom, [spine_microns [[$inst getBBox] yMin]] - 2) }]
  }
}
set trunk_start [llength $::spine_cells]
set trunk [spine_path $clock_root [list [list $clock_x [expr { $clock_y - 3 }]] [list $clock_x $ram_bottom]] $trunk_cell spine_trunk 1000]
set trunk [spine_path $trunk [list [list $clock_x $ram_bottom] [list $clock_x $middle]] $trunk_cell spine_trunk $step]

# Taps in the channel beside each partition pin, nearest first, one per side and column
array unset taps
foreach entry $::spine_pins {
  set iterm [$block findITerm [lindex $entry 0]]
  lassign [pin_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set side [expr { abs([spine_microns [$box xMax]] - $x) < abs($x - [spine_microns [$box xMin]]) ? 2.0 : -2.0 }]
  set ::spine_side([$iterm getName]) $side
  lappend taps([format %.2f [expr { $x + $side }]]) $iterm
}
foreach direction {-1 1} {
  set keys {}
  foreach tap_x [array names taps] {
    if { ($tap_x - $clock_x) * $direction > 0 } {
      lappend keys [list $tap_x [expr { abs($tap_x - $clock_x) }]]
    }
  }
  set net $trunk
  set from_x $clock_x
  foreach key [lsort -real -index 1 $keys] {
    set tap_x [lindex $key 0]
    set net [spine_path $net [list [list $from_x $middle] [list $tap_x $middle]] $trunk_cell spine_channel [expr { 1.5 * $step }]]
    set from_x $tap_x
    foreach iterm $taps($tap_x) {
      lassign [pin_point $iterm] pin_x pin_y
      set end [spine_path $net [list [list $tap_x $middle] [list $tap_x $pin_y]] $branch_cell spine_branch $step]
      $iterm connect $end
      puts "Spine pin [$iterm getName] from tap at $tap_x"
    }
  }
}
refresh_timing

# Clock the gate of clk_cfg from the clock root by a path of its own, so
# that the gated clock reaches its registers with the core registers. The
# path starts at the clock root and is built before any latency is tuned.
# Its last wire drives the gate directly: a buffer at the gate itself only
# added a stage of about 18 ps to every clk_cfg register.
# Hung on the port net itself, its long first wire delayed every clock pin
# behind the port by about 60 ps, spine and top tree alike.
set cfg_source [$block findITerm [get_full_name [lindex [get_property [get_clocks clk_cfg] sources] 0]]]
set cfg_gate [$cfg_source getInst]
set cfg_gate_clock [$cfg_gate findITerm CLK]
lassign [pin_point $cfg_gate_clock] gate_x gate_y
set end [spine_path $clock_root [list [list $clock_x [expr { $clock_y - 10 }]] [list $gate_x [expr { $clock_y - 10 }]] \
  [list $gate_x $gate_y]] $trunk_cell cfg_gate 90.0 1]
$cfg_gate_clock connect $end

set_dont_touch [get_cells [$cfg_gate getName]]
refresh_timing
puts [format "Gate %s: clk_cfg registers at %.1f ps" [$cfg_gate getName] [mean [register_arrivals clk_cfg]]]

# Delay the top's own tree to its target with a chain at its root, but
# never past the latest register's limit: the tree's own skew puts its
# latest register up to 30 ps after the mean, and the cap is on the latest.
# The root cell drives the whole tree, so a stronger cell adds less delay:
# each step tries every root cell and keeps the one that lands nearest the
# target within the limit.
set top_latest $::env(LAYOUT_TOP_LATEST)
set root_cells {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set arrivals [register_arrivals clk_core]
puts [format "Top registers before the root delay: mean %.1f, latest %.1f ps over %d" \
  [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
set root_net $clock_root
for { set round 0 } { $round < 12 && [mean $arrivals] < $top_target - 5 } { incr round } {
  set out [spine_buffer $root_net [lindex $root_cells 0] [expr { $clock_x - 3 - 1.5 * $round }] [expr { $clock_y - 8 }] top_root]
  set inst [lindex $::spine_cells end]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $out
  }

  # Try each root cell
  set best {}
  foreach master $root_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    refresh_timing
    set trial [register_arrivals clk_core]
    set trial_mean [mean $trial]
    set trial_latest [tcl::mathfunc::max {*}$trial]
    puts [format "  root delay %d with %s: mean %.1f, latest %.1f ps" $round $master $trial_mean $trial_latest]
    if { $trial_latest <= $top_latest && ($best == {} || abs($trial_mean - $top_target) < [lindex $best 1]) } {
      set best [list $master [expr { abs($trial_mean - $top_target) }]]
    }
  }

  # Take the step back if no cell keeps the latest register within its limit
  if { $best == {} } {
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $root_net
    }
    set ::spine_cells [lrange $::spine_cells 0 end-1]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    refresh_timing
    set arrivals [register_arrivals clk_core]
    puts [format "Root delay %d left out: every cell puts the latest register past %.0f ps" $round $top_latest]
    break
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  refresh_timing
  set arrivals [register_arrivals clk_core]
  set root_net $out
  puts [format "Top registers after root delay %d (%s): mean %.1f, latest %.1f ps" $round [lindex $best 0] \
    [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Common delay on the spine until its latest pin nears the target
proc spine_arrivals {} {
  set result {}
  foreach entry $::spine_pins {
    lappend result [lindex $entry 0] [clock_arrival [lindex $entry 0] clk_core]
  }
  return $result
}
proc latest { pairs } {
  return [tcl::mathfunc::max {*}[dict values $pairs]]
}
set pins [spine_arrivals]
puts "Spine arrivals: $pins"
set trunk_first [lindex $::spine_cells $trunk_start]
for { set round 0 } { $round < 12 && [latest $pins] < $spine_target - $spine_tolerance - 10 } { incr round } {
  set input [[$trunk_first findITerm A] getNet]
  set out [spine_buffer $input BUFx4f_ASAP7_75t_SL [expr { $clock_x + 3 + 1.5 * $round }] [expr { $clock_y - 8.5 }] spine_delay]
  [$trunk_first findITerm A] disconnect
  [$trunk_first findITerm A] connect $out
  set trunk_first [lindex $::spine_cells end]
  refresh_timing
  set pins [spine_arrivals]
}
puts "Spine arrivals after the common delay: $pins"

# Pad each early pin beside it, choosing the last cell that lands nearest the target
foreach entry $::spine_pins {
  set name [lindex $entry 0]
  set iterm [$block findITerm $name]
  for { set round 0 } { $round < 10 } { incr round } {
    set arrival [clock_arrival $name clk_core]
    if { $arrival >= $spine_target - $spine_tolerance } {
      break
    }
    set pad [buffer_before_pin $iterm [lindex $delay_cells 0] spine_pad]
    set best {}
    foreach master $delay_cells {
      $pad swapMaster [[ord::get_db] findMaster $master]
      refresh_timing
      set error [expr { abs([clock_arrival $name clk_core] - $spine_target) }]
      if { $best == {} || $error < [lindex $best 1] } {
        set best [list $master $error]
      }
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    refresh_timing
  }
  puts [format "Spine pin %s at %.1f ps" $name [clock_arrival $name clk_core]]
}

# Receive clocks straight up the nearest channel from the south edge
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ulc_port" } {
    set box [$inst getBBox]
    lappend partition_boxes [list [spine_microns [$box xMin]] [spine_microns [$box xMax]]]
  }
}
proc free_column { x boxes } {
  set best {}
  foreach box $boxes {
    foreach edge [list [expr { [lindex $box 0] - 3.0 }] [expr { [lindex $box 1] + 3.0 }]] {
      set inside 0
      foreach other $boxes {
        if { $edge > [lindex $other 0] && $edge < [lindex $other 1] } {
          set inside 1
        }
      }
      if { !$inside && ($best == {} || abs($edge - $x) < abs($best - $x)) } {
        set best $edge
      }
    }
  }
  return $best
}
foreach entry $::receive_pins {
  lassign $entry name root
  set iterm [$block findITerm $name]
  lassign [port_point $root] port_x port_y
  lassign [pin_point $iterm] pin_x pin_y
  set net [[$block findBTerm $root] getNet]
  if { $pin_y < $middle } {
    set points [list [list $port_x [expr { $port_y + 2 }]] [list $pin_x [expr { $pin_y - 2 }]]]
  } else {
    set lane [free_column $pin_x $partition_boxes]
    set points [list [list $port_x [expr { $port_y + 2 }]] [list $port_x 5.4] [list $lane 5.4] [list $lane $middle] \
      [list $pin_x $middle] [list $pin_x [expr { $pin_y - 2 }]]]
  }
  set end [spine_path $net $points $branch_cell receive $step]
  $iterm connect $end
}

# Weight RAM clocks through a buffer beside each pin, fed from the tree
# net that passes nearby with the arrival that gives the planned lead
set lead_low $::env(LAYOUT_RAM_LEAD_MIN)
set lead_high $::env(LAYOUT_RAM_LEAD_MAX)

# Leaf nets near the RAMs arrive with the registers, so look as far as the
# level above them, and allow for the delay of the RAM clock buffer and its wire
set ram_reach 120
set ram_buffer_delay 25
set register_mean [mean [register_arrivals clk_core]]
set tree_nets {}
foreach net [$block getNets] {
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [lsearch $::spine_cells [$driver getInst]] >= 0 } {
    continue
  }
  set source [clock_source $net]
  if { $source != {} && [lindex $source 0] == "clk_core" && ![lindex $source 1] && ![lindex $source 2] } {
    lappend tree_nets $net
  }
}
foreach entry $::ram_clock_pins {
  set name [lindex $entry 0]
  set iterm [$block findITerm $name]
  lassign [pin_point $iterm] x y
  set ranked {}
  foreach net $tree_nets {
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      lassign [pin_point $load] load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) > $ram_reach } {
        continue
      }
      set arrival [clock_arrival [$load getName] clk_core]
      if { $arrival != {} } {
        lappend ranked [list $net [expr { abs($register_mean - ($lead_low + $lead_high) / 2.0 - $ram_buffer_delay - $arrival) }]]
      }
      break
    }
  }
  set ranked [lsort -real -index 1 $ranked]
  set best {}
  foreach choice [lrange $ranked 0 9] {
    $iterm disconnect
    set out [spine_buffer [lindex $choice 0] BUFx4f_ASAP7_75t_SL [expr { $x - 3 }] $y ram_clock]
    $iterm connect $out
    refresh_timing
    set lead [expr { $register_mean - [clock_arrival $name clk_core] }]
    if { $best == {} || abs($lead - ($lead_low + $lead_high) / 2.0) < abs([lindex $best 1] - ($lead_low + $lead_high) / 2.0) } {
      set best [list [lindex $choice 0] $lead]
    }
    if { $lead >= $lead_low && $lead <= $lead_high } {
      break
    }
    $iterm disconnect
    set buffer [lindex $::spine_cells end]
    set ::spine_cells [lrange $::spine_cells 0 end-1]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  if { [$iterm getNet] == "NULL" } {
    set out [spine_buffer [lindex $best 0] BUFx4f_ASAP7_75t_SL [expr { $x - 3 }] $y ram_clock]
    $iterm connect $out
  }

  # Size the buffer to the middle of the window
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set sized {}
  foreach master $delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    refresh_timing
    set lead [expr { $register_mean - [clock_arrival $name clk_core] }]
    if { $sized == {} || abs($lead - ($lead_low + $lead_high) / 2.0) < [lindex $sized 1] } {
      set sized [list $master [expr { abs($lead - ($lead_low + $lead_high) / 2.0) }]]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $sized 0]]
  refresh_timing
  puts [format "RAM clock %s %.1f ps ahead of the registers (mean %.1f ps)" $name \
    [expr { $register_mean - [clock_arrival $name clk_core] }] $register_mean]
}

# Keep the hand-built cells as they are through repair
foreach inst $::spine_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Stitch the top's chains again leaf by leaf, ahead of the hold repair
source $::env(LAYOUT_FLOW)/ulc_top/scan_chains.tcl
source $::env(LAYOUT_FLOW)/scan/reorder_scan.tcl

# Move the tree's large buffers next to a via from their rail to the M5
# straps. The M1 rails are thin: a BUFx24 placed 3 um from its rail's
# nearest via, at the edge of a channel beside a partition, dropped 2.8% of
# the supply there (runs/030). A strap at the very edge of a channel has no
# such vias, because the rows start beside it. A buffer further than a
# short move from any via is left where it is, since a longer move changes
# the tree.
set via_reach 1.5
set move_limit 4.0
array unset rail_vias
set rail_via_count 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if { ![$wire isVia] } {
      continue
    }
    set via [$wire getBlockVia]
    if { $via == "NULL" } {
      set via [$wire getTechVia]
    }
    if { $via != "NULL" && [regexp -nocase {^via1_?2} [$via getName]] } {
      lappend rail_vias([expr { ([$wire yMin] + [$wire yMax]) / 20 }]) [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
      incr rail_via_count
    }
  }
}
puts "Rail vias of VDD: $rail_via_count"
set dbu [$block getDbUnitsPerMicron]
set moved_buffers 0
foreach inst [$block getInsts] {
  if { ![regexp {^clk(buf|load)_} [$inst getName]] || ![regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set nearest {}
  foreach rail_y [list [$box yMin] [$box yMax]] {
    foreach key [list [expr { $rail_y / 10 - 1 }] [expr { $rail_y / 10 }] [expr { $rail_y / 10 + 1 }]] {
      if { ![info exists rail_vias($key)] } {
        continue
      }
      foreach via_x $rail_vias($key) {
        if { $nearest == {} || abs($via_x - $center_x) < abs($nearest - $center_x) } {
          set nearest $via_x
        }
      }
    }
  }
  if { $nearest == {} || abs($nearest - $center_x) <= $via_reach * $dbu || abs($nearest - $center_x) > $move_limit * $dbu } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $nearest - $center_x }] $y
  puts [format "Clock buffer %s moved %.2f um to the rail via at %.2f um" [$inst getName] \
    [expr { double($nearest - $center_x) / $dbu }] [expr { double($nearest) / $dbu }]]
  incr moved_buffers
}
puts "Clock buffers moved to rail vias: $moved_buffers"

# Keep the tree builder's buffers as built through the repairs
set tree_cells 0
foreach inst [$block getInsts] {
  if { [regexp {^clk(buf|load)_} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    incr tree_cells
  }
}
puts "Tree cells kept: $tree_cells"
global_connect
source $::env(LAYOUT_FLOW)/ulc_top/net_layers.tcl
write_spine_record $::env(LAYOUT_OUT)/clock_spine_built.txt

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the spine after legalization
write_spine_record $::env(LAYOUT_OUT)/clock_spine.txt

source $::env(LAYOUT_FLOW)/route/report_stage.tcl
report_stage cts
