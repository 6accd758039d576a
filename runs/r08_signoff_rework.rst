.. ============================================================================
.. r08_signoff_rework.rst : fixes for the first sign-off misses
.. ============================================================================

==================================
R08 Fixes for the sign-off misses
==================================

1 Changes
=========

The whole sign-off runs of record R06 left both levels with misses that the
flow had not shown. Each was traced to its cause, and the fixes went into one
rebuild of both levels.

Supply grids. The partition's drop of 9.26% on VDD sat at the four row-count
SRAMs by its east edge. Each of these 6 um tall macros was crossed by one M6
strap of each rail, and the nearest M7 strap of the top stood up to 20 um
away. A static solve with the sign-off solver's own scripts, on the layout of
2989fd8 with the feed points moved, gave 2.00% with the top's M7 straps every
10 um and 1.55% with half the M6 resistance as well, with the SRAMs still
worst. The partition's M6 straps now stand 3.24 um apart, so each such SRAM
has two crossings of each rail. The top's M7 pitch is now the partition
pitch divided by 30 (4.936 um), so every partition copy lies the same way
under the straps and is fed at the same 2,079 points of each rail, with a
VDD strap over the row-count SRAMs. A first trial at a tenth of the pitch
(9.872 um) left 1.55% on VSS at the top's south edge, 34 um from the nearest
VSS line of the core's M8, and the top routes only 1.8% of M7.

Scan links between partitions. The RTL and equivalence checks found the
partitions' 36 scan_in pins fed from lockup latches that the RTL lacked. The
latches between partitions now stand in the RTL (scan_lockup, at the three
boundaries), and the stitching takes each top chain from scan_in through
u_group0 to u_group3 first, then through one stitched latch and the top's own
flops to scan_out.

Reset bypass. The crossings check found the raw core_rst_n at the partitions'
reset pins and about 1,000 registers in func mode. Synthesis had built
u_core_rst_sync's scan bypass as one OA222 gate with the redundant term
(core_rst_n | stage 2), which is structure only. The bypass is now an
inverter and an OA22 gate of the kit, instantiated in reset_sync. With it the
top's crossing entries were matched to the crossings the check finds: the
port gates and the handshake's sampling of the synchronized reset are no
crossings to it, and the resets of the two clocks have an entry each.

Gate-level runs. The top's gate-level runs stopped at the first clock edge
because lane_group's reset register, which has no reset of its own, can hold
1 from a random start, and the partition's checks were guarded by that reset
alone. Each module with checks now arms them once its reset has been seen
low. The flag loads nothing else, and the partition's synthesized netlist is
unchanged by it.

Margins. repair_design keeps 10% of the slew limit in hand, and repair aims
for 10 ps of setup after the tree, 8 ps at global route and 5 ps after
routing, since the top had missed by 2.9 ps on extraction that the flow read
at -0.1 ps, and four slews by up to 7.5 ps.

Flat timing. The flat script counted the port budgets from the mean clock
arrival of every register, the partitions' included, which the tree clocks
about 80 ps later than the top's. It now reads the constraints with the
reference taken from the top's own registers, as the top's run takes it.

2 Results
=========

Both levels were rebuilt from the flow of commit cf774c7. The flow's figures
and the project's checks are given in the following table (slow corner for
setup, fast for hold).

==========================  ==================  ==================
Figure                      lane_group          stack_vpu
==========================  ==================  ==================
Setup WNS, flow             +32.8 ps            +33.0 ps
Hold WNS, flow              +7.5 ps             +12.3 ps
Overflow, router DRC        0, 0                0, 0
Utilization                 61.7%               n/a
SLVT share                  6.9%                7.8%
Spares                      2.12%, 12.6 um      6.85%, 15.0 um
Hold buffers                2,470               4,513
Static drop, estimate       VDD 0.98%,          VDD 0.95%,
                            VSS 0.67%           VSS 1.29%
==========================  ==================  ==================

Flat timing of the top with its four partitions and their parasitics passes
every mode: setup +32.8 ps and hold +27.9 ps at the slow corner, setup
+209.3 ps and hold +6.4 ps at the fast one, and shift setup +184.5 ps. The
core_clk insertion delay is 376.5 to 460.8 ps, a skew of 84.4 ps. The scan
shift runs pass every chain at both levels, the routed netlists are proved
equal to the RTL, and the layout, route and power-source checks pass.

Before the whole runs, sign-off's own checks were run alone on the top's
layout: crossings passed 11 of 11 items, RTL and equivalence 6 of 6, and the
gate-level runs 24 of 24; on the 10 um trial layout slack and electrical
passed with setup at +3.9 ps.

3 Whole sign-off runs
=====================

