.. ============================================================================
.. r17_wait_states.rst : register wait states after the core reset repair
.. ============================================================================

===============================================
R17 Register wait states after the reset repair
===============================================

This record gives the repair of the register access's wait states (RTL
commit dcae3c7), its test, and the top's rebuild and the whole sign-off runs
of both levels in both revisions.

1 Cause
=======

The repair of record R16 (commit 6cbb172) performed the access in the cycle
that saw the request and raised the acknowledge one core_clk cycle later,
through reg_handshake's held register. Where that cycle crossed an hclk edge,
the acknowledge reached the slave one edge later, beyond the bound of the
interface specification, section 6.1, with k = ceil(3 Tcore / Thclk). The
specification's k had been raised to floor(4 Tcore / Thclk) + 1 to match. At
the rated clocks both give k = 2, so the rated bounds (5 and 7) held.

2 Repair
========

The core side performs the access and raises the acknowledge, with its error
bit, at the same edge again, as before 6cbb172. The refusal on either view of
the core reset and the slave's single sample at the deciding edge stay. The
held cycle was not needed for the response rule of section 7.1:

* A reset that falls more than two core_clk cycles before the access edge e
  is seen by the core side's own copy, which refuses the access.
* A reset that falls within the two cycles before e can reach the registers
  unseen by the core side. It lasts at least four core_clk cycles, so it
  rises after e + 2 Tcore, and the hclk-side synchronizer, which releases on
  the second hclk edge after the rise, still holds it when the slave's first
  acknowledge stage takes the acknowledge. The slave answers ERROR, unless
  the reset reaches that stage later than the acknowledge does. Then it fell
  within the reset path's delay of that edge, which is after the edge two
  cycles before the decision, where section 7.1 lets a reset clear an OKAY
  write. The constraints bound core_rst_n's path to the synchronizer's reset
  pins to 1,818 ps. From there one flip-flop's reset arc and a wire lead to
  the slave's first stage, which no constraint bounds, so that the whole
  path stays under one hclk period at 400 MHz is argued, not checked.
* A reset that ended on the core side before the access but still holds the
  hclk side at the decision is refused through u_hup_sync, as in R16.

This is argued from the RTL and tested by the sweeps of section 3, not
proved. The wait-state bound follows from the handshake's path, which is the
one of the RTL before 6cbb172, and is tested at four ratios.

3 Tests
=======

The register block's unit bench (``make unit-reg-block``) gained reads of ID
held to the bound. Before each access core_clk's phase is moved at random by
a one-shot delay of one of its edges. 60 single reads are offered 20 to 27
hclk cycles after the previous transfer, with its acknowledge fallen (at most
3 + k wait states), and 60 groups of three reads back to back (the first at
most 3 + k, the others 3 + 2k). The short core reset sweeps take the same k
for their bound (3 + 2k, one more for ERROR).

The most wait states seen, on the RTL before the repair (commit a082f23) and
after it:

=================  ===  ================  ================  =============
core_clk, hclk     k    Fallen (bound)    Following         Failed checks
                                          (bound)           before
=================  ===  ================  ================  =============
400 MHz, 400 MHz   3    7 -> 6 (6)        10 -> 9 (9)       240
500 MHz, 400 MHz   3    7 -> 6 (6)        10 -> 8 (9)       28
333 MHz, 400 MHz   4    8 -> 7 (7)        12 -> 11 (11)     149
1.1 GHz, 400 MHz   2    5 -> 5 (5)        7 -> 7 (7)        0
=================  ===  ================  ================  =============

Before the repair the bench fails 417 checks, all of these reads. After it
the bench passes, with the short core reset sweeps and the stopped-hclk
writes:

=================  ============  ======  =====  ====  ==============
core_clk           hclk          Writes  ERROR  OKAY  OKAY, cleared
=================  ============  ======  =====  ====  ==============
1.1 GHz (910 ps)   400 MHz       100     86     14    0
1.1 GHz            100 MHz       400     236    164   0
1.1 GHz            25 MHz        320     167    153   0
600 MHz            400 MHz       300     146    79    75
250 MHz            400 MHz       600     337    113   150
100 MHz            400 MHz       700     481    82    137
=================  ============  ======  =====  ====  ==============

Writes cleared by a reset after the edge two cycles before the decision are
more frequent at the slower ratios than in R16 (75 against 50 at 600 MHz),
because the acknowledge comes one core_clk cycle earlier. All 40 stopped-hclk
writes ended with OKAY and landed. The top bench's twelve runs pass,
core_reset with its windows.

4 Layout and sign-off
=====================

Only the top's inputs changed. The partition's synthesis ran again, since
its inputs' hash covers every RTL file, and gave the same netlist, so its
layout stages were not redone. The top was rebuilt from synthesis to GDS at
commit dcae3c7, at eight threads. The flow's final report read setup
+22.7 ps and hold +13.4 ps, with no router violation and no antenna.

The top's whole run of revision A (``signoff run signoff/stack_vpu.toml -j 8
--record``, 66 minutes) gave SIGNOFF PASS, 29 checks passed:

