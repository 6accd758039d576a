.. ============================================================================
.. r14_resident_tail.rst : the write buffer's tail after the last retire
.. ============================================================================

=================================================
R14 Resident throughput: the write buffer's tail
=================================================

The change of this record is an attempt on the branch ``tail``, which holds
the padding-run sequencer of record R13 (resident throughput). It changes the
top's tag unit, so both levels must be rebuilt and signed off again before it
can land.

1 Cause
=======

With the padding loss gone, the sixteen lanes retire their last entries within
a cycle of each other, and their last results reach the write buffer together.
A probe on the tag unit's decisions, allocations, evictions and eviction
conditions, in a copy of the bench that is not part of the project, traced the
packed resident run of seeds 1 to 8 on commit 7b2612d. In seed 7, 533 cycles
after the COMPUTE was accepted, every lane had a request waiting and the eight
lines were full. Three things set the rate of line allocations in the 24
cycles from the last retire to the last grant.

* A refused request was decided again only two cycles later. The lanes
  refused in one cycle came back together, so from cycle 543 to 552 the tag
  unit decided in every second cycle only, and each of those decisions made
  one line. Six of the 27 cycles from two cycles before the last retire to
  the last grant had no decision although a lane was waiting.
* An eviction waited two cycles after any grant into the oldest line
  (head_recent), on top of the cycle of the grant itself (head_target). In
  seed 7 a hit into the oldest line at cycle 534 held the evictions for three
  cycles, while seven lanes waited for lines. Over seeds 1 to 8 such grants
  held a needed eviction in 0 to 5 cycles of the tail, by seed.
* When a lane took the last free line, the lanes that lost the pick were not
  short of a line in that cycle, so no eviction was started for them until
  their next decision.

The drain had room in every cycle of the run, and the lanes' last requests
reached the tag unit 4 cycles after the last retire in every seed, so neither
the drain's one beat a cycle nor the lanes' result path bound the rate. The two-cycle guard is wider
than the data path needs: a grant and an eviction reach the lanes through the
same two registers (the tag unit's output register and the partition's input
register), and the lane reads an evicted word one edge after the grant's
write when the eviction is decided one cycle after the grant.

2 Fix
=====

