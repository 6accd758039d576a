.. ============================================================================
.. r04_signoff_checks.rst : sign-off of the sources and the placed layouts
.. ============================================================================

==========================================
R04 Sign-off checks of sources and layouts
==========================================

1 Runs
======

These are the sign-off runs that CI makes, taken from runs of ``make ci`` on a
clean clone with the specification's limits beside it, at commit 0c11f55 and
again at 6d6d45a with the same verdicts. The whole of ``make ci`` took 28
minutes at 6d6d45a and ended with 15 steps passed and none failed. The
sources are checked with ``--only lock,design,bench,mutants`` and the placed
layouts with ``--early``. The verdicts are given in the following table.

==========  ========================  =========================================
Level       Run                       Verdict
==========  ========================  =========================================
lane_group  lock, design, bench,      PARTIAL: lock, design, bench pass;
            mutants                   mutants open (25 of 30, bar 26)
stack_vpu   lock, design, bench,      PARTIAL: all four pass; mutants 28 of 30
            mutants                   overall and 17 of 20 in control
lane_group  early, placed DEF         PARTIAL: lock, placement (taps),
                                      exceptions, constrained, sdc pass
stack_vpu   early, placed DEF         PARTIAL: the same five pass, with the
                                      partition timed by its slow view
==========  ========================  =========================================

The report lines of the partition's source run were:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 36 s
    OPEN  mutants      1 of 2 items passed, 293 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
            proved equivalent)

and of the top's:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 657 s

2 Diagnosis
===========

The first bench build inside sign-off failed: Verilator copied every test
task into one initial-block coroutine of about 223,000 lines, and the pragma
that kept the FP functions apart produced C++ that g++ rejected once the
output was split. The tests and the reference model's arithmetic are now
class methods, which Verilator keeps as separate functions, so the build takes
seconds. The early runs first failed their sdc item because neither
configuration gave budgets for the partition's ports or for the top's shift
mode and scan ports; both now do.

Seven mutants first survived at the top and seven at the partition. New fp
cases (products that round up to 2^-126, partial sums that cancel in the
reduction, MADDs whose only sticky bit is the product's last, and register
chains in which each source alone reads the previous result) caught four of
them. The partition's five remaining survivors are listed with their reasons
in the pending list: two cannot change an output (a rounding carry to
exponent plus two in an addition, a leading bit below 2^24 in the
product-above difference), and three change only timing or power.

3 Not run
=========

Coverage, gate simulation, equivalence and RTL checks, structure, crossings,
and every layout, timing and deck check wait for the routed layout.
