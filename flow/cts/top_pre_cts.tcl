# Block clock pins of ulc_top off the tree

# Detach every macro and partition clock pin; the spine, the receive
# clocks and the weight RAMs are wired after the tree
source $::env(LAYOUT_FLOW)/cts/detach_macro_clocks.tcl

set block [ord::get_db_block]
set ::spine_pins {}
set ::receive_pins {}
set ::ram_clock_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry pin_name root
  set master [[[$block findITerm $pin_name] getInst] getMaster]
  if { [$master getName] != "ulc_port" } {
    lappend ::ram_clock_pins $entry
  } elseif { $root == "clk_core" } {
    lappend ::spine_pins $entry
  } else {
    lappend ::receive_pins $entry
  }
}
set ::macro_clock_pins {}
puts "Spine pins [llength $::spine_pins], receive clock pins [llength $::receive_pins], RAM clock pins [llength $::ram_clock_pins]"

# Release the regions of the partitions' pipeline registers. They have done
# their work in placement; kept, they bar the tree's and the repairs' buffers
# from the edge channels, and leaves there came out at 157 ps of slew.
foreach group [$block getGroups] {
  if { ![regexp {^(pipeline|inputs|outputs)_port\d$} [$group getName]] } {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Take the clk_cfg gate off the tree too. Left on it, the tree builder
# balanced every top register against the gate's own subtree, and the top
# registers came 45 ps later. The post-tree hook feeds the gate from the
# clock root by a branch of its own.
set cfg_gate [[$block findITerm [get_full_name [lindex [get_property [get_clocks clk_cfg] sources] 0]]] getInst]
set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
$cfg_gate swapMaster $master
[$cfg_gate findITerm CLK] disconnect
puts "clk_cfg gate [$cfg_gate getName] off the tree as [$master getName]"
