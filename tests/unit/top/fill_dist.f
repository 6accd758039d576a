tests/unit/top/tb_fill_dist.sv
rtl/fill_dist.v
rtl/fill_step.v
rtl/fill_ann_queue.v
rtl/fill_lane_state.v
rtl/fill_x_bus.v
