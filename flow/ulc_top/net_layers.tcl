# Layers of the long lanes of ulc_top

# Collect the nets between each matching port and the partition that it
# feeds or drives, through the repeaters that repair has put on them
proc port_lane_nets { pattern } {
  set block [ord::get_db_block]
  set lanes {}
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    set direction [expr { [$bterm getIoType] == "INPUT" ? "in" : "out" }]
    set net [$bterm getNet]
    while { $net != "NULL" && [lsearch -exact $lanes $net] < 0 } {
      lappend lanes $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { ![regexp {^(BUF|HB)} [$master getName]] } {
          continue
        }
        if { ($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal]) } {
          foreach other [[$iterm getInst] getITerms] {
            if { [$other getSigType] == "SIGNAL" && [$other getNet] != "NULL" && [$other getNet] != $net } {
              set next [$other getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  return $lanes
}

# Take the fronthaul of the north row straight up over its south neighbour
# on M7: from the column channel along the middle channel it took a sixth
# of that channel's tracks
set fronthaul_names [lmap net [port_lane_nets {^(fh[1357]_\w+|rst_rx[1357]_n)(\[\d+\])?$}] { $net getName }]
set_net_routing -layers M5-M7 [get_nets $fronthaul_names]
puts "North fronthaul on M5 to M7: [llength $fronthaul_names] nets"

# Route the clock nets first and keep them near their length on the tree's
# own estimate; trunks that reach no register go on M5 to M7. Without this,
# global routing pushed them round the crowded channels, and the upper
# levels of the top tree came out at up to two and a half times their length.
if { [llength [get_cells -quiet clkbuf_*]] > 0 } {
  set trunks 0
  set leaves 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set box [$net getTermBBox]
    set span [expr { double([$box getDX] + [$box getDY]) / $dbu }]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
    set pins [llength [$net getITerms]]
    set length [expr { ($pins > 3 ? 2.0 : 1.2) * $span + 20 }]
    if { $registers == 0 } {
      set_net_routing -layers M5-M7 -max_length $length [get_nets [$net getName]]
      incr trunks
    } else {
      set_net_routing -max_length $length [get_nets [$net getName]]
      incr leaves
    }
  }
  puts "Clock nets routed first: $trunks trunks on M5 to M7, $leaves nets at registers"
}

# Settings of the router itself
if { [info exists ::env(LAYOUT_TOOL_TCL)] } {
  source $::env(LAYOUT_TOOL_TCL)
}
