.. ============================================================================
.. r15_resets_signoff.rst : both levels rebuilt after the reset repairs
.. ============================================================================

==================================================
R15 Reset repairs: constraints, layouts, sign-off
==================================================

This record gives the constraint, flow and ECO changes that went with the
AHB slave's reset repairs (record R15, AHB resets, for the RTL's tests), the
rebuild of both levels, and their sign-off runs in both revisions. The
machine of this record builds each level from synthesis to GDS in about five
minutes, so every change below was judged on a full rebuild.

1 scan_en timing
================

scan_en was held by case analysis in every mode (0 in func and capture, 1 in
shift) and had no input delay, so its paths to the SE pins and to the lane
clock gates' test enables were timed nowhere. Shift now leaves it free, with
the scan ports' 2,000 ps budget as its input delay. The partition times it
from core_clk, and its sign-off passes (shift setup +7,184.6 ps at SS). At
the top three further steps were needed, each found on a rebuild.

* Timed from core_clk alone, flat timing missed hold by 38.1 ps at the hclk
  flops (u_regs.u_ack_sync.stage2, spare hclk flops), whose tree arrived
  75 ps after core_clk's mean. scan_en now has an input delay from each
  clock.
* False paths between the clocks through scan_en then left those crossings
  unbounded in sign-off's early constrained check, and their -through port
  matched no path in its exceptions check (with -through the net, its timer
  crashed). Each clock's SE pins now lose only the hold check from the other
  clock's arrival, named by the pins of all_registers of that clock.
* Flat timing at the fast corner then missed hold by 5.8 ps at
  spare_32_ff_core, placed by the scan_en pin with a clock 48 ps later than
  the mean, because routing's hold repair saw no delay on scan_en. The
  merged mode now gives scan_en the same early delays and hold exceptions,
  with no late delay.

The figures of scan_en's paths come from flat timing of the shift mode at
the slow corner on the final layout, with report_checks from scan_en added
through FLAT_EDIT (a trial run, which prints no PASS):

====================================  ==========  ==========
Path from scan_en                     Setup (ps)  Hold (ps)
====================================  ==========  ==========
to u_result.u_tag SE pins             +5,443.4    n/a
to spare hclk flops (from core_clk)   +5,390.9    n/a
worst hold (spare_32_ff_core)         n/a         +258.1
====================================  ==========  ==========

The slowest paths take 2,397 ps from the port to the SE pin, through a buffer
tree across the die. With the launch edge counted at the clock pin, scan_en
must fall 2,085 ps before a capture's launch edge at core_clk and 2,138 ps at
hclk, which the integration notes state as 2.2 ns.

2 Reset constraints
===================

The repaired slave leaves the fabric reset through u_hrst_release, one
DFFASRHQNx1 set while hresetn is low. Its release is timed from hclk: in
func, hresetn has the AHB ports' input delay (1,100 ps, and 0 ps early) on
both edges, which times recovery and removal at u_hrst_release. The
one-period bounds of hresetn to its synchronizers and of its fall to
ahb_hreadyout and ahb_hresp now count from that delay (2,500 ps after it,
set by fabric_reset_input), since the first version, with the bounds from
the clock, failed flat timing by 406.4 ps on the two output paths. The rise
to those two ports is a false path, because the release changes neither
output: the slave shows ready and OKAY until the first hclk edge after it. A
new assertion of the top checks that at every release of hresetn in every
bench run. A rise-only input delay was tried first and failed the sdc check,
which asks for both edges, and the project's configuration now gives hresetn
the 1.1 ns budget in func. A bound of core_rst_n to u_regs.u_up_hsync's first
stage matched no path (the timer does not trace through the synchronizer's
asynchronous set) and was dropped.

The slave's request register is cleared as the fabric reset asserts (commit
7c28cde). Before, with hclk stopped through a fabric reset, a cut request
stayed high while the handshake's core side left reset two core_clk edges
after hresetn rose and ran it again. A scratch simulation outside the
project showed a cut COUNT_CLEAR write clearing the counters a second time
(ACTIVE_CYCLES read 37 instead of about 76). Synthesis maps no flip-flop with
a clear, so the register is the kit's DFFASRHQNx1 (u_regs.u_ahb.u_request),
set by the release and holding the request inverted (commit 687bd32). It
stays out of the scan chains, as the synchronizers do.

3 Crossing entries
==================

The first core_rst_n entry now names u_core_hrst_sync's stages and asks for
four, so that the chain must run on through u_regs.u_up_hsync. On a top built
from commit b1577c1 (the unrepaired slave) with that entry, the check fails:

::

    FAIL  crossings    11 of 12 items passed, 84 s
        fail reset/core_rst_n: core_rst_n to u_core_hrst_sync.u_stage1: stage 2 of 4
        (u_core_hrst_sync.u_stage2) must feed one flip-flop of its own clock and nothing
        else, and feeds u_regs.u_ahb.core_lost, u_regs.u_ahb.hresp, u_regs.u_ahb.ready
        and 3 more

