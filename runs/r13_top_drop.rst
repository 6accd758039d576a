.. ============================================================================
.. r13_top_drop.rst : top VSS drop at the drain channels
.. ============================================================================

=====================================
R13 Top VSS drop at the drain channels
=====================================

1 Cause
=======

The top's whole run of record R11 failed its drop check on VSS:

::

    fail drop/VSS: 1.676 % (at most 1.5), 11.73 mV at clkbuf_15_22__f_core_clk (238.356, 10.26)

The worst nodes of that run's voltage map lay on one row in the low drain
channel, the 20 um channel between ``u_way0_low`` (MY) and ``u_way1_low``
(R0). The row's M1 and M2 rails (18 nm wide) ran from 220.10 to 238.95 um,
and the last of the channel's three M5 VSS straps stood at 234.28 um, so the
row's east end, where the clock tree's leaf buffer and several hold buffers
stood beside ``u_way1_low``'s pins, was fed from one side over 4.7 um. Its
drop rose from 8.2 mV at the strap to 11.7 mV at the row's end. The VDD
straps of the same channel ended 5.5 um short of that edge. The second worst
spot, 8.2 mV, was the west end of a row in the high channel, 3.1 um from its
strap. The rest of the south strip read 6 to 7 mV, because the nearest VSS
line of the core's M8 lies 40 um north of the die's edge.

2 Fix
=====

Both drain channels are now 22.28 um wide, which holds four M5 strap pairs on
the 6.48 um pitch with the outer strap of each end pair 1 um from the SRAM's
pin edge. The top's M5 offset is taken from the low channel's west edge, and
the tag space becomes 79.7 um, so that the two channels lie 168.48 um (26
pitches) apart and the high channel's straps fall the same way. Partitions,
M6, M7 and the power sources are unchanged (``make check-power-sources``
passed on the new floorplan), and the partition's floorplan is byte for byte
the same. The change is commit e4ab6bc, and the top was rebuilt from it
(``make gds-stack_vpu THREADS=8``, 4 min 52 s).

A drop run with the R11 run's instance powers on the rebuilt layout (a scratch
copy of the sign-off's own drop script, 611 of its 614 mW matched by
instance name) read VSS 1.04% and VDD 1.05%, before the whole run was started.

3 Sign-off
==========

``signoff run signoff/stack_vpu.toml -j 8 --record`` on the rebuilt top took
140 minutes, with the partition's R11 report (PASS) in place. A first run was
ended at 27 minutes by the kernel's out-of-memory handler while a revision B
run of the partition shared the machine, and was started again alone.

::

    PASS  ir           2 of 2 items passed, 3115 s
    PASS  drc          3 of 3 items passed, 8202 s
    SIGNOFF OPEN stack_vpu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the resident throughput goal of ``signoff/pending``
(15.46 against 15.5). The figures of both runs are given in the following
table.

==============================  ========================  ========================
Figure                          R11 (6cd7470)             R13 (e4ab6bc)
==============================  ========================  ========================
Verdict                         FAIL (ir), goals open     OPEN, goals only
IR drop VDD / VSS               1.05% / 1.68%             1.05% / 1.04%
Worst VSS node                  row end, low channel      u_group1 (249.3, 194.3)
Setup SS / TT / FF (ps)         +10.4 / +146.9 / +198.2   +10.2 / +148.9 / +195.6
Hold SS / TT / FF (ps)          +35.8 / +23.6 / +13.6     +33.9 / +22.8 / +13.3
Shift setup SS (ps)             +193.2                    +175.3
Clock latency, skew (ps)        534, 33.9                 434, 40.9
Port skew, core_clk (ps)        n/a                       28.2 (limit 45.5)
Power (mW)                      614.4                     613.4
Mutants, control mutants        28/30, 18/20              28/30, 18/20
Lines, branches                 100%, 99.6%               100%, 99.6%
DRC                             0                         0 (504 windows)
Placed cells                    74,517                    75,568
==============================  ========================  ========================

The R13 clock figures are the run's clock_latency (the mean arrival at the
top's registers at SS) and clock_skew. The R11 pair is copied from its record,
and how that pair was read was not checked again, so the two rows may not
measure the same thing.

The worst VSS node is now inside a partition's copy, where the partition's
own run reads 0.76%, and the south strip's worst is 7.1 mV at a leaf clock
buffer by the high channel (scratch drop run).

The project's scripts on the same layout pass: flat timing at the slow
corner setup +4.9 ps, hold +34.5 ps, shift +167.7 ps, at the fast corner setup
+205.5 ps, hold +13.2 ps, with core_clk insertion from 407.6 to 479.1 ps
(71.5 ps apart, the earliest pin a lockup latch, against 120 ps; R11 gave
497.2 to 529.9 ps) (``make flat-timing``); scan shift through every
chain (``make scan-shift-stack_vpu``); the floorplan and layout checks
(``make check-stack_vpu check-layout-stack_vpu``), whose spare figure is
6.87% of the cell area with every cell within 15.2 um of a spare.

4 Partition release run
=======================

The partition's release run (``signoff run signoff/lane_group.toml -j 6
--release --out build/signoff_release/lane_group``) ran on the partition of
record R11, unchanged, after the top's run had started, and took 106 minutes:

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, because its resident goal is open.

5 Not run
=========

The partition-boundary measurement (``make partition-boundary``) was not
repeated on the rebuilt top, so the port budget figures of the flow document
still come from the R11 top. The sum of both levels' drops (``make ir-sum``,
the partition's R11 run and this one) is VDD 1.871% and VSS 1.803% against
3%, and passes.
