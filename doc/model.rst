.. ============================================================================
.. model.rst : write-buffer models, their results and added rules
.. ============================================================================

==================================
Stack-VPU write-buffer models
==================================

1 Models
========

The write buffer is checked by two Murphi models before its RTL is written,
and its throughput is predicted by a cycle-level model of the lanes, the tag
unit and the drain. The files are given in the following table.

======================  ========================================================
File                    Content
======================  ========================================================
model/wb_messages.m     message model: requests, grants, word writes, eviction
                        reads, drain beats and FLUSH, in any interleaving
model/tag_pipeline.m    cycle model of the tag unit's two stages and the grant
                        and eviction pipes, with every state updated per edge
model/perf_model.py     cycle-level throughput model of 16 lanes, 8 lines and
                        the drain
model/Makefile          ``all`` checks both Murphi models, ``evidence`` runs the
                        variants that must fail, ``perf`` prints the figures
======================  ========================================================

``make model`` from the top level runs ``make -C model all``. It needs the
rumur package. The generated C is compiled with ``-O2 -mcx16`` and run on two
threads, and every file it writes goes to build/model/. The target fails when
either model reports an error or a deadlock.

2 Message model
===============

2.1 Content
-----------

Each lane runs the operation stream COMPUTE (slice 0), COMPUTE (slice 1),
FLUSH, COMPUTE (slice 2), FLUSH. In a COMPUTE a lane may produce a row result
for any line index above its previous one, at any time, or end the operation.
It queues its results, sends a request for each, and keeps no more requests
unanswered than the limit. The tag unit answers the head of any lane's request
queue in one step: a hit is granted, a miss takes a free line and is granted,
and a request that must wait (its word is already valid, or no line is free)
makes the oldest line leave. Grants and eviction reads go to each lane on one
ordered channel. A lane writes its word when the grant arrives and returns its
word to the eviction read. The drain holds beats in eviction order and gives
one to the host whenever the host takes it, so every amount of back-pressure
is covered. FLUSH follows section 5.2 of the interface specification.

A message that the receiving state does not expect stops the run with an
error. These are a grant without a request, a grant into a valid word, an
eviction read with no drain line waiting, a request during FLUSH, a request
queue overflow, and a flush done at a lane that is not at FLUSH.

2.2 Checks
----------

Every result is tracked from the lane to the host by lane, slice and line
index. The checks are the following.

* A beat's word belongs to the beat's line index.
* A result is delivered once, and every result of a FLUSH packet has been
  delivered when that packet's res_tlast beat leaves.
* A result leaves in the packet of its own FLUSH, so nothing passes a FLUSH.
* No two valid lines hold one tag.
* The evicted line is always the oldest valid line.
* An eviction read finds a word exactly where the line's mask bit is set.
* Only the finished run has no successor (deadlock freedom).

3 Pipeline model
================

3.1 Content
-----------

The model advances one core_clk edge per step, and the lanes' result arrival
and res_tready are its inputs. The registers and their timing are given in the
following table, counted from the cycle in which a request leaves the lane.

=========  ===================================================================
Cycle      Register or action
=========  ===================================================================
0          lane request register (wb_req_valid, wb_req_line)
1          per-lane request queue, head compared in cycle 1
2          cycle-1 compare register, cycle-2 decision (grants, allocation,
           eviction)
3          tag unit grant and eviction registers
4          partition input register, the lane writes its word or reads the
           evicted word
=========  ===================================================================

Cycle 1 compares every lane's queue head with the tags, including the
allocation and eviction decided by cycle 2 in the same cycle. After a grant
the next request is compared at once, and a refused head stays in cycle 2 and is
compared again with the tags that its cycle leaves, as in the RTL. Cycle 2 grants the hits,
allocates one line to the first miss from the lane on turn, and grants every
lane whose head holds that tag. It then evicts the oldest line when it is
full, when a waiting request needs a line (also when the last free line is
allocated while two misses of different line indices wait, one of them
refused in the cycle before), or during FLUSH, unless
that line was granted in this cycle (GUARD 0). The line that an eviction
frees is reserved for the first refused lane from the lane on turn, which
alone may allocate at its next decision, one cycle later, as in section 5.4
of the interface specification. RESERVE false gives the tag unit without the reservation and
turn, which allocates to the first miss after the last winner. FLUSH starts from the
registered AND of every lane's wb_flush_idle, and the flush-done pulse returns
through one top register and the partition input register.

3.2 Checks
----------

The model makes the checks of section 2.2. It also checks that a grant
answers the lane's oldest request (four in flight, R3 of the design review),
that a grant is never decided into a line holding another tag, that a grant
write and an eviction read of one line never reach a lane in the same cycle
(R8), and that a lane with a reserved line is granted at its next decision.
With WATCH_WAIT true it also counts each lane's grant wait while the drain
has room and checks it against four cycles per lane (WAIT_BOUND).

4 Sizes and results
===================

Both models are at the smallest size at which requests collide. Their sizes
are given in the following table.

