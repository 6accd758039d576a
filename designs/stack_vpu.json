{
  "top": "stack_vpu",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk",     "period_ns": 2.5,   "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_stack_vpu",
    "files": ["tb/*.sv"],
    "inc": ["tests/cases/fp_vectors"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fp",
      "+test=wbuf",
      "+test=flush",
      "+test=backpressure",
      "+test=skew",
      "+test=fill_err",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28", "fakeram7_64x256", "lane_group"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/stack_vpu_func.sdc"]
  },
  "goal": {"figure": "bench_resident_nnz_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
