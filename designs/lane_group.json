{
  "top": "lane_group",
  "files": [
    "rtl/lane*.v",
    "rtl/fp_*.v",
    "rtl/op_store.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x28.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk",     "period_ns": 2.5,   "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_lane_group",
    "files": ["tb/ref_model.sv", "tests/unit/lane/tb_lane_group.sv"],
    "inc": ["tests/cases/fp_vectors"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+seed=1",
      "+seed=2",
      "+seed=3",
      "+test=fp +seed=1",
      "+test=fp +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/lane_group_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
