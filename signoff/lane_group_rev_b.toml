# ============================================================================
# lane_group_rev_b.toml : sign-off of the partition's revision B
# ============================================================================

include = ["signoff/lane_group.limits.toml", "signoff/lane_group_sources.toml"]
design  = "build/rev_b_designs/lane_group.json"

# Revision A's build folder, which holds the signed-off layout
[vars]
revision_a = "build/rev_a"

# The patched RTL synthesized in the copy, and the layout of the ECO stage
[files]
synth = "build/rev_b_build/lane_group/synth/synth.v"
def   = "build/rev_b_layout/lane_group/layout/final.def"
gds   = "build/rev_b_layout/lane_group/layout/final.gds"

# ----------------------------------------------------------------------------
# Revision A's layout below V1
# ----------------------------------------------------------------------------
[frozen]
start  = "$revision_a/lane_group/layout/final.def"
keep   = ["placement", "base_layers", "pins", "outline"]
layers = ["V0", "M1"]
reason = "the late changes go in by metal-only ECO on spare cells, so every instance and all below V1 stay as in revision A"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/rev_b/constraints/lane_group_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/rev_b/constraints/lane_group_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/rev_b/constraints/lane_group_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["build/rev_b/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/rev_b/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/rev_b/models/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, so scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "op_data[37]", "op_data[38]", "op_data[39]", "op_data[45]", "op_data[46]", "op_data[47]",
    "op_data[53]", "op_data[54]", "op_data[55]", "op_data[61]", "op_data[62]", "op_data[63]",
    "op_data[64]", "op_data[65]", "op_data[66]", "op_data[67]", "op_data[68]", "op_data[69]",
    "op_data[70]", "op_data[71]", "op_data[72]", "op_data[73]", "op_data[74]", "op_data[75]",
    "op_data[76]", "op_data[77]", "op_data[78]", "op_data[79]", "op_data[80]", "op_data[81]",
    "op_data[82]", "op_data[83]", "op_data[84]", "op_data[85]", "op_data[86]", "op_data[87]",
    "op_data[88]", "op_data[89]", "op_data[90]", "op_data[91]"
]
reason = "operation bits that no opcode defines, which the interface specification says are ignored"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition holds no reset synchronizer, so scan_mode selects nothing inside it"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Shares outside the partition, measured on the routed top; the SDC gives
# each group of pins its own share, at least these
[[timing.port]]
name      = "op_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "fill_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "wb_*"
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.37]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.43]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAM powers stand in the limits file. The sources are generated into
# signoff/lane_group_sources.toml by scripts/power_sources.py.
# The partition is fed at the vias from the top's M7 straps onto its M6 pins,
# not over the whole length of those pins.
[power]
mode = "func"
