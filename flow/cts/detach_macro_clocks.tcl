# Macro clock pins off the tree

# Find the clock port behind a net, through buffers, inverters and gates
proc clock_source { net } {
  set inverted 0
  set gated 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted $gated]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == {} } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set gated 1
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      if { [regexp {INV} $master] } {
        set inverted [expr { !$inverted }]
      }
      set input [$inst findITerm A]
    } else {
      return {}
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# Take the macros' clock pins off their nets, so that the tree builder
# balances the registers alone. Each pin joins a register leaf once the
# tree is built. Left on, the builder gives the macros a tree of their
# own, which arrives far from the flops.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { ![get_property [get_pins [$iterm getName]] is_clock] } {
      continue
    }
    set source [clock_source $net]
    if { $source == {} || [lindex $source 1] || [lindex $source 2] } {
      utl::error FLW 930 "macro clock pin [$iterm getName] has no plain path to a clock port"
    }
    lappend ::macro_clock_pins [list [$iterm getName] [lindex $source 0]]
    $iterm disconnect
  }
}
puts "Detached [llength $::macro_clock_pins] macro clock pins"

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5
