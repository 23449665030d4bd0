# Power grid of ulc_port

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the strap patterns in the core
# A pattern that starts at a fixed offset can leave almost a whole pitch of
# rail unfed at the far edge of the core, which held the worst drop.
proc centred_offset { span pitch pair } {
  set count [expr { int(($span - $pair) / $pitch) }]
  return [expr { round(($span - $pair - $count * $pitch) / 2.0 / 0.024) * 0.024 }]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set m5_offset [centred_offset [expr { [$core dx] / $dbu }] 3.24 0.312]
set m6_offset [centred_offset [expr { [$core dy] / $dbu }] 4.32 0.672]

# Rails and straps, with the block's supply pins on M6
# The M2 rails bring the rail resistance down to 40% of the M1 rails
# alone, which carried most of the drop between straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Feed the macros' M4 pins from M5 straps across them
# Straps every 1.08 um, because the drop analysis draws each macro's whole
# current from the pins near its centre.
# The halo above and below a macro is half the rows' halo, so that the core
# straps run past the last rail beside it. With the full halo the straps
# stop on that rail and give it no via.
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
