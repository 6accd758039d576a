.. ============================================================================
.. README.rst : table of decisive runs
.. ============================================================================

==================
Stack-VPU runs
==================

Each run that decided something has a record in this folder. The runs are
given in the following table, with the stage reached and the figures at the
slow corner (909 ps, 5% OCV, 27 ps uncertainty, ideal clocks before the clock
tree). Hold (at the fast corner), overflow and router DRC are judged from
routing on. The slacks are estimates, because the SRAMs are timed by their
typical view alone, derated by 10%, and the top's sign-off rows time each
partition by its timing view.

======  ==========  ==========  =========  ======  ======  ======  ========  =====  ==========
Record  Commit      Level       Stage      WNS ps  TNS ps  Hold    Overflow  DRC    Area
======  ==========  ==========  =========  ======  ======  ======  ========  =====  ==========
R01     0880dbf     lane_group  synthesis  n/a     n/a     n/a     n/a       n/a    11,690 um2
R01     0880dbf     stack_vpu   synthesis  n/a     n/a     n/a     n/a       n/a    6,560 um2
R02     b44bdf7     lane_group  placement  -7.2    -7.2    n/a     n/a       n/a    22,458 um2
R02     0469036     lane_group  placement  -11.0   -11.0   n/a     n/a       n/a    22,470 um2
R02     2bfddc5     lane_group  placement  +44.3   0       n/a     n/a       n/a    22,488 um2
R03     4b01ca4     stack_vpu   placement  -78.5   -1,686  n/a     n/a       n/a    n/a
R03     211d16b     stack_vpu   placement  -138.2  -946    n/a     n/a       n/a    n/a
R03     ff58231     stack_vpu   placement  +59.6   0       n/a     n/a       n/a    n/a
R03     ff58231     stack_vpu   placement  -137.2  -686.6  n/a     n/a       n/a    n/a
R02     0c11f55     lane_group  placement  +49.9   0       n/a     n/a       n/a    22,563 um2
R03     0c11f55     stack_vpu   placement  +22.6   0       n/a     n/a       n/a    n/a
R03     0f041de     stack_vpu   placement  +23.9   0       n/a     n/a       n/a    n/a
R05     540da8a     lane_group  GDS        +19.1   0       +12.5   0         0      23,436 um2
R05     540da8a     stack_vpu   GDS        +16.1   0       +13.0   0         0      n/a
R06     2989fd8     lane_group  sign-off   +25.4   0       +11.1   0         0      23,435 um2
R06     2989fd8     stack_vpu   sign-off   -2.9    -6.9    +12.8   0         0      n/a
R08     cf774c7     lane_group  sign-off   +42.4   0       +6.5    0         0      23,444 um2
R08     cf774c7     stack_vpu   sign-off   +35.1   0       -0.3    0         3,000  n/a
R08     1f3917b     stack_vpu   sign-off   +14.4   0       +9.5    0         0      n/a
R09     16fcd2c     stack_vpu   sign-off   +14.4   0       +9.5    0         0      n/a
R10     15d563d     lane_group  sign-off   +42.4   0       +6.5    0         0      23,444 um2
R11     6cd7470     lane_group  sign-off   +37.0   0       +8.9    0         0      23,319 um2
R11     6cd7470     stack_vpu   sign-off   +10.4   0       +13.6   0         0      n/a
R12     eecc39f     lane_group  ECO route  +31.7   0       +10.3   n/a       0      n/a
R12     eecc39f     stack_vpu   ECO route  -487.5  -487.5  -9.1    n/a       0      n/a
R13     e4ab6bc     stack_vpu   sign-off   +10.2   0       +13.3   0         0      n/a
R14     8d03415     stack_vpu   ECO route  +5.4    0       +13.6   n/a       0      n/a
R14     c9938f5     lane_group  sign-off   +27.5   0       +7.9    0         0      23,470 um2
R14     c9938f5     stack_vpu   sign-off   +4.4    0       +11.8   0         0      n/a
R15     53739ba     lane_group  sign-off   +31.2   0       +6.6    0         0      23,138 um2
R15     382f0b6     stack_vpu   sign-off   +4.9    0       +13.0   0         0      n/a
R16     68fa573     stack_vpu   sign-off   +35.7   0       +6.8    0         0      n/a
R16     53739ba     lane_group  sign-off   +31.2   0       +6.6    0         0      23,138 um2
R17     dcae3c7     stack_vpu   sign-off   +19.6   0       +1.9    0         0      n/a
R17     53739ba     lane_group  sign-off   +31.2   0       +6.6    0         0      23,138 um2
======  ==========  ==========  =========  ======  ======  ======  ========  =====  ==========

Area is the standard-cell area after synthesis, and after placement the
placer's design area, which adds the 16 SRAMs (7,371 um2), taps and repair
buffers. The top's placed area is left out because the placer counts the
partitions' outlines in it.

Sign-off verdicts of the sources and the placed layouts are in record R04,
the first pass of both levels to GDS in R05, and the whole sign-off runs on
those layouts in R06. Record R07 traces the cycles of the bench's resident
workload against the specification's throughput figure. Record R08 gives
the fixes for the misses of R06, the whole runs on the rebuilt layouts of
cf774c7 and the checks of the top routed again at 1f3917b, where the top's
DRC column counts sign-off's routing faults and its 1f3917b row comes from
the slack and electrical checks and the part of the routing check that had
run. Record R09 gives the whole run of the top routed with that abstract
(built from 16fcd2c, the same layout), with its DRC, LVS, IR drop and
record, and the flat timing, scan, equivalence and IR-sum checks on it.
Record R10 gives the partition bench's third part, run by sign-off as an
extra bench, the partition's whole run that then passed (on both levels
rebuilt from 15d563d with the same GDS and DEF) and the top's levels check
run alone on it. The top's whole run made beside the partition's read an
emptied partition folder, so its levels check failed and its power figure
(61.2 mW) left out the four partitions. None of its figures are of record.
Record R11 gives the two late changes as patches, the spare gates and flops
that each level needs for them, the revision A changes that brought the top
from 27 gates to 15, and the spares within reach on the routed layouts.
Record R11 mutants makes the partition bench the partition's own bench, so
that its mutant and coverage checks count at a release.
Record R12 ECO stage makes revision B from revision A's routed levels with
spares alone. Its rows are revision B timed with revision A's constraints,
under which the top's new clock crossing into the flag flop is unconstrained.

