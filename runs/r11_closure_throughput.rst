.. ============================================================================
.. r11_closure_throughput.rst : throughput figures on packed blocks
.. ============================================================================

==========================================
R11 Throughput figures on packed blocks
==========================================

1 Change
========

The bench's resident and stream figures were taken on blocks of whole rows,
so the lanes' banks filled unequally (507 entries in the busiest lane against
a mean of 492.6 in R07), and the stream figure counted the padding slots of
the shorter lanes as entries. Both figures are now taken on packed blocks, in
which every lane's bank holds exactly 256 entries. A lane's rows have 1 to 32
entries, and the row that does not fit is cut and continued at the start of
the lane's next block under the same line index, as the interface
specification, section 5.1, allows. The last block of a run cuts that row
short instead. The bench checks every packed block for 256 entries in at
most 32 counts, and the reference model checks the result of every count
entry, so both parts of a continued row are checked exactly.

The whole-row runs are kept under their own figure names. The stream figure
of every run now counts the entries that the reference model retires, never
the pair slots. The packed runs come after every earlier run of the workload,
so the earlier figures are unchanged. The throughput model takes the same
packed blocks.

The figures come from ``make bench THREADS=2`` and from
``build/bench/verilator/Vtb_stack_vpu +test=workload +period_ns=0.909``
(seed 1) on commit eb48ecf, and the model's from ``make -C model perf``.
The figures before the change, from commit 29fb757, and after it are given
in the following table.

============================================  ======  ======  =====
Figure                                        Before  After   Goal
============================================  ======  ======  =====
bench_resident_nnz_per_cycle                  15.27   15.46   15.5
bench_stream_nnz_per_cycle                    7.55    7.51    7.5
bench_resident_nnz_per_cycle_whole_rows       n/a     15.27
bench_stream_nnz_per_cycle_whole_rows         n/a     7.24
bench_cycles                                  10,205  14,664
model resident, packed                        n/a     15.52
model stream, packed                          n/a     7.69
model resident, whole rows                    15.09   15.09
model stream, whole rows                      7.44    7.44
============================================  ======  ======  =====

The whole-row stream run retires 15,702 entries in 2,169 cycles, which gives
7.24, and its 2,048 pair beats carry 16,384 slots, which gave 7.55. The
figures of rows of one and two entries are unchanged (3.02, 5.99, 12.96,
16.00, 2.14 and 4.85).

2 Packed blocks of seed 1
=========================

Each lane holds 256 entries in every block, 512 in the resident run and
1,024 in the stream run. The resident blocks are padded to N = 20 and
N = 19 rows, and the four stream blocks to 20, 21, 21 and 21, which gives 83
count beats. The lanes' row counts in the resident blocks are given in the
following table.

====  =======  =======  ====  =======  =======
Lane  Block 0  Block 1  Lane  Block 0  Block 1
====  =======  =======  ====  =======  =======
0     17       17       8     19       17
1     20       16       9     18       16
2     18       14       10    15       15
3     18       18       11    14       19
4     17       16       12    15       13
5     17       17       13    14       19
6     14       19       14    17       15
7     17       17       15    17       17
====  =======  =======  ====  =======  =======

3 Resident cycles
=================

The cycles were traced as in R07, in a copy of the bench with a probe on
every lane's issue, hold and retire signals and on the tag unit's
allocations, evictions and FLUSH. The probe reaches inside the design, so it
is not part of the project. The bench's span is split in the following
table, against the one-entry block that it subtracts.

=================================  =========  ===========  ==========
Segment (cycles)                   One entry  Two blocks   Difference
=================================  =========  ===========  ==========
COMPUTE accepted to first issue    6          6            0
first issue to last issue          0          517          517
last issue to last retire          10         10           0
last retire to last grant          9          14           5
last grant to FLUSH start          4          4            0
FLUSH start to last eviction       0          7            7
last eviction to res_tlast         7          7            0
Span                               36         565          529
=================================  =========  ===========  ==========

The bench's window is therefore 530 cycles, and 8,192 entries give 15.46.
At 15.5 the window may be 528 cycles. From the first issue to the last
retire, the specification's window, the run takes 528 cycles, which gives
15.52.