The RTL change is commit c384b07 (closure item 7, the R13 resident throughput
record's tail), and commit d56c8c7 states its last-line eviction exactly in
the specification and brings the model in line with it.

* A refused head stays in decision and is decided again in the next cycle.
  The tag unit keeps its hit vector of the refusing cycle and masks it with the
  valid bits, because the only change to the tags that can touch it is the
  eviction of its line: a lane that asks for the line allocated in that cycle
  is granted. The request queue compares the request behind the head again,
  and the line in decision is read from entry 0, which no pop has moved, so
  the grant still drives only a few flip-flops. The lines in decision are now
  compared with each other in the decision cycle, where only the allocation's
  grant group reads them.
* The reservation is one register. The lane whose refusal made the oldest line
  leave takes the freed line at its next decision, one cycle later.
* A line granted in the same cycle is never the victim. The guard of the two
  cycles before it is dropped.
* When the last free line is allocated and refused misses ask for more than
  one line index, the oldest line leaves in the same cycle. The pairs are
  taken from registered compares of the cycle before, of two refused lanes
  and of a refused lane with a new one, so no line compare stands on the
  eviction path. Two new lanes are not tested and get their eviction one
  cycle later.

The interface specification, section 5.4, now derives a grant-wait bound of
62 cycles (four cycles for each lane's turn, against five), and section 5.1
states the last-line eviction. The result path's unit bench asserts 64 cycles
at its ports and has a new stage, ``apart``, in which every lane writes lines
of its own at full rate, so every result needs a line. The architecture
document (section 3.3), the model document and review items R8, R25 and R29
describe the change.

3 Figures
=========

The figures come from
``build/bench/verilator/Vtb_stack_vpu +test=workload +period_ns=0.909 +seed=N``
built by ``make bench THREADS=2`` on commit 7b2612d (before) and c384b07
(after). The bench window is the span from COMPUTE to res_tlast less the
one-entry compute's fixed latency of 36 cycles, plus one, and 8,192 entries
meet 15.5 within 528 cycles. The tail runs from the last cycle in which a lane
retired an entry to the last grant, as the probe sees them, and is two cycles
shorter than the tail of record R13 in every seed because the probe samples
other signals. The figures of every seed before and after are given in the
following table.

====  ========  ========  ======  ======  ======  ======  ======  ======
Seed  Resident  Resident  Window  Window  Tail    Tail    Stream  Stream
      before    after     before  after   before  after   before  after
====  ========  ========  ======  ======  ======  ======  ======  ======
1     15.63     15.75     524     520     12      8       7.51    7.51
2     15.49     15.69     529     522     16      9       7.51    7.51
3     15.60     15.69     525     522     11      8       7.53    7.53
4     15.43     15.69     531     522     18      9       7.50    7.50
5     15.49     15.66     529     523     16      10      7.48    7.48
6     15.43     15.63     531     524     18      11      7.46    7.46
7     15.26     15.52     537     528     24      15      7.51    7.51
8     15.46     15.66     530     523     17      10      7.48    7.48
====  ========  ========  ======  ======  ======  ======  ======  ======

The resident figure meets 15.5 in every seed, and seed 7 meets it with no
cycle to spare. The run lines of seed 7 are the following.

::

    before: packed resident rows 1 to 32: 8192 entries, 572 cycles from COMPUTE to res_tlast
    after:  packed resident rows 1 to 32: 8192 entries, 563 cycles from COMPUTE to res_tlast

In seed 7 the tail now allocates one line in every cycle from cycle 535 to
543, one cycle after the grant into the oldest line at cycle 534. It is bound
there by one allocation and one eviction a cycle and by that same-cycle guard,
which the data path needs. The FLUSH of the lines held still ends 13 cycles
after the last grant, as in record R13.

The stream figure is unchanged in every seed. The other figures of the
workload run changed as follows (seeds 1 to 8).

==============================  ==========================================  ==========================================
Figure                          Before                                      After
==============================  ==========================================  ==========================================
resident, whole rows            15.27 15.21 15.01 15.33 15.28 15.16 15.14   15.30 15.21 15.07 15.30 15.28 15.22 15.17
                                15.32                                       15.35
rows of 1, drifted              3.29 3.95 7.11 3.49 3.23 4.53 3.25 2.81     5.12 5.89 6.10 9.75 3.88 5.79 3.98 4.05
rows of 2, drifted              5.51 13.84 8.26 8.36 5.28 5.82 8.19 7.76    8.90 9.66 15.28 7.73 8.16 12.64 10.19 8.87
stream, rows of 1               2.36 2.11 2.29 2.32 2.52 2.63 2.36 2.20     2.65 2.88 2.61 2.53 2.92 3.07 2.73 2.46
stream, rows of 2               5.51 5.54 5.51 5.53 5.54 5.52 5.51 5.54     5.51 in every seed
==============================  ==========================================  ==========================================

The aligned short rows (12.96 and 16.00) and the whole-row stream figure are
unchanged. The drifted short rows rose in most seeds and fell in seed 3 (rows
of one), seeds 2 and 4 (rows of two) and in the stream runs of rows of two by
up to 0.03. Their lines are shared less when a refused lane takes a line a
cycle sooner, which review item R25 had seen with an earlier same-cycle retry.
That was not traced further. The interface specification, section 5.5, still
quotes the seed 1 figures of record R11.

4 Grant wait
============

``make unit`` runs the result path's unit bench with seeds 1 to 3. Its longest
grant waits at the ports were 44, 49 and 46 cycles on commit c384b07 against
the bound of 64. The same bench on the RTL of commit 7b2612d passed with 56,
54 and 56 cycles, so its traffic does not reach the old bound of 80 either.

The tag unit without the reservation and the turn, which R11 used to show the
check, no longer fails it: a refused lane is decided in every cycle and the
pick rotates past the last winner, and its longest waits were 21, 19 and 23
cycles with seeds 1 to 3, shorter than with the turn. The bad
case is now a tag unit without the reservation and the turn whose allocation
pick always starts at lane 0 (tests/cases/bench/tag_unit_fixed_priority.patch,
``make bench-bad-grant``). With seed 2 it fails in the new stage:

::

    [12753000] %Error: tb_result_path.sv:147: Assertion failed in tb_result_path.unnamedblk1: lane 2 waited 65 cycles for a grant

It exceeds the bound by one cycle only, because the stage ends after 256
results in each lane. With next-cycle decisions and the turn, the reservation
may no longer be needed for the bound, since the lane on turn comes first in
the allocation pick anyway. It was kept, and that was not proved.

5 Timing and size
=================

``make synth-stack_vpu THREADS=4`` gave the following lines, on commit 7b2612d
in a copy of its tree and on commit c384b07 in the branch.

::

    7b2612d: [FLOW-040] 51201 cells, 11529 of them registers, area 13546.9; the clock of 909 ps is met with 0 ps to spare
    c384b07: [FLOW-040] 52692 cells, 11913 of them registers, area 13753.5; the clock of 909 ps is met with 5 ps to spare

The synthesis report of the 20 worst paths (paths.rpt), which leaves out the
layout estimate of the log line, gave a worst slack of -146.8 ps on 7b2612d,
into a request queue's decide_valid through the grant, and -114.3 ps on
c384b07, into the tag unit's line_mask through the allocation. Trial
syntheses on the way showed how much the tag unit's paths depend on the loads
at the decision cycle's start. With the lines in decision compared directly
on the eviction path the worst slack was -221.4 ps (into the drain's used
count through the eviction), and with one refused flag driving both the
compare select and the pair terms it was -292.7 ps. Both forms were dropped.

The change adds 384 registers and 1,491 cells at the top (2.9%), and 206.6
um2 of cell area (1.5%): the held hit vectors, the registered pair compares
of the last-line eviction and the refused flags, less the two-cycle guard and
the pair compare of cycle 1. The slack after placement and routing is not
known.

6 Model
=======

The tag pipeline model (``model/tag_pipeline.m``) takes the same changes: a
refused head stays in decision and is compared again with the tags that its
cycle leaves, the reservation is one register, GUARD is 0 with GUARD_NOW true,
the last free line evicts as in the RTL (a per-lane flag marks a head that was
refused in the cycle before), and WAIT_BOUND is four cycles a lane.

``make -C model tag_pipeline`` on commit d56c8c7 found no error in 5,614,626
states in 620 s on two threads. A run on four threads (THREADS=4) took 320 s for the same number
of states, on the model before its last edit, which had also reserved a line
for a lane left out at the last free line and was brought in line with the
RTL. Both runs are past the five minutes that a model run may take, as the
460 s of the earlier model were, and the model was not cut. ``make -C model
evidence`` gave the message of each of its four variants, so GUARD_NOW false
still fails with "grant write meets eviction read". The message model
(``wb_messages``) is unchanged and was not run.

One run of the pipeline model with three lanes, lanes that never idle and the
wait invariant (LANES 3, EAGER true and WATCH_WAIT true, set in a copy)
found no error in 7,163,068 states in 572 s, so no lane waited more than 12
cycles for a grant while the drain had room. Runs of the earlier model at
three lanes had not finished within five minutes.

7 Checks run and not run
========================

On commit c384b07 the following passed: ``make lint``, ``make bench
THREADS=2`` (12 runs in each simulator), ``make unit`` (every unit bench, the
result path's with seeds 1 to 3), ``make rev-b`` (revision B's patches apply
unchanged, since none touches the tag unit), ``make bench-rev-b THREADS=2``
(54 runs) and ``make bench-bad-grant`` (the fixed-pick tag unit fails as
shown in section 4). The workload run of seeds 1 to 8 passed on both commits.

Placement, routing, the flat timing, equivalence, the gate-level runs,
coverage, mutants, the sign-off runs and ``make check-rev-b-tests`` were not
run, and the spare gates of revision B were not counted again. The
architecture document's size table of the top, the interface specification's
figures of section 5.5 and the README's targets table (which quotes the bound
of 78 cycles) were not updated. The change alters the architecture of the tag
unit and has not been reviewed by anyone outside it.
