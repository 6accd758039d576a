.. ============================================================================
.. r11_closure_tagunit.rst : write-buffer grant wait and short rows
.. ============================================================================

==========================================
R11 Write-buffer grant wait and short rows
==========================================

1 Cause
=======

Review item R25 held one lane behind a full write buffer for 240 of 304
cycles in the drifted rows-of-one run (record R07). A head that the tag unit
refuses is decided again two cycles later, because the request behind it is
compared in the same cycle and is dropped. When the refusal finds no free
line, it makes the oldest line leave, and the freed line goes to the next lane
that decides, which is never the refused one. The refused lane was granted
only when the other lanes ran short of requests.

A probe of the unfixed tag unit on the workload run (a copy of the RTL, not
committed) gave the longest grant wait of each lane. Lane 14 waited 142
cycles, and lanes 4 and 12 waited 80 and 64. The skew run gave 116 to 126
cycles on lanes 0, 1, 8, 9 and 14.

2 Fix
=====

The line that an eviction frees is now reserved for one lane refused in that
cycle (closure item 1.3). Two registers carry the reserved lane to its next
decision, where it alone may allocate, and other lanes allocate only from
lines beyond those reserved. One lane at a time holds the turn, a register
that puts it first in the allocation pick and in the reservation pick, and
passes on one cycle after that lane's grant or at once when it has no
request. The reservation and the turn are registers, and they reach the
picks only through the pick enables and the picks' first-lane input, so the
compare stage and the fresh-compare path keep their logic depth. The
interface specification, section 5.4, derives the bound of 78 cycles from the
turn. The tag unit asserts that a reserved lane is granted at its next
decision.

The top-level bench sees only the ports, so the wait is checked by the
result path's unit bench, which counts it at the tag unit's ports and fails a
run in which a wait passes 80 cycles (78 and the request and grant
registers). Its new stage ``spread`` sends rows of one entry from lanes at
the line offsets of the workload's drifted runs (0 to 14). A first form of
the check inside the tag unit, under a macro that hid it from synthesis, was
dropped because sign-off bars a macro on a tool in the RTL. It had stopped the
workload run at 2,220 ns (lane 14) and the skew run at 3,023 ns (lane 9) on
the unfixed tag unit.

The unit bench was built on the unfixed tag unit with the patch
tests/cases/bench/tag_unit_no_reservation.patch (``make bench-bad-grant``).
Seeds 2 to 8 failed, and seed 1 passed with a longest wait of 60 cycles.

.. code-block:: text

   [12812000] %Error: tb_result_path.sv:147: Assertion failed in
   tb_result_path.unnamedblk1: lane 14 waited 81 cycles for a grant

On the fix, seeds 1 to 8 passed with longest waits of 47 to 60 cycles, and
``make bench THREADS=2`` passed all 12 runs. The probe on the fixed RTL gave
these longest waits, counted from the request's arrival: workload 39, skew
34, wbuf 33, core_reset 42, random (seed 1) 45 and backpressure 6 cycles.

3 Figures
=========

Every figure comes from ``build/bench/verilator/Vtb_stack_vpu +test=workload
+period_ns=0.909``, run by ``make bench``, on commit 29fb757 before and on
the fix after. The drifted rows start from the lines where the mixed rows
left each lane, 14 lines apart.

=========================================  =======  =======
FIGURE                                     Before   After
=========================================  =======  =======
resident_nnz_per_cycle_rows_of_1           3.02     4.63
resident_nnz_per_cycle_rows_of_2           5.99     6.69
resident_nnz_per_cycle_rows_of_1_aligned   12.96    12.96
resident_nnz_per_cycle_rows_of_2_aligned   16.00    16.00
resident_nnz_per_cycle                     15.27    15.18
stream_nnz_per_cycle                       7.55     7.55
stream_nnz_per_cycle_rows_of_1             2.14     2.36
stream_nnz_per_cycle_rows_of_2             4.85     5.51
=========================================  =======  =======

The mixed-row figure lost 0.09. The allocation pick now starts at the lane on
turn rather than after the last winner. A trial that kept the old pointer for
the allocation pick gave 15.33 and 3.40 for rows of one, but it leaves the
wait without a bound, because the lane on turn could lose the pick again at
every decision. The bound of the short rows, section 5.5 of the interface
specification, is 8 entries per cycle for drifted rows of one and 16 for the
others. Beats were counted by a probe in a copy of the bench. The drifted
runs gave 138 beats for 1,024 results, 7.4 words per beat.

4 Timing
========

The top was synthesized twice at THREADS=4 with the project's synthesis
script and a report of the tag unit's endpoints added, on commit 29fb757 and
on the fix. The estimate of the layout and the worst fresh-compare endpoint
by ideal clocks are given in the following table.

=====================================  ====================  ====================
Synthesis of stack_vpu                 Before                After
=====================================  ====================  ====================
cells, registers                       50,891, 11,483        51,039, 11,515
layout estimate, spare at 909 ps       1 ps                  0 ps
latest path of the estimate            fill queue            tag unit compare
                                                             to fresh[2]
worst tag-unit endpoint, ideal         -128.6 ps (queue)     -104.2 ps (queue)
worst fresh endpoint, ideal            -69.5 ps (fresh[7])   -87.3 ps (fresh[15])
=====================================  ====================  ====================

The worst fresh path runs from from_queue_fresh through the line multiplexer
and the compare with the lines in decision, and the reservation and turn
registers are not on it. It is 17.8 ps longer after this synthesis, which
maps the compare differently. Layout was not run, so the routed slack of the
top (+14.4 ps in R09) is not known for this change.

5 Model
=======

The pipeline model now decides a refused head again two cycles later, as
the RTL does, and carries the reservation, the turn and a grant-wait counter.
It takes up to three lanes. The two-lane run of ``make model`` checks the
reservation (the reserved lane is always granted at its next decision).
``make model THREADS=2`` passed: wb_messages 14,556,702 states in 149 s and
tag_pipeline 5,805,466 states in 460 s, against 3,831,073 states in 143 s
before. With three requests in flight the pipeline model still had 5,783,202
states, so the four in flight were kept, and the run stays above the five
minutes that a model run is allowed. Runs of the unfixed model
with three lanes and the grant-wait invariant found no counterexample within
five minutes: 3.55 million states in 284 s with three line indices, and 6.84
million in 230 s with the program cut to one FLUSH and res_tready held high.
A run restricted to lanes that never idle found none in 150 s either, and
the fixed three-lane model was not run to its end. The bound is therefore
checked by the unit bench only, and the model's three-lane case remains
open.

6 Not run
=========

Coverage, mutants, the gate-level runs and layout were not run. The bound
assumes that the eviction which the lane on turn needs is not held back by a
recent grant into the oldest line or by a word conflict, and no run was made
to find the longest wait under those conditions.