=========================  ==============  ==============
Parameter                  wb_messages     tag_pipeline
=========================  ==============  ==============
lanes                      2               2
write-buffer lines         2               2
line indices               2               2
slices                     3               3
result queue               2               4
requests in flight         2               4
drain lines                2               1
=========================  ==============  ==============

The runs of ``make model`` gave the results in the following table, on two
threads.

==============  ===========  ========  ========  ==========
Model           States       Time      Memory    Result
==============  ===========  ========  ========  ==========
wb_messages     14,556,702   149 s     0.8 GB    no error
tag_pipeline    5,614,626    620 s     0.3 GB    no error
==============  ===========  ========  ========  ==========

The models leave the following out.

* The words' values. A word carries only the identity of its result.
* STORE and the register operations, which enter the write buffer like row
  results.
* The drain's ways and line buffers, and the time from eviction read to
  res_tdata, which add latency but no order.
* The operation store and the fill, which only delay the lanes.
* More than two lanes and two lines. Priority among three or more misses is
  therefore not exercised.
* A cut to the five minutes of a model run. With the reservation, the turn
  and the RTL's decision of a refused request in the next cycle, the
  pipeline model takes the run above, past the five minutes, and was not cut.
  A cut to three requests in flight had left 5,783,202 states with the
  decision two cycles after a refusal.
