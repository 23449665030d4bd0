kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 8.0

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 6.399
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "fh*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "cmb_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 4.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 18

[[goal]]
figure = "bench_estimate_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 171640
