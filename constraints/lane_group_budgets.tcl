# ============================================================================
# lane_group_budgets.tcl : lane_group port budgets from the top floorplan
# ============================================================================

# Each figure is the share of the cycle spent outside the partition, in ps,
# counted from the mean clock arrival at the partition's own registers. The
# share is the top flop's clock-to-output (55) for an input or its setup time
# (25) for an output, the clock skew allowed between a top register and a
# partition register (60), and the buffered wire from the farthest top
# register to the farthest pin on the edge at 0.40 ps/um, rounded up to 50 ps. Distances are Manhattan, from the top floorplan in flow/README.rst
# section 3, and give way to measured arrivals once the top is routed. Every
# port has a register right behind its pin, so the rest of the cycle (at least
# 480 ps) is far more than the partition needs.

# north edge, from the fill and operation registers mid north strip (336 um)
set lane_group_budget(north_in)  250
# north edge, to the credit and event counters in the west strip (600 um)
set lane_group_budget(north_out) 350
# south edge, from the tag unit at the centre of the south strip (336 um)
set lane_group_budget(south_in)  250
# south edge, to the tag unit and to the farther drain way (430 um)
set lane_group_budget(south_out) 300
# synchronized reset from the southwest corner to partition 3 (665 um)
set lane_group_budget(reset_in)  400
# scan ports, shift mode only
set lane_group_budget(scan)      2000
