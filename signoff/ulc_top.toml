include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top.bumps.toml"]
design = "designs/ulc_top.json"

[files]
synth = "build/ulc_top/synth.v"
def = "build/ulc_top/final.def"
gds = "build/ulc_top/final.gds"

# Macros of the kit, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The RU-port partition, hardened apart
[[macro]]
name = "ulc_port"
lef = "build/ulc_port/views/ulc_port.lef"
gds = "build/ulc_port/final.gds"
lib = { slow = "build/ulc_port/views/ulc_port_WC.lib", typical = "build/ulc_port/views/ulc_port_TC.lib", fast = "build/ulc_port/views/ulc_port_BC.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/ulc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ulc_top.shift.sdc"]

# Port budgets beyond the specification's
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wt_tready"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "cmb_tready"
input_ns = [0.0, 0.38]

[[timing.port]]
name = "clk_cfg_phase"
output_ns = [0.0, 0.38]

# The functional budgets stand in shift too
[[timing.port]]
name = "fh*"
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "wt_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "cmb_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb[0]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the configuration port takes full-word accesses only, so the byte address bits below the word and the write strobes are not read (interface specification, AXI4-Lite port)"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_port*.rst_core_n"]
modes = ["func"]
reason = "the test-mode bypass of the partitions' core reset: with test_mode at 0 its gate passes the top's reset flop, and the raw pin reaches the partitions only through the bypass arm, which serves shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "raw domain resets from the block's pins, taken through ulc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets while it shifts"

[[crossing]]
scheme = "other"
from = ["rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n", "rst_rx4_n", "rst_rx5_n", "rst_rx6_n", "rst_rx7_n"]
reason = "receive resets pass straight to the partitions, which synchronize them"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs reach only SI pins, which scan_en at 0 deselects in func mode; make check-scan-paths proves this on the routed netlists"

# Scan, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out to 0"

# Estimate latency in every run of the bench, besides the workload figure
[[goal]]
figure = "bench_max_estimate_latency_cycles"
max = 32
