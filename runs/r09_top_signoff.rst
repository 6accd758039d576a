.. ============================================================================
.. r09_top_signoff.rst : whole sign-off run of the rebuilt top
.. ============================================================================

=====================================
R09 Whole sign-off of the rebuilt top
=====================================

1 Build
=======

Both levels were built from commit 16fcd2c, whose flow is that of 1f3917b:
the partition's layout is the one of record R08 (the same GDS), and the top
was routed again with the partition's abstract that gives its pin wires to
its pins. The top's DEF is the one that the trial of R08 and the clean clone
of f13ad59 gave (the same content). The flow read setup +8.2 ps and hold
+12.1 ps on the top, with no router violation. The top's layout check gives
SLVT 7.3% of 73,946 cells, spares at 6.75% of the cell area with every cell
within 14.9 um of one, and no wire above M7.

2 Whole run of the top
======================

``signoff run signoff/stack_vpu.toml --record -j8`` ran alone on the top
in 2 hours 10 minutes (its DRC took most of it). Beside it ran one check of
the partition's mutants (section 4) and the project's own checks of the top
(section 3). The verdict is OPEN, with 27 checks passed and the two checks
that signoff/pending lists open:

::

    PASS  slack        63 of 63 items passed, 1406 s
    PASS  lvs          7 of 7 items passed, 2606 s
    PASS  ir           2 of 2 items passed, 3817 s
    PASS  routing      6 of 6 items passed, 5024 s
    PASS  drc          3 of 3 items passed, 7783 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail lane_group: build/signoff/lane_group/report.json says OPEN
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_resident_nnz_per_cycle: 15.27 (at least 15.5)
    SIGNOFF OPEN stack_vpu (not signed off): 27 passed; open: levels, goals

The other checks that passed are lock, size, design, structure, placement,
bench, crossings, coverage, equivalence, gate-level runs, grid,
parasitics, electrical limits (19 of 19), corners, macros, RTL, power,
mutants (28 of 30 and 18 of 20 in control logic), exceptions, clocks,
constrained and sdc. The routing check, which found 3,000 end-of-line
faults against the old abstract in R08, passed all six items.

The worst slack of each mode and corner is given in the following table
(ps; TNS is 0 wherever setup is met).

==========  ========  ==========  ==========  ==========  ==========  ==========
Level       Mode      Setup SS    Setup TT    Setup FF    Hold SS     Hold FF
==========  ========  ==========  ==========  ==========  ==========  ==========
stack_vpu   func      +14.4       +131.7      +182.9      +37.2       +9.5
stack_vpu   capture   +14.4       +131.7      +182.9      +37.2       +9.5
stack_vpu   shift     +200.8      +271.2      +308.4      +37.2       +9.5
==========  ========  ==========  ==========  ==========  ==========  ==========

Hold at the typical corner is +23.1 ps in every mode. The top's clock
reaches its own registers at 419 ps (core_clk) and 435 ps (hclk) at the
slow corner, with 66.9 ps of skew and 21.9 ps of port skew; the clock slew
is at most 30.2 ps. The static drop is 0.91% on VDD and 1.10% on VSS, the
latter at a leaf clock buffer by the south edge. The workload's power is
539 mW, of which the SRAMs take 510 mW. The slacks, the power and the drop
are estimates, because they rest on the SRAMs' typical-only models, and the
slacks also on the partition's timing view. The run wrote the top's 22 rows of
`runs/signoff.csv`.

3 Project checks on the same layout
===================================

===============================  ===========================================
Check                            Result
===============================  ===========================================
IR drop, levels added            VDD 1.655%, VSS 1.767% (limit 3%): passed
Flat timing, slow corner         setup +9.1 ps, hold +36.3 ps, shift setup
                                 +190.3 ps: passed
Flat timing, fast corner         setup +197.5 ps, hold +7.5 ps: passed
core_clk insertion, flat (SS)    388.4 to 464.5 ps, skew 76.2 ps over
                                 92,017 pins: passed (650 ps, 120 ps)
Flat-timing bad inputs           all six fail as they must, the two new
                                 ones among them
Scan shift, top                  all nine chains shift (11,489 or 11,490
                                 cycles, 699 on hclk)
Equivalence, top                 routed netlist equal to the RTL
Route check, top                 0 router violations, flow slack +8.2 ps
                                 and +12.1 ps
Layout check, top                all twelve items passed
===============================  ===========================================

The flat worst setup path runs from the port fill_tdata[170] to
u_fill.wr_data[170], where the port budget sets the arrival; sign-off's
own slack check of the top, which takes the same budget, reads +14.4 ps.

The two new bad-input cases of the flat-timing script give it port delays
with no reference to the top's registers (it fails with "func constraints
take no port reference from at_mean_arrival") and a reference clock that
clocks no register of the top (it stops with "no register of the top is
clocked by idle_clk").

4 Mutant proofs with more patience
==================================

Four survivors of the partition's mutant check (5, 14, 20 and 29) change no
output, by the reasons that signoff/pending gives, but the check's proofs
of them do not finish. A run of the mutant check alone with patience = 4
(the setting that multiplies the tools' time-outs) gave the same 24 of 30
with the same survivors in 10 minutes: each proof still ran under a limit
of 20 s of processor time. The setting was not kept.

5 CI
====

`.ci/run` on a clean clone of commit f74d516, with an empty HOME, passed
all 30 of its steps in 51 minutes.

6 Not run
=========

The partition's whole run was not repeated: its layout is the same GDS as
in R08, so its record stands, and its verdict stays OPEN on the mutant
count, which keeps the top's levels check open.
