.. ============================================================================
.. r12_revision_b_function.rst : revision B specified, modelled and tested
.. ============================================================================

=========================================
R12 Revision B in the specification and benches
=========================================

1 Cause
=======

The two late changes existed only as patches (record R11). The interface
specification did not describe revision B, the reference model and the
benches followed it only through lines in the patches, and none of the
directed tests named in the late change had been written. The partial-flag
patch had also gone stale: it no longer applied after STATUS.COUNT_ERR took
bit 11, and ``make rev-b`` failed with three rejected hunks in ``reg_file.v``
and four in the bench files.

::

    patching file rtl/reg_file.v
    Hunk #1 FAILED at 162.
    3 out of 3 hunks FAILED -- saving rejects to file rtl/reg_file.v.rej

2 Fix
=====

The interface specification gains section 9, revision B. A zero count writes
+0.0 in the cycle that takes its count entry, counts in ROWS, and follows the
write-buffer rules like any row result. STATUS bit 10 becomes PARTIAL, a
sticky W1C flag set by every line that leaves the write buffer partly valid.
It is set whatever COUNT_EN holds, and COUNT_CLEAR leaves it alone. The core
reset clears it and a fabric reset alone keeps it. A set meets a clear in one
cycle and wins, as section 6.2 already states for the error flags, so the set
of the patch was kept.

The reference model and both benches select revision B with the define
``REVISION_B``, which the copy's design files carry (``eco/revision_b_bench.patch``).
Without it every run behaves as before. With it the model expects +0.0 for a
zero count, and the flag, which the model cannot time, is set by the top bench
for every partial beat that it receives, so ``check_flags`` compares STATUS bit
10 after traffic has stopped. The allocation-order case and the partition
bench's partial line now take a padding count where revision A used a zero
count to leave a word empty. The partition bench expects one row per grant in
its zero-count steps, because a zero count now takes a result slot.

The directed tests run inside existing runs when the define is set, so
revision B keeps its twelve runs. Each can also be run alone by name.

=================  ============  =================================================
Test               Run           Checks
=================  ============  =================================================
zero_rows          flush         a zero at each of rows 0 to 15 of a 16-row block
                                 and 0 to 31 of a 32-row block, runs of 2 to 5
                                 zeros between rows of one and more entries, a
                                 lane of zeros only, blocks of zeros alone, zeros
                                 before padding, ROWS and ENTRIES_RETIRED, and 32
                                 zero rows no slower than 32 one-entry rows
partial_causes     wbuf          none for full lines (with zero counts in them),
                                 STOREs and an empty FLUSH, then one eviction
                                 each for a full buffer, a word already valid and
                                 FLUSH (with COUNT_EN low), and COUNT_CLEAR
                                 keeping the flag
partial_clear      regs          a STATUS clear in the cycle of a new eviction,
                                 one cycle before and after
flag_core_reset    core_reset    flag set, core reset alone, flag reads 0, and is
                                 set again after the reset
flag_fabric_reset  fabric_reset  flag set, fabric reset alone, flag still reads 1
=================  ============  =================================================

The meeting cycle of ``partial_clear`` is not visible at the ports. The test
starts each trial at a core_clk edge with the same hclk phase, so that a
register write reaches the core in the same cycle each time, and moves a FLUSH
that evicts one partial line across it one cycle at a time. A first sweep
writes COUNT_CLEAR, which loses to an event in its own cycle, so
PARTIAL_EVICTIONS reads 1 only from the cycle after the meeting. A second
sweep around that point writes the STATUS clear, and the flag must read 1 from
the meeting on. The test assumes that the two writes take the same path to the
register block, which they do in the RTL.

::

    delay 12: PARTIAL_EVICTIONS after COUNT_CLEAR 0, STATUS bit 10 after its clear 0
    delay 13: PARTIAL_EVICTIONS after COUNT_CLEAR 0, STATUS bit 10 after its clear 1
    delay 14: PARTIAL_EVICTIONS after COUNT_CLEAR 1, STATUS bit 10 after its clear 1

3 Results
=========

The results of the runs are given in the following table.

============================================  ====================  ====================
Run                                           Revision A            Revision B
============================================  ====================  ====================
top bench, Verilator, 12 runs                 12 pass               12 pass
top bench, four-state simulator, 12 runs      12 pass               12 pass
partition bench, 3 tests x 10 seeds           30 pass               30 pass
new tests, built with REVISION_B              5 of 5 fail           5 of 5 pass
new tests alone, four-state simulator         not run               5 of 5 pass
reset X check (``make xprop``)                not rerun             pass
partial_clear on a flag whose clear wins      n/a                   fails
============================================  ====================  ====================

Each new test fails on revision A's RTL at its first check of the change.

::

    FAILS on revision A: zero_rows: BENCH FAIL: [930.0 ns] zero_rows: packet 0: 720 words received, 768 expected
    FAILS on revision A: partial_causes: BENCH FAIL: [370.0 ns] partial_causes: packet 0: 112 words received, 128 expected
    FAILS on revision A: partial_clear: BENCH FAIL: [9919.0 ns] partial_clear: clear in the same cycle as an eviction: STATUS bit 10 reads 0
    FAILS on revision A: flag_core_reset: BENCH FAIL: [324.0 ns] flag_core_reset: partial line before the reset: STATUS bit 10 reads 0, expected 1
    FAILS on revision A: flag_fabric_reset: BENCH FAIL: [324.0 ns] flag_fabric_reset: partial line before the reset: STATUS bit 10 reads 0, expected 1

Run past its first failure (``+verilator+error+limit+1000``), ``partial_causes``
on revision A also fails each cause alone.

::

    partial_causes: full buffer: STATUS bit 10 reads 0, expected 1
    partial_causes: own word already valid: STATUS bit 10 reads 0, expected 1
    partial_causes: FLUSH with counting off: STATUS bit 10 reads 0, expected 1

On revision B, 32 zero rows took 74 cycles from COMPUTE to the last beat, as
32 one-entry rows did (48 on revision A, which writes nothing for them). The
twelve Verilator runs of revision B took 8.0 s together.

4 Runs
======

The figures come from the following commands, run in the worktree.

::

    make bench-verilator THREADS=2
    make bench-sim THREADS=2
    cd tests/unit/lane && make test
    make bench-rev-b THREADS=2
    make check-rev-b-tests THREADS=2
    make bench-bad-clear THREADS=2
    build/bench_rev_b_on_a/verilator/Vtb_stack_vpu +test=partial_causes +period_ns=0.909 +verilator+error+limit+1000
    cd build/rev_b && make lint && make xprop THREADS=2

The new tests alone in the four-state simulator were run in ``build/rev_b``
with the command of ``tools/bench.mk``, ``+define+REVISION_B`` and
``+test=NAME`` for each of the five names.

5 Not checked
=============

The sign-off command was not run on revision B, so its coverage, mutant and
gate-level checks have not seen the new tests or the define. The one-cycle cost of a zero row is checked only as a block's span
against one-entry rows, at the ports. The partial flag's model follows the
result port, so a check made while lines wait in the drain would not be exact,
and the tests read the flag only once traffic has stopped. The four-state
runs of the new tests alone, and the reset X check, were made on revision B
only (revision A's RTL is unchanged).
