rtl/lane_group.v
rtl/op_store.v
rtl/lane.v
rtl/lane_sequencer.v
rtl/lane_gather.v
rtl/lane_regfile.v
rtl/lane_results.v
rtl/lane_math.v
rtl/fp_unpack.v
rtl/fp_csa.v
rtl/fp_mul_partial.v
rtl/fp_mul_final.v
rtl/fp_lzc.v
rtl/fp_add_align.v
rtl/fp_add_round.v
rtl/clock_gate.v
rtl/sram_256x64.v
rtl/sram_256x32.v
rtl/sram_64x28.v
models/ICGx1_ASAP7_75t_R.v
models/fakeram_256x64.v
models/fakeram7_256x32.v
models/fakeram7_64x28.v
tb/ref_model.sv
tests/unit/lane/tb_lane_group.sv
