# Macro clock pins onto the register tree

# Collect the ungated, uninverted leaf nets of each clock
set block [ord::get_db_block]
array unset ::clock_leaves
foreach net [$block getNets] {
  set registers 0
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      incr registers
    }
  }
  if { $registers == 0 || $driver == {} || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set source [clock_source $net]
  if { $source == {} || [lindex $source 1] || [lindex $source 2] } {
    continue
  }
  lappend ::clock_leaves([lindex $source 0]) [list $net {*}[$driver getAvgXY]]
}

# Hang each macro pin on the nearest leaf of its own clock. A copy of the
# leaf's buffer drives the pin from the leaf's input, because the pin's
# load on the leaf itself would make its registers late.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin_name root
  set iterm [$block findITerm $pin_name]
  if { ![info exists ::clock_leaves($root)] } {
    utl::error FLW 931 "no register leaf of $root for $pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yCenter]
  }
  set best {}
  set best_distance {}
  foreach leaf $::clock_leaves($root) {
    lassign $leaf net found_leaf lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer {}
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set master [$leaf_buffer getMaster]
  set input_net [[$leaf_buffer findITerm A] getNet]
  if { [regexp {INV} [$master getName]] || $input_net == "NULL" } {
    $iterm connect $best
    puts "Macro clock $pin_name on [$best getName]"
    continue
  }

  # Place the copy beside the pin; legalization moves it into a row
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr { $x - 2 * $dbu }] $y
  $buffer setPlacementStatus PLACED
  puts "Macro clock $pin_name driven by [$buffer getName], a copy of [$leaf_buffer getName] ([$master getName])"
  incr index
}
global_connect
