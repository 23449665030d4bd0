# Scan chain stitching

# Chains are cut by clock domain and edge, as scan_chains lists them (root
# clock, edge, chain numbers), and run through the flops in placement order.
# The kit's scan flops have only QN, so every stage inverts: a bit shifted in
# at scan_in appears at scan_out after L clocks, inverted when the chain
# length L is odd. The report beside the database gives each length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock root of a net and the inversions on the way
proc clock_root { net } {
  upvar #0 clock_roots clock_roots divided_clock divided_clock
  set key [$net getName]
  if { [info exists clock_roots($key)] } {
    return $clock_roots($key)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set result [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if { $result != {} || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] == $::divided_clock_gate } {
      # The divided clock starts at its own gate
      set result [list $divided_clock 0]
    } elseif { [regexp {^ICG} $master] } {
      set result [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      # Through buffers and inverters, a clock port or the divided clock wins over a select
      set invert [regexp {^(INV|CKINV)} $master]
      foreach input [$inst getITerms] {
        if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
          continue
        }
        set found [clock_root [$input getNet]]
        if { $found == {} } {
          continue
        }
        set found [list [lindex $found 0] [expr { [lindex $found 1] ^ $invert }]]
        if { [lindex $found 0] == $divided_clock } {
          set result $found
          break
        }
        if { $result == {} && [string match clk* [lindex $found 0]] } {
          set result $found
        }
      }
    }
  }
  set clock_roots($key) $result
  return $result
}

# Net on an output pin, made where the pin is open
proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Sort the flops of each domain and edge
array unset ::clock_roots
array unset domain_flops
set unplaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master -> edge] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if { $root == {} } {
    utl::error FLW 920 "no clock root for [$inst getName]"
  }
  set falling [expr { ($edge == "L") ^ [lindex $root 1] }]
  set domain "[lindex $root 0] [expr { $falling ? "fall" : "rise" }]"
  lappend domain_flops($domain) $inst
}

# Split a domain among its chains by x, then snake through bands of rows
proc order_flops { flops parts } {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [$box xCenter] [$box yCenter]]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_chain [expr { int(ceil(double([llength $placed]) / $parts)) }]
  set band [expr { int(5.4 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set chains {}
  for { set part 0 } { $part < $parts } { incr part } {
    set slice [lrange $placed [expr { $part * $per_chain }] [expr { ($part + 1) * $per_chain - 1 }]]
    set keyed {}
    foreach item $slice {
      lassign $item inst x y
      set row [expr { $y / $band }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set chain {}
    foreach item $keyed {
      lappend chain [lindex $item 0]
    }
    lappend chains $chain
  }
  return $chains
}

# Stitch each chain from scan_in to scan_out
set report {}
foreach { root edge numbers } $::scan_chains {
  set domain "$root $edge"
  if { ![info exists domain_flops($domain)] } {
    utl::warn FLW 921 "no flops in $domain for chains $numbers"
    continue
  }
  set chains [order_flops $domain_flops($domain) [llength $numbers]]
  unset domain_flops($domain)
  foreach number $numbers chain $chains {
    set in_term [$block findBTerm "scan_in\[$number\]"]
    set out_term [$block findBTerm "scan_out\[$number\]"]
    if { $in_term == "NULL" || $out_term == "NULL" } {
      utl::error FLW 923 "no scan_in or scan_out port for chain $number"
    }

    # Start at the end nearer to scan_in
    set pin [$in_term getBBox]
    set first [[lindex $chain 0] getBBox]
    set last [[lindex $chain end] getBBox]
    set to_first [expr { abs([$pin xCenter] - [$first xCenter]) + abs([$pin yCenter] - [$first yCenter]) }]
    set to_last [expr { abs([$pin xCenter] - [$last xCenter]) + abs([$pin yCenter] - [$last yCenter]) }]
    if { $to_last < $to_first } {
      set chain [lreverse $chain]
    }

    # Never end on a synchronizer: move the last other flop to the end
    for { set tail [expr { [llength $chain] - 1 }] } { $tail >= 0 } { incr tail -1 } {
      if { ![string match *u_sync_* [[lindex $chain $tail] getName]] } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 922 "chain $number holds only synchronizer flops"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    # Link scan_in through the flops
    set previous [$in_term getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$number\]"]
      $in_term connect $previous
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Take the tie off scan_out and drive it from the last flop
    set old [$out_term getNet]
    if { $old != "NULL" } {
      $out_term disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $out_term connect $previous

    lappend report [format "%-3s %-10s %-5s %6d  %-8s %s -> %s" $number $root $edge [llength $chain] \
      [expr { [llength $chain] % 2 ? "inverts" : "keeps" }] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

foreach domain [array names domain_flops] {
  utl::error FLW 924 "flops of $domain belong to no chain ([llength $domain_flops($domain)])"
}

# Write the chain report
set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out "chain root       edge  length  polarity first -> last"
puts $out [join $report "\n"]
close $out
foreach line $report {
  utl::info FLW 925 "scan chain $line"
}