* The grant-wait bound. The model takes three lanes (LANES 3, with the third
  lane's choice in the rule), the case in which a refused lane can lose its
  freed line. Runs of the model without the reservation and with the wait
  invariant, at three lanes, three line indices and two requests in flight,
  found no counterexample within five minutes (3.55 million states), also
  with res_tready held high and the program cut to one FLUSH (6.84 million
  states) and with lanes that never idle (EAGER true). With the decision of
  a refused request in the next cycle, one run of the model with three
  lanes, lanes that never idle and the wait invariant (LANES 3, EAGER true,
  WATCH_WAIT true) found no error in 7,163,068 states in 572 s. It is not
  part of ``make model``, and the bound is checked there only by the result
  path's unit testbench.

5 Counterexamples
=================

Each variant in the following table changes one constant and must fail with
its message (``make -C model evidence``). Each counterexample is the case of a
testbench test.

=================  ==========================  =====================================
Variant            Failure                     Testbench case
=================  ==========================  =====================================
FORWARD false      no two valid lines hold     Lane k's row 0 has k + 1 entries, so
                   one tag                     the 16 results for line 0 reach the
                                               tag unit one cycle apart. FLUSH must
                                               give one beat of line 0 with all 16
                                               words.
GUARD_NOW false,   grant write meets eviction  Lanes 0 to 14 write line 0 and
GUARD 0            read                        lane 15's row 0 is four entries
                                               longer. The line becomes full by
                                               lane 15's grant and must leave with
                                               lane 15's word.
VARIANT 1          line leaves out of          Rows 0 to 31 with row 15 empty. Line
                   allocation order            0 (words 0 to 14) must leave before
                                               line 1 (all words), both at FLUSH.
VARIANT 2          word overwritten            The two-slice case of R1 of the
                                               design review: line 0 leaves after
                                               slice 0, and slice 1 starts a new
                                               line 0.
=================  ==========================  =====================================

Without forwarding, lane 1's request for line index 0 allocates a line in
cycle 2 while lane 0's request for the same index is in cycle 1. Cycle 1
compares against the registered tags, finds no line 0, and the next cycle
allocates a second line with tag 0. The results of line 0 are then split
over two lines that both answer to its index. The same variant also reaches a
grant into a line that holds another tag, when a hit is compared against a
line that cycle 2 evicts in the same cycle. The evidence runs use one thread,
so that the shorter duplicate-tag case is always the one reported.

With the victim guard removed, a hit completes the oldest line in cycle 2 and
the full line is chosen as victim in the same cycle. The grant and the
eviction read then reach lane 0 at the same edge, which is the case of R8.

A further run with GUARD 0 and GUARD_NOW true found no error
(3,729,463 states). Because grants and eviction reads have pipes of equal
length, barring the line granted in the current cycle is sufficient, and the
two earlier cycles are margin.

6 Rules added by the models
===========================

The models needed the following rules, which the specification must state.

1. Only the oldest line leaves the write buffer. A full line that is not the
   oldest stays until every older line has left. A request for a word that is
   already valid, or a miss that finds no free line, makes the oldest line
   leave, once a cycle, until the request can be granted. Letting a full line
   leave at once breaks allocation order (variant 1).
2. Grants and eviction reads leave cycle 2 through pipes of equal length, so
   a lane sees them in the order in which they were decided.
3. A lane's queue head is compared in every cycle until it is granted. The
   grant removes it in cycle 2, and the compare made in that cycle (of the
   same head) is discarded, so a lane gets at most one grant every two cycles.
4. Forwarding from cycle 2 to cycle 1 covers the new line's tag and the
   evicted line's valid bit. Mask bits need none, because a lane's next head
   is compared only after its grant. The RTL differs in how, not in what: it
   applies the decision's allocation and eviction to the next decision from
   registers, compares each lane's next line with every other lane's a cycle
   ahead, and lets the request behind a head be compared speculatively, so a
   lane can be granted in consecutive cycles. The models keep the simpler
   form of rule 3.
5. A line evicted in cycle 2 is free for allocation from the next cycle. Cycle
   2 makes at most one allocation and one eviction a cycle.
6. An eviction reserves its drain line when it is decided. An empty FLUSH beat
   takes a drain line in the same order.
7. Flush done is pulsed once the FLUSH's last eviction is decided. The tag
   unit ignores wb_flush_idle until the pulse has had time to clear it (three
   cycles with the registers of section 3.1), or FLUSH after FLUSH would start
   twice.

7 Performance model
===================

7.1 Content
-----------

Each lane issues one entry a cycle, starts a row from its count entry with no
bubble, and takes one cycle for a padding count. It reserves a result-queue
entry when it issues the last entry of a row, and the result enters the queue
10 cycles later. A request leaves one cycle after its result, up to four are
unanswered, and the grant arrives 4 cycles after the request. The tag unit
follows section 3.1 with 16 lanes and 8 lines, and the drain takes one line a
cycle with res_tready high.

The throughput figures are taken on packed blocks, in which every lane's bank
holds exactly 256 entries. A lane's rows have 1 to 32 entries, and a row that
does not fit is cut, its rest opening the lane's next block under the same
line index. For the whole-row figures, each lane's rows are packed greedily
into blocks of at most 256 entries and 32 rows. Every block is padded to the
largest row count among the lanes. A block starts after its fill is complete,
and a bank is refilled only after every lane has released it. The resident
figure runs two blocks already in both banks, from the first issue to the
last retire, which is 8 cycles after the last issue. The stream figure takes
count and pair beats at the fill port, counts only real entries, and excludes
the x load. Whole rows of 1 to 31 entries average 16.

Neither the first issue nor the last retire is seen at the ports. The
testbench's workload run counts the resident window as the cycles from the
acceptance of the first COMPUTE to the transfer of the res_tlast beat of the
FLUSH behind the two blocks, less the same span for a block of one entry in
every lane, plus one. The subtraction removes the latency from the COMPUTE to
the first issue, so the window at the ports is the model's less its 8 cycles
from issue to retire, plus the amount by which the time from the last issue
to res_tlast exceeds the one-entry block's.

7.2 Result-queue depth
----------------------

The depth was swept over 12 blocks in which the fill never waits (lane-bound),
with seed 1. The entries retired per cycle are given in the following table.

==========  =======  =======  =======  =======
Rows        Q = 4    Q = 8    Q = 16   Q = 32
==========  =======  =======  =======  =======
1           4.27     7.94     8.11     8.46
1 to 2      6.41     11.92    12.18    12.71
1 to 8      10.68    7.93     8.04     7.27
1 to 32     13.92    13.60    13.90    15.41
==========  =======  =======  =======  =======

The result queue is 16 entries. A queue entry is held for the 10 cycles from
issue to result and at least 4 more to the grant, and a lane gets one grant
every two cycles, so short rows need at least 8 entries. The resident figure
does not change between depths 8 and 32.

Above 8 entries the lane-bound runs are limited by the write buffer, not by
the queue. Greedy packing lets the lanes' line positions drift apart by more
than 8 lines over several blocks, and nearly every line then leaves partial
(1,387 of 1,390 lines for rows of 1 to 32). Rows of 1 to 8 entries produce
more lines than the tag unit can allocate, and a deeper queue only lets the
lanes drift further. With 64 lines (``perf_model.py --lines 64``) the same
runs at depth 16 reach 15.41 and 15.44 with no partial line.

7.3 Figures
-----------

``make -C model perf`` (seed 1, queue depth 16) prints the figures in the
following table.

======================================  ======  ======
Figure                                  Model   Goal
======================================  ======  ======
resident_nnz_per_cycle, packed          15.52   15.5
stream_nnz_per_cycle, packed            7.69    7.5
resident, whole rows of 1 to 32         15.09
resident, rows of 1 entry               8.68
resident, rows of 2 entries             15.06
stream, whole rows averaging 16         7.44
stream, rows of 1 entry                 5.33
stream, rows of 2 entries               6.40
======================================  ======  ======

On packed blocks every lane issues 512 entries, and the resident figure
loses only the 8 cycles from issue to retire and one cycle for each padding
count at the end of a lane's first block. The packed stream figure is set by
the fill port, which takes 8 entries in each pair beat and one count beat for
each row of the block.

The whole-row figures fall short because the lanes' blocks differ in length.
A two-block run ends when the longest lane ends, and greedy packing leaves
each lane's block a part of a row below 256 entries. Seeds 2 to 4 give 15.03
to 15.17. The whole-row stream figure falls short by the padding slots of the
pair beats, which carry the largest lane's entry count. Rows of one entry are
limited by one grant every two cycles for each lane.
