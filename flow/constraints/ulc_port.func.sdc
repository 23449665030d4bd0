# RU-port partition, functional mode

# Clocks (ps)
create_clock -name clk_core -period 941.2 [get_ports clk_core]
create_clock -name clk_rx -period 6399 [get_ports clk_rx]

set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 192 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_rx}]

# Mode
# Hold the test controls at 0 so that the reset synchronizers, clock
# gates and flops are timed in their functional arm.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two macros have only a typical view, so their delays get 10% each
# way in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_clock [at_mean_arrival clk_rx]

# Fronthaul, straight from the block's pins
# The outside takes 2600 ps and the top's wire from the south edge up to
# the north row of partitions another 150 ps.
set fronthaul_inputs [get_ports {fh_tdata fh_tkeep fh_tvalid fh_tlast fh_tuser}]
set_input_delay {*}$rx_clock -max 2750 $fronthaul_inputs
set_input_delay {*}$rx_clock -min 0 $fronthaul_inputs

# Interface to the top, flop to flop in one clk_core cycle
# 941.2 less 28.3 of uncertainty leaves 912.9. The partition keeps 462.9
# from its pin to its port flop (or from that flop to its pin), and the
# delay of 450 holds 100 of cross-level skew, about 70 of the top flop's
# clock to output and 280 of top wire and repeaters. The minimum of -100
# is the planned cross-level skew, so that hold on these paths is
# repaired here and not in the top; the hold buffers that this takes at the
# fast corner cost about 250 ps at the slow one, which the 462.9 must hold.
set interface_inputs [get_ports {rst_core_n rd_cmd rd_group rd_pos wb_data wb_beat wb_load reg_req reg_sel reg_write reg_addr reg_wdata}]
set_input_delay {*}$core_clock -max 450 $interface_inputs
set_input_delay {*}$core_clock -min -100 $interface_inputs

set interface_outputs [get_ports {reg_ack reg_rdata st_wpos st_valid st_seen st_slot st_irq ps_valid ps_layer ps_re ps_im}]
set_output_delay {*}$core_clock -max 450 $interface_outputs
set_output_delay {*}$core_clock -min -100 $interface_outputs

# Scan ports, three chains on clk_core and one on clk_rx
# They pass the top like the interface and get its budget.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -max 450 $core_chains
set_input_delay {*}$core_clock -min -100 $core_chains
set_input_delay {*}$rx_clock -max 450 [get_ports {scan_in[3]}]
set_input_delay {*}$rx_clock -min -100 [get_ports {scan_in[3]}]

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -max 450 $core_chains
set_output_delay {*}$core_clock -min -100 $core_chains
set_output_delay {*}$rx_clock -max 450 [get_ports {scan_out[3]}]
set_output_delay {*}$rx_clock -min -100 [get_ports {scan_out[3]}]

# Receive reset
# rst_rx_n comes raw from the block's pin and enters only the receive
# reset synchronizer. Bound its wire to 3000 ps, about half a clk_rx
# period with the top's share of the same size, and drop hold, because
# the two synchronizer stages absorb any arrival time.
set_max_delay 3000 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# FIFO crossings between clk_rx and clk_core
# Collect the first stages of the synchronizers into clk_core
set core_synchronizers {}
foreach cell [all_registers -cells -clock clk_core] {
  if {[string match *u_sync_*.meta* [get_full_name $cell]]} {
    lappend core_synchronizers $cell
  }
}
# Every crossing enters the first stage of a ulc_sync: the Gray write and
# read pointers, the Gray count of finished frames, the flush request,
# acknowledge and level, and the drop toggle. Bound each path to one
# clk_core period, so that the bits of one Gray word land within a cycle
# of the faster clock, and drop hold, which the two stages make harmless.
# The stages are taken by their own clock, so that a scan path within one
# domain keeps its hold check.
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks clk_rx] -to $core_synchronizers
set_false_path -hold -from [get_clocks clk_rx] -to $core_synchronizers

# Collect the first stages into clk_rx
set rx_synchronizers {}
foreach cell [all_registers -cells -clock clk_rx] {
  if {[string match *u_sync_*.meta* [get_full_name $cell]]} {
    lappend rx_synchronizers $cell
  }
}
# Bound the paths from clk_core into the clk_rx stages the same way, for
# the same reason.
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks clk_core] -to $rx_synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $rx_synchronizers

# The side band flops are written on clk_rx and read on clk_core only
# after the write pointer has crossed, two clk_core cycles at least.
# The same bound keeps each word in place before its pointer arrives.
set side_band [get_cells *u_fifo.side_band*]
set_max_delay 941.2 -ignore_clock_latency -from $side_band -to [get_clocks clk_core]
set_false_path -hold -from $side_band -to [get_clocks clk_core]
