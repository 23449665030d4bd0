# Scan chain order by clock leaf

# Chains are stitched by placement before the tree exists, so neighbours
# on a chain often hang on different leaf buffers. Such a link sees the
# derated difference of two clock paths and needs hold buffers, where a
# link under one leaf buffer almost never does. Once the tree is built,
# each chain is stitched again leaf by leaf, with its first and last flop
# kept, so that its length, its inversion and its ends stay as reported.
set block [ord::get_db_block]

# Follow a chain from its scan_in port through buffers to the flops
proc chain_flops { number } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  set seen {}
  while { $net != "NULL" && [llength $flops] < 100000 } {
    set next "NULL"
    set queue [list $net]
    while { [llength $queue] && $next == "NULL" } {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" && [lsearch -exact $seen [$inst getName]] < 0 } {
          set next $inst
          break
        }
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $next == "NULL" } {
      break
    }
    lappend flops $next
    lappend seen [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc inst_point { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Visit flops nearest first from a point, the given last one at the end
proc nearest_tour { flops from last } {
  set tour {}
  set left [lsearch -all -inline -not -exact $flops $last]
  set point $from
  while { [llength $left] } {
    set best 0
    set best_distance {}
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set d [distance $point [inst_point [lindex $left $index]]]
      if { $best_distance == {} || $d < $best_distance } {
        set best $index
        set best_distance $d
      }
    }
    set inst [lindex $left $best]
    lappend tour $inst
    set point [inst_point $inst]
    set left [lreplace $left $best $best]
  }
  if { $last != {} } {
    lappend tour $last
  }
  return $tour
}

# Order one chain: leaf groups nearest first, flops nearest first in each
proc leaf_order { flops } {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  array set groups {}
  array set centre {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend groups($leaf) $inst
  }
  foreach leaf [array names groups] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $groups($leaf) {
      lassign [inst_point $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $groups($leaf)]
    set centre($leaf) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]

  # Leaf groups from the first flop's to the last flop's
  set order [list $first_leaf]
  set left {}
  foreach leaf [array names groups] {
    if { $leaf != $first_leaf && $leaf != $last_leaf } {
      lappend left $leaf
    }
  }
  set point $centre($first_leaf)
  while { [llength $left] } {
    set best 0
    set best_distance {}
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set d [distance $point $centre([lindex $left $index])]
      if { $best_distance == {} || $d < $best_distance } {
        set best $index
        set best_distance $d
      }
    }
    set leaf [lindex $left $best]
    lappend order $leaf
    set point $centre($leaf)
    set left [lreplace $left $best $best]
  }
  if { $last_leaf != $first_leaf } {
    lappend order $last_leaf
  }

  # Flops of each group, the chain's first flop first and its last flop last
  set result [list $first]
  set point [inst_point $first]
  foreach leaf $order {
    set members [lsearch -all -inline -not -exact $groups($leaf) $first]
    set end {}
    if { $leaf == $last_leaf } {
      set members [lsearch -all -inline -not -exact $members $last]
      set end $last
    }
    set tour [nearest_tour $members $point $end]
    if { [llength $tour] } {
      set result [concat $result $tour]
      set point [inst_point [lindex $result end]]
    }
  }
  return $result
}

# Count the links whose two flops share a leaf buffer
proc same_leaf_links { flops } {
  set count 0
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    if { [[[lindex $flops $index] findITerm CLK] getNet] == [[[lindex $flops [expr { $index - 1 }]] findITerm CLK] getNet] } {
      incr count
    }
  }
  return $count
}

# Remove buffers left with no load, back along their inputs
proc remove_idle_buffers { nets } {
  set removed 0
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || $driver == {} } {
      continue
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $input != "NULL" } {
      lappend nets $input
    }
  }
  return $removed
}

foreach { root edge numbers } $::scan_chains {
  foreach number $numbers {
    set flops [chain_flops $number]
    if { [llength $flops] < 2 } {
      utl::error FLW 925 "chain $number: [llength $flops] flops found from its scan_in port"
    }
    set before [same_leaf_links $flops]
    set order [leaf_order $flops]
    if { [llength $order] != [llength $flops] } {
      utl::error FLW 926 "chain $number: reordering lost flops ([llength $order] of [llength $flops])"
    }

    # Stitch again from scan_in, each SI on its predecessor's own output net
    set idle {}
    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if { $old != $previous } {
        if { $old != "NULL" } {
          $si disconnect
          lappend idle $old
        }
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set removed [remove_idle_buffers [lsort -unique $idle]]
    set after [same_leaf_links $order]
    puts [format "Chain %s: %d flops, links under one leaf %d before and %d after, %d idle buffers removed" \
      $number [llength $order] $before $after $removed]
  }
}
