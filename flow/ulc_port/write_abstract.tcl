# Abstract views of ulc_port

# Load the placed partition at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set out $::env(LAYOUT_ABSTRACT)
read_sdc $out/ulc_port.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner and the LEF
write_timing_model -library_name ulc_port_$::env(CORNER) $out/ulc_port_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $out/ulc_port.lef