=====================================  =============================================
Figure                                 Top, revision A
=====================================  =============================================
Setup at SS (func)                     +19.6 ps, scan_lockup_top_7 to spare_0_ff_core/SI
Hold, worst (FF, every mode)           +1.9 ps, fill_tdata[394] to u_fill.wr_data[394]
Shift setup at SS                      +221.2 ps
Clock arrival (core_clk, SS)           444 ps mean; port skew 18.1 ps
Power (TT, workload)                   611.9 mW
IR drop                                VDD 1.05%, VSS 1.15%
Mutants                                29 of 30; control 19 of 20
Coverage                               lines 99.86%, branches 99.30%
Goals                                  resident 15.72, stream 7.51, die 244,560 um2
Cells                                  52,948 synthesized
=====================================  =============================================

The mutant draw on the new RTL holds survivors 20 (a count RAM's write
enable) and 97 (the sequencer's skip condition), as before. R16's control
survivor 110 is not in this draw. The run's figures were written to
``runs/signoff.csv`` by ``--record`` and then discarded by a reset of the
checkout before they were committed; they were written again from the run's
``report.json``, to six significant digits as the record step writes them.

The partition's whole run of revision A (``signoff run
signoff/lane_group.toml -j 6 --record``) gave SIGNOFF PASS, 28 checks
passed, with every figure of R16 (setup +31.2 ps, hold +6.6 ps, 137.3 mW,
IR 0.82%, mutants 26 of 30 and 16 of 20, coverage 100% and 99.2%), as its
layout is the same.

The project's scripts on the same layouts: flat timing passes every mode at
both corners (slow setup +24.8 ps, hold +26.3 ps, shift +211.0 ps; fast
setup +189.1 ps, hold +5.0 ps; core_clk insertion 422.8 to 479.5 ps, skew
56.7 ps); the layout check (SLVT 11.5% of 74,641 cells, spares 6.50% of the
cell area, farthest cell 14.0 um), the route check and the scan shift of
every chain pass at both levels. ``make ir-sum``: VDD 1.864%, VSS 1.886%.

Revision B was laid out again on this build by the ECO stage at both levels.
The top's stage took the flops of spare cluster 45 (spare_45_ff_hclk and
spare_45_ff_core, cluster 48 on the build of R16), so the constraint patch,
the crossing entry and the integration notes name them (commit 114726b). Its
first whole run failed the electrical check on one pin:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 813 s
           fail slew/func/SS: 1 pins over; worst spare_44_nand2_0/A 0.3601 ns (at most 0.32)

The flag cone's NAND2 that takes the core reset had landed 160 um west of the
reset's bound pin, u_core_rst_sync.u_bypass, an OA22x2 with its own repair
buffers nearby. The ECO stage now reads ``eco/cones/LEVEL.repeat``, which
names bound inputs to be repeated by spare buffers placed on the line from
the driver to the cone, and the top repeats the core reset once, on
spare_80_buf_0 halfway (commit 5fd8250). The ports file, which placement
reads, did not change, so revision A's layout is the same. The top then uses
8 NAND2, 1 NOR2, 7 INV, 1 OAI22, 4 buffers and 2 flops (23 of 30, clusters
36, 37, 44, 45 and 80), the partition the same 24 gates as before, with no
router violation at either level. The XOR of revision B's GDS against
revision A's is empty on the 42 layers below V1 of the partition and the 43
of the top.

The whole runs of revision B, each with ``-D revision_a=build``, since the
layouts of revision A are in ``build/``. A first partition run without it
failed the frozen check (no file under ``build/rev_a``) and the goals that
read its figures, and was made again.

==============================  ====================================  ======  =======
Run                             Verdict                               Setup   Hold
==============================  ====================================  ======  =======
lane_group, revision B          SIGNOFF OPEN, 28 passed; frozen M1    +17.3   +6.6
                                open
stack_vpu, revision B, first    SIGNOFF FAIL, 27 passed; electrical   +19.6   +1.9
                                failed, frozen M1 and levels open
stack_vpu, revision B           SIGNOFF OPEN, 28 passed; frozen M1    +19.6   +1.9
                                and levels open
==============================  ====================================  ======  =======

Slacks are in ps, setup at SS and hold at FF. The frozen M1 item is the
``tool:`` row of ``signoff/pending`` at both levels (37 changes at the top,
44 in the partition, all V1 vias new on M1 pins), still failing under
signoff 1.6d; the top's levels item reads the partition's revision B report
as open on that row. Placement, pins, outline, base layers and V0 passed the
frozen check at both levels, with no cell added, moved or resized. The top's
revision B drew 612.0 mW with IR drop 1.15% (VSS), mutants 29 of 30 and 20 of
20 on revision B's RTL; the partition's 137.3 mW with IR drop 0.82%, mutants
27 of 30 and 16 of 20.

The figures of this record are in ``runs/signoff.csv``.

5 Not checked
=============

* The agreement of the response with the core side is argued in section 2
  and tested in RTL simulation, and not proved. The simulation has no
  metastability, and the delay of the hclk-side core reset's path from the
  synchronizer to the slave's first stage is not bounded by a constraint.
* The wait-state bound is tested at four clock ratios, not at every ratio.
* With hclk stopped, all 40 writes ended with OKAY in simulation, so the
  refusal that a later hclk-side release would cause is not exercised.
* No gate-level run of the unit bench was made; sign-off's gate simulation
  runs the top bench on the final netlist.
* The scan_en gap of the integration notes (2.2 ns) was measured on the top
  of record R15 and not again on this build.
* The top's revision A figures in ``runs/signoff.csv`` were written from the
  run's report, not by its record step (section 4).
