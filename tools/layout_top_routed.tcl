# Routed repair of the top

# Repair slew and capacitance on the extracted routes with a margin first:
# the router's repair below calls this only where a limit is broken by its
# own count, and sign-off's extraction read two long fronthaul nets over the
# north row 15 to 20 ps over the 320 ps limit that the router saw as met.
extract_parasitics -ext_model_file $::env(RCX_RULES)
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# Repair setup and hold on the extracted routes and route again. The hold
# margin covers shift mode, whose clk_cfg flops are clocked through the test
# arm of the clock mux: a clk_core to clk_cfg end missed hold in shift at FF
# by 1.8 ps with a margin of 8 ps.
repair_routed_timing -hold_margin 15 -design_args "-slew_margin 20 -cap_margin 10" \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
