# Timing views at one corner

# Load the corner's libraries and the routed database
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set level $::env(DESIGN_NAME)
set corner $::env(CORNER)
set out $::env(HANDOFF_OUT)

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
# The platform has a single set of extraction rules, so every corner gets
# the same wires and differs in its cells only.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# Write the timing model
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "Wrote the $corner views of $level"
