# stack_vpu: the top, with four lane_group partitions

kind  = "block"
kit   = "asap7"
cells = 40000                      # ceiling: twice the estimate of 20,000 for the top's own logic

[timing]

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional and at-speed capture
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "capture"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.027]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "op_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "fill_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "res_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # half of the 3% limit; each partition takes the other half

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 5.0

# Outline at RTL freeze: 625.5 x 391.0 um, four partitions in a row at 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 244600

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_resident_nnz_per_cycle"
min    = 15.5

[[goal]]
figure = "bench_stream_nnz_per_cycle"
min    = 7.5
