.. ============================================================================
.. r13_resident_throughput.rst : padding counts at the block change
.. ============================================================================

====================================================
R13 Resident throughput: padding at the block change
====================================================

The change of this record is an attempt that was not merged. Its commits
(9d6851a to acac701) stand on the branch ``resident`` of this repository, and
main keeps the revision A sequencer of record R11, because the bench's figure
still misses 15.5 at six of eight seeds and any RTL change needs both levels
rebuilt and signed off again.

1 Cause
=======

Record R11 (throughput) traced the packed resident run and found that a lane
lost P - L + 1 issue cycles when its block ended with P padding counts behind
a last row of L entries (lane 11 lost 6 cycles at seed 1). Each padding count
was a count RAM entry of its own. The sequencer read one entry a cycle into
its two-entry prefetch, and it dropped a padding count only from the head of
the prefetch while the current row still had entries before its last. The
padding therefore stood behind the block's last row in the prefetch, and every
count left over at the row's end took an issue cycle as the current count.

2 Fix
=====

The RTL change is commit 9d6851a (closure item 7, the R11 throughput record's
padding loss). A padding count that follows padding still unread in the count
RAM is merged into that entry, whose line field then holds the run's length
(1 to 64), so a block's padding is read from the RAM once. The sequencer
drops a run of its running block as the run arrives from the RAM, when the
counts ahead of it are single counts of the block and one of them stays
through the cycle to carry the block's end. Such a run takes no prefetch place
and no issue cycle. A run that arrives behind a row at its last entry, or with
nothing ahead, goes into the prefetch and is dropped from its head while a
row issues, or takes one cycle as the current count. A run in the current
count that reaches past its block's end ends the block and keeps the rest for
the next block. The fill takes one free of the count queue a cycle, so the
frees of a run's further counts are owed and paid one a cycle. Three new
assertions check that a run dropped on arrival belongs to the running block,
that a merged run stays within 64 counts and that no more than 64 frees are
owed. The architecture document (section 2.3) and the partition
specification's table of pins describe the change. The interface
specification is unchanged, because its rules count padding counts as before.

The zero-count change of revision B still applies with ``make rev-b``. One
context line of ``eco/zero_count.patch``, the frees' assignment, was updated
with the hunks' line numbers, and the patch's changes are the same.

The partition bench checked the span of two back-to-back blocks by the old
rule, a padding count dropped during its row's first C - 1 cycles and one
cycle for each beyond. Its check now takes no cycle for a padding run behind
a row of at least five entries, which hides the run's read, and at most one
for any other run. Built against the unfixed sequencer, the same bench fails
4 of the 10 seeds of its ``mixed`` test, for example seed 1:

::

    ERROR cycle 2302: lane 0: 139 entries over 145 cycles, expected 142 to 144

The top bench never gives a run that reaches past its block's end, because
its blocks' padding is read before the next block's counts are written. The
partition bench's ``workload`` test therefore ends with two blocks whose
counts are all written before the first COMPUTE is sent, the first ending and
the second opening with padding, and with the first block's padding beyond
the three counts that a lane reads ahead. Every lane then holds one run
across the boundary and splits it, in each of seeds 1 to 3 as a copy of the
sequencer with a display showed. A copy with the split taken out hangs on it:

::

    ERROR cycle 200014: timeout
    ERROR cycle 200014: lane 0: 81 words evicted, 82 expected

3 Figures
=========

The figures come from
``build/bench/verilator/Vtb_stack_vpu +test=workload +period_ns=0.909 +seed=N``
on commit e2edfcd (before) and 9d6851a (after). The padding loss is the
largest issue gap of any lane at the block change, the tail runs from the last
retire to the last grant, and the specification's window from the first issue
to the last retire. These three come from a probe on the lanes' issue and
retire signals and on the tag unit, in a copy of the bench that is not part of
the project, as in R11. The figures of every seed before and after are given
in the following table.

====  ========  ========  ======  ======  =======  =======  ======  ======  ======  ======
Seed  Resident  Resident  Stream  Stream  Padding  Padding  Tail    Tail    Window  Window
      before    after     before  after   before   after    before  after   before  after
