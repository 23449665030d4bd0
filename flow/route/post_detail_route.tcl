# After detailed routing

# Repair on the extracted routes with the router's own command, where the
# binding names one
if { [info exists ::env(LAYOUT_ROUTED_TCL)] } {
  source $::env(LAYOUT_ROUTED_TCL)
}
