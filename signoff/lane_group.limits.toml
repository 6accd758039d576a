# lane_group: the lane-group partition, placed four times under stack_vpu

kind  = "block"
kit   = "asap7"
cells = 140000                     # ceiling: twice the estimate of 70,000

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

[limits]
ir_drop_pct = 1.5                  # half of the 3% limit; the top takes the other half

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x28  = 1.0

# Outline at RTL freeze: 136.08 x 250.56 um, which gives the 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 34100
