# Scan chains of ulc_top

# Chains by root clock and edge; the partitions' chains pass through the top's own ports
set ::scan_chains {
  clk_core rise {32 33 34}
  clk_cfg  rise {35 36}
}
set ::divided_clock clk_cfg
set ::divided_clock_gate u_clocks.u_cfg_gate.u_icg