On the rebuilt top it passes (15 of 15 items). A synchroniser entry on
u_core_hrst_sync.u_stage2 was tried first and matched nothing, because the
check sees no crossing inside one clock. The check takes a reset chain at
two stages or more (``stages`` below 2 is a configuration error), so the
one-stage u_hrst_release is listed as scheme other on its reason, and its
release is timed by the constraints (section 2). It is printed as not
verified.

4 Flow and ECO
==============

Placement now marks every port buffer dont_touch right after buffer_ports,
and every net that a net or load binding of the ports files names. The top
of record R14 had lost the input buffer of fill_tlast to repair, and the
partition three nets that the ECO binds. Both levels now keep all of them
(1,290 port buffers at the top, 763 in the partition). The ECO route lifts
the mark while it moves loads and joins spare pins, as it does for the
spares. The partial flag's core reset is bound to the bypass cell's output
(u_core_rst_sync.u_bypass Y), since the patched RTL's synthesis merges its
inverse into a complex gate, and the write-data cone takes the slave's
release as an input. The cones cut to 12 cells in the partition and 7 and 6
at the top.

The first whole run of the top on this build failed one setup check by
6.9 ps at SS, from res_tready to the drain's output clock gate enable
(u_result.u_drain.u_out_gate.u_icg/ENA), in func and capture. The first cell
of that path was the kept port buffer, an LVT BUFx2 (rebuffer7586, 33 ps),
which the dont_touch mark kept the repair rounds from resizing, and the
clock gate takes its clock 170 ps before the mean arrival that the port's
budget counts from. A larger setup margin alone (20 ps) left the router's
slack at +7.3 ps and sign-off's at -5.9 ps. The top's post-route rounds now
lift the mark from the port buffers, stop if one was removed, and set it
again, with the 20 ps margin; the router's slack after them is +17.3 ps and
the whole run passes its slack check. The partition's stage is unchanged,
and its final DEF and GDS are the same as before.

The ECO stage took the spare flops of cluster 44 at the top, so the revision
B constraint patch and crossing entry name spare_44_ff_hclk and
spare_44_ff_core.

5 Results
=========

The top was built from commit 382f0b6 and the partition from layout inputs
unchanged since commit 53739ba. The results are given in the following
table.

=====================================  =============  =============
Figure                                 lane_group     stack_vpu
=====================================  =============  =============
Flow setup, hold (ps, merged)          +25.3, +8.0    +17.3, +13.2
Sign-off setup SS (ps)                 +31.2          +4.9
Sign-off hold FF (ps)                  +6.6           +13.0
Sign-off shift setup SS (ps)           +7,184.6       +177.0
Power (mW)                             137.3          612.2
IR drop                                0.82%          1.08%
Mutants, control mutants               26/30, 16/20   29/30, 19/20
Verdict                                SIGNOFF PASS,  SIGNOFF PASS,
                                       28 checks      29 checks
Revision B verdict                     OPEN, 28       not complete
                                       passed         (section 5)
=====================================  =============  =============

Flat timing (``make flat-timing``) passed in every mode: at the slow corner
setup +13.6 ps, hold +33.4 ps and shift +187.0 ps, at the fast corner setup
+170.7 ps and hold +8.4 ps; core_clk insertion 416.4 to 484.0 ps, skew
67.6 ps. Revision B's partition routes its cone on 24 spares with 0
violations and its top on 22 spares; the XOR of every layer under V1 is
empty at both levels (42 and 43 layers), and the spare-use script passes.
The partition's revision B run is OPEN on the frozen M1 item alone, whose
``tool:`` row stays (44 V1 vias counted as M1 changes). The top's revision B
whole run was started beside the top's revision A run with a raised
out-of-memory score, and the kernel stopped it after lock, size, structure,
design and placement had passed and frozen was OPEN on the same M1 item (38
changes). A run of its equivalence, crossing, slack and frozen checks alone
(``--only``, 2 jobs) then passed equiv (6 of 6), crossings (15 of 15) and
slack (60 of 60, setup +4.7 ps, hold +13.0 ps), with frozen OPEN on that item.
Its other checks (bench, gate simulation, power, IR, DRC, LVS, clocks and the
timing checks besides slack) were not run on revision B of this build.

The top's whole run of revision A gave, besides the table: clock latency
446 ps (mean arrival), skew 53.3 ps, port skew 30.9 ps; coverage 99.86% of
lines and 99.30% of branches; goals resident 15.72 and stream 7.51 entries
per cycle and die area 244,560 um2; 52,759 cells synthesized and 76,897
placed; the IR sum (``make ir-sum``) VDD 1.864%, VSS 1.810%. The mutant
survivors are 20 (all) and 97 (control, rtl/lane_sequencer.v:330, new in
this draw); the partition's are 4, 14, 20 and 29, and 92, 94, 98 and 105 in
control logic.

::

    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stack_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lane_group_rev_b (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

6 Not checked
=============

* The wait-state bound of the interface specification, section 6.1, was not
  checked for the first access after a fabric reset at clock ratios other
  than the bench's, where the handshake's core side may still be in reset
  when the request rises.
* The bench's late-flop test of the core reset runs in the register unit
  bench, so sign-off's coverage and mutant checks do not count it.
* The crossing check takes u_hrst_release on its reason. Its structure is a
  single flop by design and is checked by the constraints' recovery and
  removal timing alone.
