.. ============================================================================
.. r14_revision_b_partition.rst : revision B partition run, top mutants again
.. ============================================================================

==============================================================
R14 Revision B of the partition, and the top's mutants again
==============================================================

1 Revision B of the partition
=============================

The partition's revision B was laid out again by ``make
rev-b-inputs-lane_group REVISION_A_BUILD=build/rev_a`` on the cut cones of
record R14 (ECO cones), from revision A's layout of record R11 (copied to
``build/rev_a``). The routed DEF is the same file as that of the
hand-written cones (md5 2aeaefe3...), with 24 spares and no router
violation. The whole run was then made on its own:

::

    signoff run signoff/lane_group_rev_b.toml -D revision_a=build/rev_a -j 8 --record \
        --out build/signoff/lane_group_rev_b

It took 72 minutes and gave the following verdict.

::

    OPEN  frozen       5 of 6 items passed, 666 s
            fail layer/M1: 49 changes: _019405_ (VIA12 new at 89.019 163.539), ...
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  slack        54 of 54 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 3428 s
    PASS  mutants      2 of 2 items passed, 3602 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lane_group_rev_b (not signed off): 28 passed; open: frozen

Every check but the frozen M1 item passed, equivalence with the patched
RTL's synthesis and the bench of revision B on the netlist among them. The
goals read 0 cells added, moved, resized and removed, and 52 nets rerouted.
The main figures are given in the following table, against revision A's of
record R11.

==========================  ============  ============
Figure                      Revision A    Revision B
==========================  ============  ============
Setup slack, SS             +37.0 ps      +37.0 ps
Hold slack, FF              +8.7 ps       +8.7 ps
Power                       138.0 mW      138.0 mW
IR drop                     0.82%         0.82%
Mutants, all and control    86.7%, 95%    86.7%, 95%
==========================  ============  ============

The frozen item was also run alone first (``--only frozen``) with the
command's version 1.6d, to see whether the fault of its ``tool:`` row in
``signoff/pending`` had gone. It had not: the same 49 changes are counted,
each a VIA12 whose bottom enclosure lies on an M1 pin that revision A already
draws, while the XOR of M1 and every layer under V1 stays empty (record R13,
revision B sign-off). The row stays.

2 Revision B views
==================

``make handoff-rev_b`` now writes the views of both levels of revision B
into ``build/handoff/rev_b/LEVEL/`` (GDS, LEF, netlist, Liberty and SPEF at
the three corners, SDC in the three modes), from the ECO stage's layouts. The
top's parasitics, Liberty views and SDC are written in the patched copy,
whose constraints name the flag's spare flops, so the func SDC holds the
lines of ``spare_35_ff_hclk`` and ``spare_35_ff_core``. The run took 4.6
minutes. The top's timing session on the rebuilt layout of the cut cones
reads +5.4 ps setup and +13.6 ps hold.

3 Mutants of the top
====================

The top's mutant check was run again after the bench's count_room part
(record R13, top mutants) with ``signoff run signoff/stack_vpu.toml --only
mutants -j 3``, in 19.5 minutes.

::

    all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Survivor 24 is caught now. Survivors 20, 95 and 99 remain, as argued in
record R13 (top mutants). The figures are not in ``runs/signoff.csv``, since
a run of chosen checks was not recorded.

4 Not run
=========

The top's revision B whole run was not made again on the cut cones' layout,
because the machine holds one top-level run at a time and the runs of
record R14 (resident tail) took that time. Neither release run of revision
B was made, since the partition's is held open by the frozen M1 item.
