.. ============================================================================
.. r11_closure_mutants.rst : partition mutants and coverage at a release
.. ============================================================================

=============================================
R11 Partition mutants and coverage at release
=============================================

1 Cause
=======

The partition's mutant check of R10 passed only with its extra bench, which
a release run does not count. The partition's bench was then the top's
bench, run where the partition stands (``tb_stack_vpu`` with instance
``dut.u_group0``), and by it alone the check caught 24 of 30 (bar 26).
The two mutants that only the extra bench caught are the slot wait of a
zero-count row:

::

    4,all,caught,tb_lane_group.seed=1,"rtl/lane_sequencer.v:233: g_lane[3].u_lane.u_sequencer.prefetch_zero[0] stuck at 0 ..."
    22,all,caught,tb_lane_group.seed=1,"rtl/lane_sequencer.v:162: g_lane[0].u_lane.u_sequencer.prefetch_zero[1] stuck at 0 ..."

The wait is a rule of the partition (partition document, section 2). At the
top it shows only as an earlier fill_count_free or bank release, which the
interface specification leaves free, so no test of the top's ports may
catch these mutants. The bench that drives the write-buffer grants is the
partition's own, and it is the right bench for the partition.

The partition bench alone did not reach the bars either. Run with the
check's own build against every counted mutant, it caught 17 of 30: its
values were small integers, so the multiplier, rounding and special-value
mutants (0, 1, 2, 8, 15, 23, 24 and 25) survived, op_row was not checked
(6), no block had one row (97 in control logic), and no one-entry row met a
full result queue (95).

2 Fix
=====

The partition bench (``tests/unit/lane/tb_lane_group.sv``) is now the bench
of ``designs/lane_group.json``, and the extra bench entry is gone. The
bench's reference takes every row and register operation through the FP32
steps of the reference model (``tb/ref_model.sv``), so any values can be
used. Its runs are given in the following table.

======================  =====================================================
Run                     Content
======================  =====================================================
test=workload,seed=1    six dense blocks, 256 entries per lane, random FP32
seed=1, 2, 3            the mixed blocks, retire timing and slot-wait parts
test=fp,seed=1, 2       exact FMA vectors, SETI then STORE of every register,
                        dependent and near-path MADDs, rows of special
                        values, accumulated near-path rows, a one-row block
======================  =====================================================

Every run now counts each lane's op_row pulses against the rows planned.
The slot-wait part has a seventeenth one-entry row behind the sixteen that
take every slot, so a row with entries that does not wait is caught as well
as a zero-count row (the first grant must pass exactly one row). Neither the
RTL nor the layout changed.

3 Runs
======

``signoff run signoff/lane_group.toml --only bench,coverage,mutants -j 4
--out build/check_mut_lg2`` on the bench of commit 04a9984 passed:

::

    PASS  bench        10 of 10 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 518 s
    lines     100 % (at least 90), 721 of 721 covered
    branches  99.155 % (at least 90), 352 of 355 covered
    all       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The same command on commit 29fb757 (``--out build/check_mut_lg``), before
the change, gave the figures in the first column of the following table.

==================================  ======================  ==================
Figure                              Before (29fb757)        After (04a9984)
==================================  ======================  ==================
Mutants, all, release bench         24 of 30 (top's bench)  26 of 30
Mutants, all, with extra bench      26 of 30                no extra bench
Mutants, control, release bench     19 of 20                19 of 20
Lines, release bench                100%                    100%
Branches, release bench             99.2%                   99.2%
==================================  ======================  ==================

The three branches left are the same in both, conditional arms of
``fp_add_round`` at lines 76, 135 and 137.

4 Survivors
===========

The four survivors of the all draw are 5, 14, 20 and 29, and 102 in
control logic (x RAM enable stuck at 1), as in R10.

Survivor 5 (``g4_dest[3]`` stuck at 1, pin A of the ``$mux`` of
``if (g3_valid)`` at rtl/lane_gather.v:271) acts in the hold arm of the G4
destination register. It sets bit 3 only at an edge where g3_valid is low,
which is the edge that loads g4_valid low, so math_rd is wrong only while
math_valid is low. A SETI followed at once by a STORE cannot show it,
because the SETI's own G4 cycle has g3_valid high: the fp runs write every
register with SETI and store it with the next operation, and the mutant
survives them. lane_math carries the destination to out_reg_rd without an
enable, and the register file writes only with out_reg_valid. A proof of
that step (``tests/formal/mutant_proof.sh idle_rd``: lane_math against a
copy whose in_rd is free while in_valid is low, out_reg_rd compared only
with out_reg_valid) reached its 40-minute limit under PDR without a result,
so survivor 5 rests on this reading. Compared in every cycle, the same
miter fails at step 6, because out_reg_rd follows an idle destination.

Survivors 20 and 29 were proved equivalent on the fused-add pair
(``make formal-mutants``). The miter holds ``fp_add_align`` and
``fp_add_round`` twice, the second copy mutated, with all inputs free but
the product's bit 47, which lane_math always sets (both mantissas carry
their hidden bit, and M3 shifts a product below 2 up by one). It asserts
equal results, exponent choices and near-path flags, and equal near-path
counts on the near path, where alone lane_math reads them. The design has
no state, so the one-step proof covers every input:

::

    round_near_path   SBY [proof] DONE (PASS, rc=0)
    lzc_count_8       SBY [proof] DONE (PASS, rc=0)
    round_underflow   SBY [proof] DONE (FAIL, rc=2)

The last is mutant 1 (``'~underflow'`` stuck at 1), which the fp runs
catch, in the same miter. Proofs of both survivors on the whole of
lane_math (``tests/formal/mutant_proof.sh``, engine PDR) ran for about 19 minutes
without a result and were stopped. The same whole-lane_math miter with
mutant 1 failed at step 7.

Survivor 14 (the lane clock gate's test pin stuck at 1) clocks lane 0 in
every cycle. No test that shows it was found, and it was not proved.

The bars are met without a pending row, so signoff/pending is unchanged.

5 The top
=========

``signoff run signoff/stack_vpu.toml --only bench,coverage,mutants -j 4
--out build/check_mut_top`` on commit 04a9984 passed, with lines at 100%
and branches at 99.6%:

::

    PASS  mutants      2 of 2 items passed, 1123 s
    all       93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    control   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Its two survivors of the all draw are 21, the count RAM's write enable
stuck at 1 in lane 0 of ``u_group2`` (rtl/sram_64x28.v:14, at the macro's
we_in), and 25, bit 1 of ``{1'b0, written} + 2'd1 + {1'b0, taken}``
inverted in ``lane_ok_written`` of the fill unit (rtl/fill_lane_state.v:68).
In control logic 95 (the arrival write of ``prefetch_zero`` stuck off in
``u_group0``) and 99 (``ram_read_pending`` stuck at 0 in the sequencer's
activity term in ``u_group1``) survive. None of these was examined further.

6 Not run
=========

The partition's gate-level runs, power and IR drop now take the partition
bench, and the power its workload run, in place of the top's workload.
None of these was run with it, nor a whole or release run of either level.
