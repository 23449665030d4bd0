# Combiner top, functional mode

# Core clock (ps)
create_clock -name clk_core -period 941.2 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]

# Receive clocks, one for each MAC
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name clk_rx$port -period 6399 [get_ports clk_rx$port]
  set_clock_uncertainty -setup 192 [get_clocks clk_rx$port]
}

# Mode
# Hold the test controls at 0 so that the reset synchronizers and clock
# gates, the configuration clock's gate among them, are timed in their
# functional arm.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Configuration clock
# clk_cfg is clk_core with every second pulse gated off by the clock gate
# in top_clocks. It rises with alternate rising edges of clk_core and falls
# with the falling edge between them, which no flop uses.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 56.5 [get_clocks clk_cfg]

set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The weight RAMs have only a typical view, so their delays get 10% each
# way in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Fronthaul
# Each port goes straight to its partition, which captures it.
foreach port {0 1 2 3 4 5 6 7} {
  set rx_clock [at_mean_arrival clk_rx$port]
  set_input_delay {*}$rx_clock -max 2600 [get_ports fh${port}_*]
  set_input_delay {*}$rx_clock -min 0 [get_ports fh${port}_*]
}

# Weights
set weight_inputs [get_ports {wt_tdata wt_tvalid wt_tlast}]
set_input_delay {*}$core_clock -max 470 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max 470 [get_ports wt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports wt_tready]

# Combined output
set combined_outputs [get_ports {cmb_tdata cmb_tvalid cmb_tlast cmb_tuser}]
set_output_delay {*}$core_clock -max 380 $combined_outputs
set_output_delay {*}$core_clock -min 0 $combined_outputs
set_input_delay {*}$core_clock -max 380 [get_ports cmb_tready]
set_input_delay {*}$core_clock -min 0 [get_ports cmb_tready]

# Configuration port
set cfg_inputs [get_ports {cfg_awaddr cfg_awvalid cfg_wdata cfg_wstrb cfg_wvalid cfg_bready cfg_araddr cfg_arvalid cfg_rready}]
set_input_delay {*}$cfg_clock -max 850 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs

set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp cfg_bvalid cfg_arready cfg_rdata cfg_rresp cfg_rvalid cfg_irq}]
set_output_delay {*}$cfg_clock -max 850 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# Clock phase
set_output_delay {*}$core_clock -max 380 [get_ports clk_cfg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports clk_cfg_phase]

# Scan ports
# Chains 4k to 4k+2 run through the clk_core flops of partition k and
# 4k+3 through its clk_rx flops, 32 to 34 through the top's clk_core flops
# and 35 and 36 through its clk_cfg flops. The top's 300 ps and its wire
# fit inside the partition's scan budget of 450.
foreach port {0 1 2 3 4 5 6 7} {
  set first [expr {4 * $port}]
  set core_chains [get_ports [list "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]" "scan_in\[[expr {$first + 2}]\]"]]
  set_input_delay {*}$core_clock -max 300 $core_chains
  set_input_delay {*}$core_clock -min 0 $core_chains
  set rx_clock [at_mean_arrival clk_rx$port]
  set rx_chain [get_ports "scan_in\[[expr {$first + 3}]\]"]
  set_input_delay {*}$rx_clock -max 300 $rx_chain
  set_input_delay {*}$rx_clock -min 0 $rx_chain

  set core_chains [get_ports [list "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]" "scan_out\[[expr {$first + 2}]\]"]]
  set_output_delay {*}$core_clock -max 300 $core_chains
  set_output_delay {*}$core_clock -min 0 $core_chains
  set rx_chain [get_ports "scan_out\[[expr {$first + 3}]\]"]
  set_output_delay {*}$rx_clock -max 300 $rx_chain
  set_output_delay {*}$rx_clock -min 0 $rx_chain
}

set core_chains [get_ports {scan_in[32] scan_in[33] scan_in[34]}]
set_input_delay {*}$core_clock -max 300 $core_chains
set_input_delay {*}$core_clock -min 0 $core_chains
set core_chains [get_ports {scan_out[32] scan_out[33] scan_out[34]}]
set_output_delay {*}$core_clock -max 300 $core_chains
set_output_delay {*}$core_clock -min 0 $core_chains

set cfg_chains [get_ports {scan_in[35] scan_in[36]}]
set_input_delay {*}$cfg_clock -max 300 $cfg_chains
set_input_delay {*}$cfg_clock -min 0 $cfg_chains
set cfg_chains [get_ports {scan_out[35] scan_out[36]}]
set_output_delay {*}$cfg_clock -max 300 $cfg_chains
set_output_delay {*}$cfg_clock -min 0 $cfg_chains

# Scan paths outside shift
# With scan_en held at 0 every scan flop loads its D input, so a scan
# input reaches only deselected SI pins, and a scan output carries the
# last flop of a chain, which is read only in shift. Their setup is timed
# in shift at the scan clock; without this exception the far partitions'
# chains would need 550 um in about 300 ps at the core clock. Hold stays
# timed, so that the layout pads the chain heads as shift needs.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Resets
# rst_core_n and rst_cfg_n are asynchronous and enter only the reset
# synchronizers of top_clocks, on clk_core and clk_cfg. Bound each to one
# clk_core period, the faster destination, and drop hold, because the two
# synchronizer stages absorb any arrival time.
set_max_delay 941.2 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# rst_rx0_n to rst_rx7_n go straight to the receive reset synchronizers in
# the partitions. Bound the top's wire to 3000 ps, its half of a clk_rx
# period, and drop hold for the same reason.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n rst_rx7_n}]
set_false_path -hold -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_rx4_n rst_rx5_n rst_rx6_n rst_rx7_n}]
