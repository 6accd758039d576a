.. ============================================================================
.. r10_partition_mutants.rst : partition mutants and the whole runs again
.. ============================================================================

=========================================
R10 Partition mutants and the whole runs
=========================================

1 Cause
=======

The partition's whole run of record R08 was OPEN on its mutant check alone,
with 24 of 30 caught against a bar of 26. Two of the six survivors are the
same register, prefetch_zero, stuck at 0 in lane 3 (mutant 4) and in lane 0
(mutant 22):

::

    4,all,survived,,"rtl/lane_sequencer.v:233: g_lane[3].u_lane.u_sequencer.prefetch_zero[0] stuck at 0 ..."
    22,all,survived,,"rtl/lane_sequencer.v:162: g_lane[0].u_lane.u_sequencer.prefetch_zero[1] stuck at 0 ..."

With either, a zero-count row no longer waits for a free result slot, so
while a lane's 16 slots are taken its fill_count_free pulse comes early, and
so does the bank release of a block that ends on that row. Both are partition
outputs, but the top's bench sees them only as earlier fill acceptance, which
the interface specification leaves free, and the partition document did not
state the wait.

2 Fix
=====

The partition document (section 2, write-buffer timing) now states that a
zero-count row waits for a slot like a row with entries. The partition bench
gained a third part: the write-buffer grants stop when a FLUSH ends, sixteen
one-entry rows take every slot, and zero-count and one-entry rows then
alternate. The bench checks that the lane consumes exactly 16 counts while
the grants are held, exactly two more for each single grant after that, and
releases the bank only after its last row. Sign-off's partition configuration
runs this bench as an extra bench with seeds 1 and 2. Neither the RTL nor the
layout changed.

The first mutant check with the extra bench failed with no mutant on:

::

    error run: with no mutant on, run seed=1 of tb_lane_group does not pass on the RTL as Yosys reads it

Its log showed wrong words from cycle 539 on. The bench's fill task changed
its inputs at the clock edge, and in the netlist that the check simulates
they raced the lanes' gated clocks. With the fill inputs changed a quarter
period after the edge, the same build passed from three random starts with
either seed. The check's own build of the bench, run with mutant 4 and then
mutant 22 switched on, failed the new part: lane 3 consumed 17 counts with
the grants held, and lane 0 consumed 19 after the first grant where 18 were
due.

3 Runs
======

``signoff run signoff/lane_group.toml --only mutants,coverage -j 8`` on
commit 098e98e caught 26 of 30 and 19 of 20 in control logic, and then
failed only because signoff/pending still listed the partition's mutants.
That row and the top's levels row were removed (commit 15d563d), and both
whole runs were started on that commit with ``--record``, the partition at
``-j 8`` and the top at ``-j 6`` beside it. The layouts are those of records
R08 and R09 (partition GDS and top DEF unchanged).

The partition's run took 69 minutes and passed:

::

    PASS  slack        54 of 54 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 3463 s
    PASS  mutants      2 of 2 items passed, 3760 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 3790 s
    SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of R08 (setup +42.4 ps at SS, hold +6.5 ps at FF,
the same 21 figures written to the runs table).

The top's whole run, started beside it, ended after 2 hours 55 minutes with
SIGNOFF FAIL: 27 checks passed, goals open, and its levels check failed with

::

    lane_group: no run of its own has judged this GDS; see 'signoff help levels'

because the partition's run, started at the same time, had emptied its
folder under build/signoff when the top's levels check read it. That run's
power figure was 61.2 mW against 539 mW in R09. The top's power check adds
each partition copy with the power of that partition's own run, which it
reads from the same folder, and 61.2 mW is the top's own share alone: the
runs table gives 539.138 mW for the top (R09) and 119.488 mW for the
partition, and 539.138 - 4 x 119.488 = 61.186 mW. The figure therefore
left out the four partitions and is not a figure of the design. This
diagnosis rests on those figures, and no run was made to show it. None of
that run's figures were kept in the runs table.

The machine was then replaced. Both levels were built again from the
checkout of commit 15d563d with ``make gds-lane_group`` and
``make gds-stack_vpu`` (eight threads): the partition's GDS and the top's
DEF have the same SHA-256 sums as before (50dbc79e... and 873640ec...).
The partition's whole run was made again alone, ``signoff run
signoff/lane_group.toml -j 8 --record``, and passed in 62 minutes with the
same figures and the same survivors (5, 14, 20 and 29, and 102 in control
logic):

::

    PASS  mutants      2 of 2 items passed, 3589 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

After it, the top's levels check was run alone on the rebuilt top,
``signoff run signoff/stack_vpu.toml --only levels --out
build/signoff_top_levels``, and passed:

::

    PASS  levels       1 of 1 items passed, 22 s

The top's slack check, run alone on the same rebuilt top (``--only slack
-j 6``), passed with the figures of R09: setup +14.4 ps, hold +9.5 ps.

The results before and after are given in the following table.

==============================  ==============  ==============
Item                            R08 / R09       R10
==============================  ==============  ==============
Partition mutants, all          24 of 30        26 of 30
Partition mutants, control      19 of 20        19 of 20
Partition verdict               OPEN            PASS
Top levels check                OPEN            PASS (alone)
Top verdict                     OPEN (2 open)   not run whole
==============================  ==============  ==============

4 Open and not run
==================

The extra bench does not count at a release. By the top's bench alone the
partition catches 24 of 30 and 19 of 20, so a release run of the partition
would fail its mutant check. The four survivors that remain (5, 14, 20
and 29) are those of R08, and the check's proofs of them still did not
finish. No release run was made.

The top's whole run was not made again after the partition's run on the
new machine, for lack of time: the top's verdict of record stays that of
R09 (OPEN), on the same layout, whose other 27 checks passed, and with the
partition's run now PASS and the levels check passing alone, only the
resident throughput goal is expected to stay open. That is not shown by a
whole run.