Every lane issues its 512 entries, and no lane is held by a full result
queue. Twelve lanes issue without a gap. The other four lose cycles at the
change from block 0 to block 1, 256 cycles after the first issue, to the
padding counts at the end of block 0. A padding count at the head of the
prefetch is dropped without cost only while the lane's last row still has
entries before its last, so a lane with P padding counts behind a last row
of L entries loses P - L + 1 cycles. The lanes that lose cycles are given in
the following table.

====  ====  ================  ===============  ===========
Lane  Rows  Padding counts    Last row length  Cycles lost
====  ====  ================  ===============  ===========
6     14    6                 4                3
11    14    6                 1                6
12    15    5                 3                3
15    17    3                 2                2
====  ====  ================  ===============  ===========

Lane 11 therefore issues its last entry 6 cycles after the other lanes. The
tag unit allocated and evicted 62 lines, 8 of them at the FLUSH. After the
last retire 18 results were still granted, and two of the lines that they
needed were freed by demand evictions of partial lines, which gives the 5
cycles after the last retire. The FLUSH then sends the eight lines held, where the
one-entry block's line had already left full.

4 Other seeds
=============

The same workload run with ``+seed=2`` to ``+seed=8`` gave the figures of
the following table. The padding loss is the largest of any lane, the tail
runs from the last retire to the last grant (9 cycles for the one-entry
block), and every FLUSH evicted eight lines.

====  ============  ============  ===========  ===========  ============  ====  ======
Seed  Bench window  Bench figure  Spec window  Spec figure  Padding loss  Tail  Stream
====  ============  ============  ===========  ===========  ============  ====  ======
1     530           15.46         528          15.52        6             14    7.51
2     537           15.26         529          15.49        7             20    7.51
3     527           15.54         527          15.54        5             12    7.53
4     535           15.31         526          15.57        4             21    7.50
5     531           15.43         524          15.63        2             19    7.48
6     538           15.23         526          15.57        4             24    7.46
7     536           15.28         525          15.60        3             23    7.51
8     535           15.31         529          15.49        7             18    7.48
====  ============  ============  ===========  ===========  ============  ====  ======

The specification's figure meets 15.5 in six seeds and misses it in seeds 2
and 8 by their 7 cycles of padding. The bench's figure meets it only in
seed 3, because the tail varies by 12 cycles between seeds.

5 Stream cycles
===============

The packed stream run takes 2,048 pair beats and 83 count beats, and
fill_tready is low for 52 cycles of its window, all at count beats, which
gives 16,384 entries in 2,183 cycles. The beats alone would take 2,131
cycles, 7.69, which is the model's figure for the same four blocks and for
its twelve. The model leaves out the four-entry buffer in front of each
lane's count RAM. While the lanes issue, a block's count beats are taken in
groups of four with three cycles of wait between them, so the buffer's
credits come back about seven cycles after a beat is taken. The whole-row stream run
gives 7.24 against the model's 7.38 for the same four blocks (7.44 for
twelve), for the same reason.

6 Diagnosis
===========

The packed resident figure misses its goal by 2 cycles in the bench's window.
Its losses are the padding counts at the block change (6 cycles in lane 11),
the write buffer's tail after the last retire (5 cycles) and the FLUSH of
the eight lines held (7 cycles), and the last two lie outside the
specification's window. The sequencer takes one count a cycle from its
prefetch, so a padding count behind a short row costs an issue cycle.
Dropping more than one count a cycle, or skipping a block's padding counts
in the count RAM, changes the prefetch and the fill's count credits, so the
cause is clear but not local, and the RTL was not changed. The tail and the
FLUSH belong to the eight-line write buffer and to the bench's window, as
R07 found for whole rows.

The packed stream figure meets its goal at seed 1 with a margin of 0.01 and
falls to 7.46 to 7.48 at seeds 5, 6 and 8. Its loss beyond the fill port's
beats is the count buffer's credit loop, which a deeper buffer would hide at
the cost of flops in every lane. That was not changed either.

7 Not run
=========

Coverage, mutants and the gate-level runs were not rerun, and the longer
workload run (14,664 cycles against 10,205) was not timed at gate level. The
bench's check of the packed blocks was seen to fail with blocks of 250
entries (``BENCH FAIL: ... packed block of lane 0 holds 250 entries``).
