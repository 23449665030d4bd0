# Placed netlist of ulc_port

# Write the logic of the placed database, without the tap cells
read_db $::env(NETLIST_DB)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_OUT)
