# Scan flop swap

# Every flop becomes its scan twin of the same drive and threshold: SDFH for
# the rising edge, SDFL for the falling edge. The kit's scan flops have only
# QN, so a flop with Q gets an inverter behind its twin.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 910 "no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN?x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $twin == "NULL" } {
    utl::error FLW 911 "no scan twin for $master_name"
  }

  # Collect the old connections, then rebuild the flop under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if { $net != "NULL" && $type != "POWER" && $type != "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  if { $status != "NONE" && $status != "UNPLACED" } {
    $scan setPlacementStatus $status
  }

  foreach { pin net } $connections {
    if { $pin == "Q" } {
      # Restore Q through an inverter on QN
      set inner [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $inner
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${vt}] ${name}_q_inv]
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}

global_connect

# Read the constraints again, because rebuilt flops drop out of the exceptions that name them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
utl::info FLW 912 "scan swap: $swapped flops to scan twins, $inverted with an inverter for Q"
