{
  "top": "tbl_top",
  "files": [
    "rtl/tbl_icg.sv",
    "rtl/tbl_sync.sv",
    "rtl/tbl_park_ram.sv",
    "rtl/tbl_unpack.sv",
    "rtl/tbl_lane.sv",
    "rtl/tbl_part.sv",
    "rtl/tbl_apb.sv",
    "rtl/tbl_cmd.sv",
    "rtl/tbl_agen.sv",
    "rtl/tbl_coal.sv",
    "rtl/tbl_trk.sv",
    "rtl/tbl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tbl_tb",
    "files": ["tb/tbl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=formats", "+test=straddle", "+test=stress", "+test=core_reset", "+test=apb_reset", "+test=both_resets", "+test=apb", "+test=slots", "+test=phases"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tbl_ref.py",
  "macros": ["fakeregfile_64x64", "tbl_part"],
  "platform": "asap7",
  "flow": {"config": "flow/tbl_top/config.mk", "sdc": ["constraints/tbl_top.func.sdc"]},
  "goal": {"figure": "bench_wave_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
