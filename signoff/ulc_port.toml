include = "signoff/ulc_port.limits.toml"
design = "designs/ulc_port.json"

[files]
synth = "build/ulc_port/synth.v"
def = "build/ulc_port/final.def"
gds = "build/ulc_port/final.gds"

# Macros of the kit, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The weight RAMs stand in the rest of the RTL around the partition's bench
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/ulc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ulc_port.shift.sdc"]

# Port budgets of the partition, from the mean clock arrival, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fh_*"
input_ns = [0.0, 2.75]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [-0.1, 0.45]

[[timing.port]]
name = "rd_*"
input_ns = [-0.1, 0.45]

[[timing.port]]
name = "wb_*"
input_ns = [-0.1, 0.45]

[[timing.port]]
name = "reg_*"
input_ns = [-0.1, 0.45]
output_ns = [-0.1, 0.45]

[[timing.port]]
name = "st_*"
output_ns = [-0.1, 0.45]

[[timing.port]]
name = "ps_*"
output_ns = [-0.1, 0.45]

[[timing.port]]
name = "scan_*"
input_ns = [-0.1, 0.45]
output_ns = [-0.1, 0.45]

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus carries 32-bit write data to every level, and no partition register has a writable bit above 15"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.done_gray"]
reason = "Gray pointers and the Gray count of finished frames of the two-clock FIFO, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_flush_req", "u_fifo.wr_flush_ack", "u_fifo.rd_flush"]
reason = "flush request and acknowledge levels, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wr_drop_toggle"]
reason = "toggle for each dropped frame, at most one a clk_rx cycle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.side_band"]
reason = "side band of a FIFO word, read only after the Gray write pointer that covers it has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
modes = ["func"]
reason = "raw receive reset from the block's pin, taken through ulc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_rx_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds the reset while it shifts"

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