Both levels then ran the whole sign-off command with ``--record`` on the
layouts of cf774c7, the partition at ``-j 5`` (1 hour 52 minutes, 10.8 GB
at most) and the top at ``-j 4`` beside it and a CI run. The partition's
verdict is OPEN, with 26 checks passed and the mutant count open:

::

    PASS  slack        54 of 54 items passed, 2745 s
    PASS  ir           2 of 2 items passed, 4743 s
    PASS  drc          3 of 3 items passed, 5096 s
    OPEN  mutants      1 of 2 items passed, 5450 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN lane_group (not signed off): 26 passed; open: mutants

Its static drop is 0.74% on VDD and 0.67% on VSS, at the row-count SRAM of
lane 3 by the east edge (5.2 mV). The worst slack of each mode and corner is
given in the following table (ps; TNS is 0 wherever setup is met).

==========  ========  ==========  ==========  ==========  ==========
Level       Mode      Setup SS    Setup FF    Hold SS     Hold FF
==========  ========  ==========  ==========  ==========  ==========
lane_group  func      +42.4       +339.3      +35.9       +6.5
lane_group  capture   +42.4       +339.3      +35.9       +6.5
lane_group  shift     +7,541      +7,755      +35.9       +6.5
==========  ========  ==========  ==========  ==========  ==========

The partition's clock reaches its registers at 229 ps (slow corner) with
20 ps of skew, and its port registers stand within 8.5 ps of the mean.

The top's whole run on the same layout passed 24 checks: lock, size,
structure, design, placement, crossings, grid, equivalence, RTL, bench,
macros, coverage, gate-level runs, parasitics, electrical limits, corners,
LVS, power, IR drop (VDD 0.87%, VSS 1.26%), exceptions, constrained, clocks,
sdc and mutants. Two checks failed:

::

    FAIL  slack        60 of 63 items passed, 1812 s
            fail hold/func/FF: -0.000326 ns (at least 0), fill_tlast to u_fill.pad_mode$_SDFF_PP0_/D
    FAIL  routing      5 of 6 items passed, 6133 s
            fail rules/Lef58EolKeepOut/M5: 3000 in routing/violations.txt: _011451_ and inst:u_group2 at 411.840 320.562 um ...

The run was stopped after 2 hours 40 minutes with its DRC unfinished (412
of 504 windows), before its antenna, levels, goals and record checks, so
that the rebuilt top could be checked. The levels added give 1.61% on VDD
and 1.93% on VSS, against 3%, from the two runs' IR logs.

4 Pin wires in the abstract
===========================

Every routing fault lay at the inner end of a partition pin, on the north
and south edges. The partition's own wire runs on from each pin shape by
11 nm to 1 um, and the abstract gave that piece as blockage with no net,
so the top's wire that ends on the pin met it. The abstract now moves each
blockage piece under 1 um that overlaps a pin shape on its layer into that
pin (765 pieces), and so still covers all metal.

A hold buffer at u_fill.pad_mode, put in by the post-route stage, had
mended the hold miss on the old abstract (sign-off slack on that layout: 63
of 63 items, setup +35.1 ps, hold +2.1 ps). On the top routed again with
the new abstract the same buffer cost that path 7.3 ps of setup in the
flow, and without it the flow read +8.2 ps and +12.1 ps, so the stage was
taken back out. Sign-off's checks of that layout (commit 1f3917b, built in
a separate folder) gave the following.

==========  ========  ==========  ==========  ==========  ==========
Level       Mode      Setup SS    Setup FF    Hold SS     Hold FF
==========  ========  ==========  ==========  ==========  ==========
stack_vpu   func      +14.4       +182.9      +37.2       +9.5
stack_vpu   capture   +14.4       +182.9      +37.2       +9.5
stack_vpu   shift     +200.8      +308.4      +37.2       +9.5
==========  ========  ==========  ==========  ==========  ==========

A clean clone of commit f13ad59 rebuilt that top bit for bit (the same
DEF and partition LEF) and passed the equivalence, scan shift, route,
floorplan, layout, early sign-off and feed-point checks on it. Its
electrical check passed 19 of 19 items. Its routing check had not
finished when this record was written. In the reports it had written (tile
17 with its five narrower passes, and the first pass of tile 21) it found
no fault between the top's wires and the partitions, where the old layout
had 3,154 in the same reports. The faults it found there within single nets
(corner spacing, minimum width) are of the kinds that the old run also
showed and did not judge.

5 Not run
=========

The routing check of the layout of 1f3917b did not finish, and the top's
whole run on that layout has not been made, so its DRC,
LVS, IR drop and record are still those of cf774c7, and the top's rows in
`runs/signoff.csv` are not written. The mutant survivors of the partition
stay open, as signoff/pending gives them. The flat timing, scan shift and
equivalence runs were made on the layouts of cf774c7, not on the rebuilt top.
