# Routed repair of the top

# Repair slew, capacitance, setup and hold on the extracted routes, and
# route again. Global route's estimates left 22 nets over the slew limit and
# one hold end 1.3 ps short once the routes were extracted. The margins
# cover sign-off's own extraction, which read two of these nets 20 ps
# slower, and shift mode, whose clk_cfg flops are clocked through the test
# arm of the clock mux (a clk_core to clk_cfg end missed hold in shift at FF
# by 1.8 ps with a margin of 3 ps).
repair_routed_timing -hold_margin 8 -design_args "-slew_margin 15 -cap_margin 10" \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
