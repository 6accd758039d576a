.. ============================================================================
.. r07_resident_throughput.rst : where the resident workload's cycles go
.. ============================================================================

=====================================
R07 Resident throughput of the bench
=====================================

1 Run
=====

Sign-off's goals check of the top fails on the bench's resident figure. The
bench and design checks were run on commit bc8e2b3 with ``signoff run
signoff/stack_vpu.toml --only design,bench -j 4``, and the workload run
printed the following figures.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 50 s
   figures: bench_resident_nnz_per_cycle=15.27 bench_stream_nnz_per_cycle=7.55 ...

The specification defines the resident figure as the entries retired by all
lanes per cycle, from the first issue to the last retire, over blocks of one
slice already resident, with rows of 1 to 32 entries. The bench forms two
such blocks by packing each lane's random rows until the next row would pass
256 entries or 32 rows, fills both banks, and then sends COMPUTE, COMPUTE and
FLUSH. Its window runs from the first COMPUTE's acceptance to the FLUSH's
last beat, less the same span of a block of one entry per lane, plus one.

The cycles were traced in a copy of the bench with a probe on every lane's
issue, retire and hold signals and on the tag unit's allocations, evictions
and FLUSH. The probe reaches inside the design, which a sign-off bench must
not do, so it is not part of the project.

2 Where the cycles go
=====================

The two blocks hold 7,881 entries, so 16 lanes at one entry a cycle would
need 492.6 cycles. The lanes' entries are given in the following table.

====  =======  ====  =======
Lane  Entries  Lane  Entries
====  =======  ====  =======
0     489      8     492
1     489      9     499
2     491      10    496
3     496      11    491
4     495      12    484
5     503      13    507
6     470      14    486
7     501      15    492
====  =======  ====  =======

All 16 lanes issue their first entry in the same cycle. Lane 13, the busiest,
issues its 507 entries in 507 consecutive cycles. Over those cycles the 16
lanes leave 231 issue slots empty, as the following table gives by cause.

===================================================  ===========
Cause                                                Lane-cycles
===================================================  ===========
lane finished its blocks before lane 13              229
padding count at the end of block 0 (lanes 11, 12)   2
result queue full, behind write-buffer refusals      0
fill, count prefetch or block change                 0
===================================================  ===========

The tag unit allocated 105 lines and refused a miss with all eight lines held
in 116 cycles. It evicted 11 lines when full, 86 on demand and 8 at the FLUSH,
94 of them partial. The 16-entry result queues absorbed every refusal, so no
lane waited in this run, and review item R25 costs the resident figure
nothing.

The bench's span is split in the following table, against the one-entry
block that it subtracts.

=================================  =========  ===========  ==========
Segment (cycles)                   One entry  Two blocks   Difference
=================================  =========  ===========  ==========
COMPUTE accepted to first issue    6          6            0
first issue to last issue          0          506          506
last issue to last retire          10         10           0
last retire to last grant          9          11           2
last grant to FLUSH start          3          3            0
FLUSH evictions                    1          8            7
FLUSH end to res_tlast             7          7            0
Span                               36         551          515
=================================  =========  ===========  ==========

The bench's window is therefore 516 cycles, which is the busiest lane's 507
issue cycles, 2 cycles of grants after the last retire and 7 more FLUSH
evictions. The specification's window, from the first issue to the last
retire pulse, is 517 cycles, which gives 15.24. The two differ because the
bench subtracts the 10 cycles from issue to retire, which the specification
counts, and adds the write buffer's tail after the last retire, which it does
not. The last retire is not seen at the ports, so the bench cannot measure
the specification's window exactly. Its error depends on the blocks, as the
next table shows.

3 Other seeds
=============

The same workload run with ``+seed=2`` to ``+seed=8`` gave the figures of
the following table. The bound is the entries over the busiest lane's count,
which no window from the first issue can beat.

====  =======  =======  =========  ==========  =========  ========  =====
Seed  Entries  Busiest  Bench win  Spec. win   Bench      Spec.     Bound
====  =======  =======  =========  ==========  =========  ========  =====
1     7,881    507      516        517         15.27      15.24     15.54
2     7,848    509      516        519         15.21      15.12     15.42
3     7,819    512      519        522         15.07      14.98     15.27
4     7,817    503      510        513         15.33      15.24     15.54
5     7,821    505      520        515         15.04      15.19     15.49
6     7,822    505      518        515         15.10      15.19     15.49
7     7,829    508      517        518         15.14      15.11     15.41
8     7,888    506      517        516         15.26      15.29     15.59
====  =======  =======  =========  ==========  =========  ========  =====

In every seed the busiest lane issued without a gap, no lane was held by a
full result queue, and eight lines were held at the FLUSH. The bench's window
was 3 cycles shorter to 5 cycles longer than the specification's.

4 Diagnosis
===========

The figure is set by the blocks and the pipeline, not by the write buffer.
At 15.5 the 7,881 entries of seed 1 allow 508 cycles from the first issue to
the last retire, while the busiest lane needs 507 cycles to issue and its
last entry retires 10 cycles later. No design that retires one entry a cycle
in each lane with this pipeline reaches 15.5 on these blocks, and the RTL
already runs at that bound. Greedy packing leaves the mean lane 14.4 entries
short of the busiest one, which alone caps every seed at 15.27 to 15.59.

A change that shortens the write buffer's tail, such as evicting a line as
soon as no lane can still write it, or the tag unit reusing the oldest line
in the cycle that it is evicted, would raise the bench's figure by at most
the 9 tail cycles, to 15.54 for seed 1, and would not move the
specification's figure.

The figure can reach 15.5 only through the specification: blocks packed so
that the lanes' entries are equal (two full blocks of 256 entries give
8,192 entries in 522 cycles, 15.69), or a figure that leaves out the
pipeline's fill and drain (15.54 for seed 1, but 15.27 to 15.49 for seeds
2, 3, 5, 6 and 7).

5 Not changed or not run
========================

Neither the RTL nor the bench was changed. The rows-of-one figures (3.02
drifted, 12.96 aligned) are limited by review item R25, which the probe shows
as lane 14 held 240 of its 304 cycles by a full result queue, and that item
stays open. Coverage, mutants and the gate-level runs were not rerun, because
nothing that they check changed.
