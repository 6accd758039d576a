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
    "top": "tb_stack_vpu",
    "instance": "dut.u_group0",
    "files": [
      "rtl/stack_vpu.v",
      "rtl/op_input.v",
      "rtl/fill_*.v",
      "rtl/wb_*.v",
      "rtl/result_path.v",
      "rtl/drain.v",
      "rtl/reg_*.v",
      "rtl/ahb_slave.v",
      "rtl/reset_sync.v",
      "rtl/sync_2ff.v",
      "rtl/sram_64x256.v",
      "rtl/scan_lockup.v",
      "models/DLLx1_ASAP7_75t_R.v",
      "models/INVx1_ASAP7_75t_R.v",
      "models/OA22x2_ASAP7_75t_R.v",
      "tb/*.sv"
    ],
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
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/lane_group_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
