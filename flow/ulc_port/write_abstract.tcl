# Abstract views of ulc_port

# Load the partition at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database 3_place.odb
if { [info exists ::env(LAYOUT_ABSTRACT_DB)] } {
  set database $::env(LAYOUT_ABSTRACT_DB)
}
read_db $::env(RESULTS_DIR)/$database
set out $::env(LAYOUT_ABSTRACT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind a built tree the port budgets follow the clock arrival, and the
# routed wires are extracted
if { $database == "3_place.odb" } {
  read_sdc $out/ulc_port.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $out/ulc_port.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/ulc_port_$::env(CORNER).spef
  read_spef $out/ulc_port_$::env(CORNER).spef
}

# Write the timing view of this corner and the LEF
write_timing_model -library_name ulc_port_$::env(CORNER) $out/ulc_port_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $out/ulc_port.lef
