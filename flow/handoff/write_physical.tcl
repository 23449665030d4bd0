# Abstract and netlists

# Load the routed database
read_db $::env(HANDOFF_DB)
set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)

# Write the abstract, with every used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Collect the fill, decap and tap masters
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr count
  }
}
puts "$level has $count fill, decap and tap instances"

# Write the netlists
# The power-aware netlist keeps the physical-only cells, because their
# supply pins are in the layout that LVS compares it with.
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog $out/$level.phys.v
write_verilog -include_pwr_gnd $out/$level.pg.v
puts "Wrote the abstract and netlists of $level"
