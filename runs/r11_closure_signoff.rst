.. ============================================================================
.. r11_closure_signoff.rst : sign-off of both levels rebuilt for closure
.. ============================================================================

==================================
R11 Sign-off of the rebuilt levels
==================================

1 Build
=======

Both levels were rebuilt from the checkout with the RTL changes of the R11
records (AHB slave resets, count-queue overrun, tag unit reservation, the
row-end token and the kept nets of the late changes), the scoped reset and
crossing constraints, the measured port budgets and the merged repair
constraints, at eight threads (``make gds-lane_group``, then
``make gds-stack_vpu``). The partition's layout inputs have not changed
since commit 9cb222e and the top's since 6cd7470, and the later commits up
to the one that records these runs change no input of either layout.

The first top build failed its flow report by 182.9 ps of setup and 41.8 ps
of hold at ``u_regs.u_ahb.ready``. The AHB slave's ready register takes the
held error bit of the handshake in its last wait cycle, and the crossing
bound named the register by its former name (``hreadyout``), so the path was
timed as a synchronous hclk path from core_clk. With the name corrected in
the top's constraints (6cd7470) the rebuilt top met its flow report:

::

    worst slack max 5.4
    worst slack min 13.8
    tns max 0.0

2 Partition
===========

``signoff run signoff/lane_group.toml -j 8 --record`` took 54 minutes:

::

    PASS  slack        54 of 54 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 2645 s
    PASS  ir           2 of 2 items passed, 2815 s
    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench is now the partition's own bench (record R11, mutants), which
gives the power and the IR drop their activity.

==============================  ==========  ==========
Figure                          R10         R11
==============================  ==========  ==========
Setup SS / TT / FF (ps)         +42.4 / +285.0 / +339.3  +37.0 / +142.1 / +190.3
Hold SS / TT / FF (ps)          +35.9 / +23.2 / +6.5     +36.6 / +22.0 / +8.9
Shift setup SS (ps)             +7,541      +7,549
Mutants, control mutants        26/30 (extra bench), 19/20  26/30, 19/20
Lines, branches                 100%, 99.2%  100%, 99.2%
Power (mW)                      119.49      138.01
IR drop VDD / VSS               0.74% / 0.67%  0.82% / 0.76%
Clock latency, skew (ps)        229, 20     228, 16
Synthesized cells               92,448      92,156
==============================  ==========  ==========

The partition's TT and FF setup slack fell because the merged constraints
that repair and the views now read leave scan_en free, so the scan paths
into every flop are timed in func as well. The power rose with the
partition bench's workload, whose lanes are busier than the top bench's.
Power and IR drop are estimates, because the SRAMs have typical views and
estimated powers only. DRC ran on 73 of the 364 windows that the check
draws, and LVS traced metal and vias to the cells' pins, with the SRAMs as
black boxes.

3 Top
=====

``signoff run signoff/stack_vpu.toml --only slack -j 4`` on the rebuilt top:

::

    figures: period_ns=0.909 setup_slack_ns=0.010359 hold_slack_ns=0.01358

The top's slack check therefore gives setup +10.4 ps and hold +13.6 ps
(R09: +14.4 and +9.5). The top's whole run is given in section 5.

4 Project scripts
=================

The project's scripts ran on the same two layouts (THREADS=4):

====================================  =====================================
Target                                Result
====================================  =====================================
``make flat-timing``                  slow: setup +9.2 ps, hold +36.5 ps, shift +180.1 ps; fast: setup +204.1 ps, hold +13.2 ps, shift +559.8 ps; PASS at both
core_clk tree, flat (slow)            insertion 497.2 to 529.9 ps, skew 32.7 ps
``make check-layout-LEVEL``           pass at both levels
``make check-route-LEVEL``            0 router violations; lane_group +31.7 / +10.3 ps, stack_vpu +5.4 / +13.8 ps
``make scan-shift-LEVEL``             every chain passes (8 + 1 in the partition, 9 at the top)
``make check-LEVEL``                  floorplan check passes at both levels
``make check-power-sources``          source lists match both grids
====================================  =====================================

``make ir-sum`` needs both whole runs and is given with section 5.

5 CI
====

A clean clone of commit f111354 ran ``.ci/run`` with an empty HOME: 49 of
49 steps passed in 2,016 s (33.6 minutes), while the partition's and the
top's sign-off runs shared the machine. The longest steps were the top's
source checks (1,026 s), the partition's early check (744 s), the
partition's source checks (518 s) and the two layout builds (336 s and
500 s). Earlier on this machine the same steps in one sequence, before the
unit benches, revision B and the XOR were added, took 2,396 s for 37 steps.
A clean clone of commit 0f7760f, with no sign-off run beside it, passed 49
of 49 steps in 1,848 s (30.8 minutes).

6 Top whole run
===============

``signoff run signoff/stack_vpu.toml -j 10 --record`` started after the
partition's run had passed, on the same layouts, and took 92 minutes:

::

    PASS  slack        57 of 57 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1800 s
    FAIL  ir           1 of 2 items passed, 2577 s
            fail drop/VSS: 1.6757 % (at most 1.5), 11.7 mV at clkbuf_15_22__f_core_clk (238.356, 10.26)
    PASS  drc          3 of 3 items passed, 5501 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL stack_vpu (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt failed its structure check on a stale entry of the
unread-input list (``ahb_hwdata[11]``, now written to STATUS.COUNT_ERR). The
entry was removed, ``--only structure`` passed, and the whole run above was
started again.

==============================  ==========  ==========
Figure                          R09         R11
==============================  ==========  ==========
Setup SS / TT / FF (ps)         +14.4 / +131.7 / +182.9  +10.4 / +146.9 / +198.2
Hold SS / TT / FF (ps)          +37.2 / +23.1 / +9.5     +35.8 / +23.6 / +13.6
Shift setup SS (ps)             +200.8      +193.2
IR drop VDD / VSS               0.91% / 1.10%  1.05% / 1.68% (fails)
Power (mW)                      539.1       614.4
Mutants, control mutants        28/30, n/a  28/30, 18/20
Lines, branches                 100%, 99.4%  100%, 99.6%
Clock latency, skew (ps)        419, 66.9   534, 33.9
==============================  ==========  ==========

The VSS drop peaks over a few microns at the east end of two standard-cell
rows in the south strip, where they stop against the drain's SRAMs
(x 236 to 239 um, y 10.3 um). Two clock buffers and several hold buffers
were placed there in this build, at the far end of a rail segment that the
grid feeds from the west only. The whole top counts each partition with the
138 mW of its own run (119.5 mW in R09), which adds 74 mW. The drop is a
layout fault of this build and is not listed in ``signoff/pending``; the fix
(a strap or keep-out at row ends beside the drain's SRAMs) needs a top
rebuild. ``make ir-sum`` gives 2.436% for VSS (limit 3%) and passes, but
the top's share is over its 1.5%. Power and IR drop are estimates, because
the SRAMs have typical views and estimated powers only. DRC ran on 504 of
the die's 2,520 windows.

7 Open
======

The top fails its VSS drop, and its resident goal stays open. Neither
level has been run with ``--release``: a release run of the partition was
started beside the top's run and stopped when the two runs came within 7 GB
of the machine's memory.
