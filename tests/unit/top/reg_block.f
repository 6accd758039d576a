tests/unit/top/tb_reg_block.sv
rtl/reg_block.v
rtl/reg_file.v
rtl/reg_counter.v
rtl/reg_handshake.v
rtl/ahb_slave.v
rtl/sync_2ff.v
rtl/reset_sync.v
rtl/reset_release.v
models/DFFASRHQNx1_ASAP7_75t_R.v
models/INVx1_ASAP7_75t_R.v
models/OA22x2_ASAP7_75t_R.v
