{
  "top": "ulc_port",
  "files": ["rtl/ulc_pkg.sv", "rtl/lib/*.sv", "rtl/port/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "clk_rx", "period_ns": 6.399, "target_ns": 6.399}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ulc_tb",
    "files": ["rtl/top/*.sv", "tb/ulc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=estimate", "+test=skew", "+test=slot273", "+test=resets", "+test=short_resets +data=resets", "+test=registers", "+test=late_ru", "+test=late_weights", "+test=frame_length", "+test=recovery", "+test=rx_flush"],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ulc_model.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "macros/fakeregfile_64x64.sv"},
    {"name": "fakeram_256x64", "model": "macros/fakeram_256x64.sv"},
    {"name": "fakeram_256x128", "model": "macros/fakeram_256x128.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ulc_port/config.mk", "sdc": ["flow/constraints/ulc_port.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
