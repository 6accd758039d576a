# ============================================================================
# lane_group_budgets.tcl : lane_group port budgets from the routed top
# ============================================================================

# Shares of the cycle outside the partition, in ps, counted from the mean
# clock arrival at the partition's own registers. Each is the worst share
# that scripts/partition_boundary.tcl measured on the routed top, late at the
# slow and early at the fast corner, rounded outward to 10 ps. An early share
# above 0 is taken as 0. The derivation, and why the 120 ps skew limit is
# not used in place of the measured skew, is in flow/README.rst, section 5.

# north edge inputs
set lane_group_budget(op_in)           450
set lane_group_budget(op_in_min)       -10
set lane_group_budget(fill_x)          460
set lane_group_budget(fill_x_min)        0
set lane_group_budget(fill_pair)       510
set lane_group_budget(fill_pair_min)     0
set lane_group_budget(fill_ctl)        450
set lane_group_budget(fill_ctl_min)      0

# north edge outputs
set lane_group_budget(north_out)       450
set lane_group_budget(north_out_min)   -10

# south edge
set lane_group_budget(south_in)        430
set lane_group_budget(south_in_min)      0
set lane_group_budget(south_out)       370
set lane_group_budget(south_out_min)     0

# synchronized core reset
set lane_group_budget(reset_in)        430
set lane_group_budget(reset_in_min)      0

# chain ends in func and capture, core_clk chains and the hclk chain
set lane_group_budget(scan_in)         580
set lane_group_budget(scan_in_min)       0
set lane_group_budget(scan_out)        580
set lane_group_budget(scan_out_min)      0
set lane_group_budget(scan8_in)       1440
set lane_group_budget(scan8_in_min)      0
set lane_group_budget(scan8_out)      1280
set lane_group_budget(scan8_out_min)     0

# chain ends in shift, at 100 MHz
set lane_group_budget(shift)          2000