The RTL was frozen at commit 0f041de, and an RTL change after it names its
reason (a report, a review item or a failing test) here and in its commit.
Three followed, each for a miss of R06 and described in R08: the lockup
latches between partitions (59f4325, for the top's RTL and equivalence
checks), the reset bypass from kit cells (6d6ca61, for the crossings check)
and the partition's checks armed after a reset (adead35, for the gate-level
runs). The layouts of R05 and R06 are built from 0f041de, those of R08 from
adead35.

Record R11 (host rules) gives the count queue's overrun, which now sets
STATUS.COUNT_ERR and drops the LOAD_CNT (RTL change c3c85b0, for the failing
bench test count_queue), the AHB wait-state bounds and the scoreboard's check
of beat order against allocation order.

Record R11 (sign-off) gives the whole runs and the project's scripts on both
levels rebuilt with the RTL, bench and constraint changes of the R11 records.
Record R12 (hand-off views) gives the hand-off views of revision A (``make handoff-rev_a``),
made from the layouts of commit 6cd7470, and the flat timing and clock
figures of those layouts that the integration notes quote.
Record R12 (revision B function) gives revision B in the interface
specification, the reference model and both benches under the define
``REVISION_B``, the directed tests of the late changes, which fail on revision
A's RTL and pass on revision B, and the patches brought up to date with
STATUS.COUNT_ERR.

Record R13 (top drop) gives the cause of the top's VSS drop in R11, the
wider drain channels with strap pairs beside the SRAMs' pins, and the whole
run of the rebuilt top, whose one open item is the resident goal. Record R13
(resident throughput) gives an RTL attempt at the padding loss that was not
merged.

Record R13 (top mutants) gives the four survivors of the top's mutant check
in R11. Survivor 24 is caught by a new part of the bench's fill_err run, and
survivors 20, 95 and 99 are argued to be equivalent at the ports.

Record R13 (revision B sign-off) gives revision B's sign-off configurations of both levels and the
partition's whole run on the ECO stage's layout, which passed every check but
the frozen M1 item, and the top's revision B constraints for the flag flops.

Record R14 cuts the ECO cones from the patched RTL's synthesis instead of
writing them by hand, with the patches changed to keep revision A's nets
(RTL change of revision B for the respin's rule that the functional patch
comes from synthesis, with its function proved unchanged). Its row is the
top's revision B layout timed with revision B's constraints. The partition's
layout is the same file as before, and the top's takes the same spares.

Record R14 (resident tail) gives the write buffer's tail after the last
retire and its fix (commit c384b07): a refused request is decided again in
the next cycle, an eviction waits only for a grant in its own cycle, and the
last free line starts an eviction for the lanes left out. A review of it
found two reservation faults (R48, R49), fixed in commit 4109545. The packed
resident figure meets 15.5 in seeds 1 to 8, and the grant-wait bound falls
to 62 cycles. Both levels were rebuilt at commit c9938f5, with the
partition's spare share cut to stay under 62% utilization. Its rows are the
whole runs: the partition passed, and the top met the resident goal and
failed on an input buffer lost on fill_tlast. Revision B could not be laid
out on that build, because the layout lost three nets that its ECO binds.

Record R14 (revision B partition) gives the partition's revision B whole
run on the previous build (OPEN on the frozen M1 tool row alone), the frozen
item under version 1.6d, the revision B views and the top's mutants again.

Record R15 (AHB resets) gives the bench tests of the AHB slave's repairs
after each reset (RTL commit 19421bb): the fabric_reset run's new part, on a
bus with a second slave and with hclk running or stopped through the fabric
reset, and the register unit bench's core resets with one flop late at the
edge of the fall. Both fail on the RTL of b1577c1 and pass on the repair. It
has no row, because no layout was built for it.

Record R15 (resets sign-off) gives the constraint, flow and ECO changes that
went with the AHB slave's repairs and scan_en's timing, the rebuild of both
levels and their whole sign-off runs: SIGNOFF PASS at both levels in
revision A, the partition's revision B OPEN on the frozen M1 item alone, and
the top's revision B run not complete.

Record R16 (core reset response) gives the repair of the register
handshake's response to a short core reset (RTL commit 6cbb172), the unit
bench's sweeps that fail on the earlier RTL, the constraint and crossing
entries that went with it, the top's rebuild and the whole runs of both
levels in both revisions on that build: SIGNOFF PASS at both levels in
revision A, and OPEN in revision B on the frozen M1 item alone. Its
partition row is a new run on the unchanged partition layout of R15.

Record R17 (wait states) gives the repair of the register access's wait
states (RTL commit dcae3c7), which moves the acknowledge back to the edge of
the access, the unit bench's reads that fail on the earlier RTL, the top's
rebuild and the whole runs of both levels in both revisions on that build:
SIGNOFF PASS at both levels in revision A, and OPEN in revision B on the
frozen M1 item alone. Its partition row is again a new run on the unchanged
partition layout of R15.
