{
  "top": "ulc_top",
  "files": ["rtl/ulc_pkg.sv", "rtl/lib/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "clk_rx0", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx1", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx2", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx3", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx4", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx5", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx6", "period_ns": 6.399, "target_ns": 6.399},
    {"port": "clk_rx7", "period_ns": 6.399, "target_ns": 6.399}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false},
    {"port": "rst_rx4_n", "active": "low", "sync": false},
    {"port": "rst_rx5_n", "active": "low", "sync": false},
    {"port": "rst_rx6_n", "active": "low", "sync": false},
    {"port": "rst_rx7_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ulc_tb",
    "files": ["tb/ulc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=estimate", "+test=skew", "+test=slot273", "+test=resets", "+test=short_resets +data=resets", "+test=registers", "+test=late_ru", "+test=late_weights", "+test=frame_length", "+test=recovery", "+test=rx_flush"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulc_model.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "macros/fakeregfile_64x64.sv"},
    {"name": "fakeram_256x64", "model": "macros/fakeram_256x64.sv"},
    {"name": "fakeram_256x128", "model": "macros/fakeram_256x128.sv"},
    {"name": "ulc_port", "model": null}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ulc_top/config.mk", "sdc": ["flow/constraints/ulc_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
