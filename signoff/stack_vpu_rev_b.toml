# ============================================================================
# stack_vpu_rev_b.toml : sign-off of the top's revision B
# ============================================================================

include = ["signoff/stack_vpu.limits.toml", "signoff/stack_vpu_sources.toml"]
design  = "build/rev_b_designs/stack_vpu.json"

# Revision A's build folder, which holds the signed-off layout
[vars]
revision_a = "build/rev_a"

# The patched RTL synthesized in the copy, and the layout of the ECO stage
[files]
synth = "build/rev_b_build/stack_vpu/synth/synth.v"
def   = "build/rev_b_layout/stack_vpu/layout/final.def"
gds   = "build/rev_b_layout/stack_vpu/layout/final.gds"

# ----------------------------------------------------------------------------
# Revision A's layout below V1
# ----------------------------------------------------------------------------
[frozen]
start  = "$revision_a/stack_vpu/layout/final.def"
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
sdc  = ["build/rev_b/constraints/stack_vpu_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/rev_b/constraints/stack_vpu_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/rev_b/constraints/stack_vpu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# the partition's revision B, passed at its own level
[[macro]]
name   = "lane_group"
lef    = "build/rev_b_layout/lane_group/views/lane_group.lef"
gds    = "build/rev_b_layout/lane_group/layout/final.gds"
report = "build/signoff/lane_group_rev_b/report.json"

[macro.lib]
slow    = "build/rev_b_layout/lane_group/views/lane_group_slow.lib"
typical = "build/rev_b_layout/lane_group/views/lane_group_typical.lib"
fast    = "build/rev_b_layout/lane_group/views/lane_group_fast.lib"

[[macro]]
name  = "fakeram7_64x256"
model = ["build/rev_b/models/fakeram7_64x256.v"]

# inside lane_group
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
what   = "latch"
names  = ["u_lockup_group1.*", "u_lockup_group2.*", "u_lockup_group3.*", "scan_lockup_top_*"]
reason = "lockup latches at each partition boundary of the scan chains, open while the clock is low, so that a partition's later clock cannot take a bit twice"

[[allow]]
what   = "unread_input"
names  = [
    "ahb_htrans[0]",
    "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
    "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
    "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
    "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the writable register bits are CONTROL[1:0] and STATUS[11:8] in revision B (interface specification, register map and section 9), so no other write data bit is stored, and a transfer is told from idle by htrans[1] alone"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test modes come first: scan_mode bypasses the reset synchronizers, and the
# constraints hold both resets high there by case analysis.
[[crossing]]
scheme = "static"
from   = ["core_rst_n", "hresetn"]
modes  = ["capture", "shift"]
reason = "the test program holds both resets high while scan_mode is high (interface specification, section 8)"

# Functional resets
# The hclk-side synchronizer's output is taken as data by one flip-flop in
# each clock: u_regs.u_up_hsync on hclk, whose output alone reaches the AHB
# slave, and u_regs.u_hup_sync on core_clk, for the handshake's core side.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_hrst_sync.u_stage1", "u_core_hrst_sync.u_stage2"]
modes  = ["func"]
reason = "asynchronous core reset on hclk, released through u_core_hrst_sync and taken by u_regs.u_up_hsync, whose output alone reaches the AHB slave"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_hrst_sync.u_stage2"]
to     = ["u_regs.u_hup_sync.stage1"]
modes  = ["func"]
reason = "hclk-side core reset level, taken on core_clk by u_regs.u_hup_sync, so that the handshake's core side refuses an access while the AHB slave may still find the reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through u_core_rst_sync on core_clk"

# The bus releases hresetn synchronously to hclk, as AHB-Lite requires, and
# the func constraints time that release from hclk (recovery and removal at
# u_hrst_release.u_stage), so one stage lets the slave take an address phase
# at the first edge after the release. A reset chain is judged at two stages
# or more, so this one is listed on its reason.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_hrst_release.u_stage"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously and released synchronously to hclk by the bus, through the one stage of u_hrst_release, whose release the func constraints time from hclk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "asynchronous fabric reset, released through u_hrst_sync on hclk and u_hs_rst_sync on core_clk"

# The raw resets also reach op_ready, fill_tready, res_tvalid, ahb_hreadyout
# and ahb_hresp through one gate each. No register lies on those paths, so
# they need no entry, and the SDC bounds them. u_regs.u_up_sync takes the
# synchronized core reset on core_clk, so it is no clock crossing either.

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ahb.u_request"]
reason = "request level from hclk, taken by u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_handshake.ack"]
reason = "acknowledge level from core_clk, taken by u_regs.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ahb.req_addr", "u_regs.u_ahb.req_write", "u_regs.u_ahb.req_wdata", "spare_45_ff_hclk"]
reason = "held from the rise of the request until its acknowledge, and read only after u_regs.u_req_sync; the spare flop spare_45_ff_hclk holds write data bit 10 in revision B"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_handshake.ack_rdata", "u_regs.u_handshake.ack_err"]
reason = "held from the rise of the acknowledge until the request falls, and read only after u_regs.u_ack_sync"

# ----------------------------------------------------------------------------
# Fabric reset port
# ----------------------------------------------------------------------------
# hresetn falls asynchronously and rises synchronously to hclk, within the
# AHB ports' budget (interface specification, section 7.2).
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.1]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------
# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name      = "op_*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# The tester drives and reads the chain ends in shift mode alone, so in the
# functional modes they take only a token share of the period.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAM powers stand in the limits file. The sources are generated into
# signoff/stack_vpu_sources.toml by scripts/power_sources.py.
# The top is fed at its M7 straps under the core's M8 lines, 40 um apart.
# Each partition counts with the power of its own sign-off run.
[power]
mode = "func"
