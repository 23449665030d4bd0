kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 5.0
fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 6.399
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_estimate_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 15407
