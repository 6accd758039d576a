rtl/fp_csa.v
rtl/fp_lzc.v
rtl/fp_unpack.v
rtl/fp_mul_partial.v
rtl/fp_mul_final.v
rtl/fp_add_align.v
rtl/fp_add_round.v
rtl/lane_math.v
tests/unit/lane_math/tb_lane_math.sv
