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
to u_result.u_tag SE pins             +5,443.1    n/a
to spare hclk flops (from core_clk)   +5,390.6    n/a
worst hold (spare_32_ff_core)         n/a         +257.9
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

The ECO stage took the spare flops of cluster 44 at the top, so the revision
B constraint patch and crossing entry name spare_44_ff_hclk and
spare_44_ff_core.

5 Results
=========

The top was built from commit a103b3d and the partition from layout inputs
unchanged since commit 53739ba. The results are given in the following
table.

=====================================  =============  =============
Figure                                 lane_group     stack_vpu
=====================================  =============  =============
Flow setup, hold (ps, merged)          +25.3, +8.0    +5.3, +13.2
Sign-off setup SS (ps)                 +31.2          TOP_SETUP
Sign-off hold FF (ps)                  +6.6           TOP_HOLD
Sign-off shift setup SS (ps)           +7,184.6       TOP_SHIFT
Power (mW)                             137.3          TOP_POWER
IR drop                                0.82%          TOP_IR
Mutants, control mutants               26/30, 16/20   TOP_MUTANTS
Verdict                                SIGNOFF PASS,  TOP_VERDICT
                                       28 checks
Revision B verdict                     OPEN, 28       TOP_REVB
                                       passed
=====================================  =============  =============

Flat timing (``make flat-timing``) passed in every mode: at the slow corner
setup +1.4 ps, hold +33.4 ps and shift +186.5 ps, at the fast corner setup
+167.2 ps and hold +8.4 ps; core_clk insertion 416.4 to 484.0 ps, skew
67.6 ps. Revision B's partition routes its cone on 24 spares with 0
violations and its top on 22 spares; the XOR of every layer under V1 is
empty at both levels (42 and 43 layers), and the spare-use script passes.
The partition's revision B run is OPEN on the frozen M1 item alone, whose
``tool:`` row stays (44 V1 vias counted as M1 changes).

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
