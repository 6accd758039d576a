tests/unit/top/tb_op_input.sv
rtl/op_input.v
