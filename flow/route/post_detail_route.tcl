# After detailed routing

# Leave the database as routed: the ECO stage repairs it on extracted wires