====  ========  ========  ======  ======  =======  =======  ======  ======  ======  ======
1     15.46     15.63     7.51    7.51    6        0        13      14      528     522
2     15.40     15.49     7.51    7.51    7        0        14      18      529     522
3     15.49     15.60     7.53    7.53    5        1        13      13      527     523
4     15.49     15.43     7.50    7.50    4        0        14      20      526     522
5     15.43     15.49     7.48    7.48    2        0        18      18      524     522
6     15.46     15.43     7.46    7.46    4        0        15      20      526     522
7     15.37     15.26     7.51    7.51    3        0        19      26      525     522
8     15.40     15.46     7.48    7.48    7        0        15      19      529     522
====  ========  ========  ======  ======  =======  =======  ======  ======  ======  ======

In seven seeds every lane now issues its last entry 517 cycles after the
COMPUTE is accepted. In seed 3 lane 15 still loses one cycle, where rows of 2
and 1 entries stand between its row of 16 and the padding run, and the run's
read delays the next block's first count by one cycle. The specification's
window gives 8,192 entries in 522 cycles, 15.69, in every seed but seed 3 (523
cycles, 15.66). The bench's figure reaches 15.5 in seeds 1 and 3 only. The
seed 1 lines of the run are the following.

::

    before: packed resident rows 1 to 32: 8192 entries, 565 cycles from COMPUTE to res_tlast
    after:  packed resident rows 1 to 32: 8192 entries, 559 cycles from COMPUTE to res_tlast

The stream figure is unchanged in every seed. The whole-row resident figure
rose in seeds 1 and 5 (15.18 to 15.27, 15.19 to 15.28) and is unchanged in the
others. The drifted short-row figures changed in seeds 1, 2 and 5 only:
rows of one 4.63 to 3.29, 3.15 to 3.95 and 2.65 to 3.23, and rows of two 6.69
to 5.51 and 13.04 to 13.84 (seeds 1 and 2). Their blocks hold 32 rows in every
lane and no padding, so the sequencer runs them as before, but they start at
other cycles after the shorter runs ahead of them. That was not traced
further. The interface specification, section 5.5, quotes 4.63 and 6.69
from seed 1.

4 Tail after the last retire
============================

With the padding gone the lanes end within a cycle of each other, so the last
results of all 16 lanes reach the write buffer together, and the tail grew in
five seeds. In seed 7 every lane had a request waiting 533 cycles after the
COMPUTE, and the eight lines held 13 words of eight line indices from 639 to
651. Each line that a lane needed had to be made by evicting the oldest one.
The refused requests are decided again two cycles later, and those refused in
one cycle come back together, so from cycle 543 to 552 the waiting lanes were
decided only in every second cycle. Ten lines were allocated in the 20 cycles
up to the last grant. The two-cycle decision is the tag unit's compare and
decide pipeline, on which the grant-wait bound of the interface specification,
section 5.4, is derived, so it cannot be changed locally and was not changed.
The FLUSH of the eight lines held ends 12 or 13 cycles after the last grant in
every seed, before and after the change.

5 Checks run and not run
========================

``make lint``, ``make bench THREADS=2`` (12 runs in each simulator), ``make
rev-b`` and ``make check-eco-faults`` passed on commit 9d6851a, and ``make
unit`` and ``make bench-rev-b`` (the top bench in both simulators and the
partition bench, 54 runs) on commit 768f6e0, which adds the run across a
block boundary to the partition bench. The top bench's ``random`` run also
passed with seeds 3 to 24. A copy of the sequencer without the block check of
the arrival drop fails the new assertion in the ``skew`` and ``flush`` runs
(``lane_sequencer.v:430: Assertion failed``).

Synthesis, timing, layout and sign-off were not run, nor the gate-level runs,
equivalence, coverage and mutants. The change adds paths from the count RAM's
read data through the run's compare to the row counter, the prefetch count and
the owed frees, and through the run's increment and the address decrement to
the RAM's data and address pins, and none of them has been timed. The spare
gates of the zero-count change were not counted again on the new sequencer.
The throughput model (``make model``) was not run, and it still charges one
cycle for each padding count.
