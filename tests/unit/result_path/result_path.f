rtl/wb_rotate_pick.v
rtl/wb_request_queue.v
rtl/wb_tag_unit.v
rtl/drain.v
rtl/result_path.v
rtl/sram_64x256.v
rtl/clock_gate.v
models/fakeram7_64x256.v
models/ICGx1_ASAP7_75t_R.v
tests/unit/result_path/tb_result_path.sv
