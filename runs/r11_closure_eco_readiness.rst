.. ============================================================================
.. r11_closure_eco_readiness.rst : late changes as patches, gates and spares
.. ============================================================================

=========================================
R11 Readiness for the late changes
=========================================

1 Cause
=======

The two late changes must each fit in 30 spare gates per level, with no
instance added, moved or resized. Read against revision A as of 29fb757, the
RTL was not ready for either.

Zero-count rows. The sequencer forms a row-end token for a zero count and
drops it at issue, but the gather stages loaded ``g2_row_end`` to
``g4_row_end`` and the payload that carries the line index only when
``g1_valid`` to ``g3_valid`` was set, and ``math_row_end`` was
``g4_valid && g4_row_end``. A token without an entry therefore died at G2.
A zero-count row also waits for a result slot without taking one, so its
grant would step the slot count below zero. Both were shown on the patched
RTL of revision B (section 4): with the G2 stage of 29fb757 the lanes never
finish, and without the slot reserve the count wraps.

::

    no_gather  backpressure: end of test: no completion after 60000 cycles
    no_reserve lane_results.v:152: Assertion failed in tb_stack_vpu.dut.u_group0.g_lane[0].u_lane.u_results

STATUS bit 10. In the top's synthesized netlist of 559d746 the read word's
bit 10 (``u_regs.u_handshake.ack_rdata[10]``, core_clk) and ``hrdata[10]``
(hclk) exist, because bit 10 of the counters passes through them. The write
data's bit 10 (``u_regs.u_ahb.req_wdata[10]``, hclk) is gone, since nothing
reads it, and only bits 0, 1, 8 and 9 remain. ``status_write`` was no net of
its own, although the comment in ``reg_file.v`` said a metal change would
connect to it.

2 Fix
=====

Revision A now carries the row end as its own token: ``g1_row_end`` to
``g4_row_end`` reset and move every cycle, the payload moves with either
token, and ``math_row_end`` is ``g4_row_end``. The clock enable needs no term
for it, because a row end without an entry has already taken a result slot.
The row-end token, the slot reserve, the sequencer's ``consume`` and the
STATUS decodes (``status_select``, ``status_write``) and read word keep their
nets through synthesis. In revision A a row end still always comes with an
entry, so its function is unchanged. Register counts are unchanged too
(19,968 in the partition and 11,483 at the top), and three row-end flops
per lane change from enable to reset form.

The changes are two patches on a copy: ``eco/zero_count.patch`` and then
``eco/partial_flag.patch``. The first makes ``entry_zero_row``
(``consume && current_zero``), which is ORed into the row-end token and the
slot reserve. The second adds ``partial_flag``, set by ``partial_seen``,
cleared by a STATUS write with bit 10 set and by the core reset, and read in
STATUS bit 10. A partial eviction in the same cycle as the clear leaves the
flag set, as for the two error flags. Each patch carries the lines of the
reference model and bench that it needs (a zero count expects +0.0, and
STATUS bit 10 follows the partial beats).

3 Gates and flops
=================

The gates were counted by mapping each change's logic, written on the nets
that revision A's netlist holds, onto the spare masters alone. Registers give
only QN there. The flops were counted by comparing register names in the
netlists of revision A and B. The counts are given in the following table.

==========  ================  ==========================  ================  ======
Level       Change            Gates                       Flops             Total
==========  ================  ==========================  ================  ======
lane_group  zero count        12 NAND2, 12 INV            none              24
lane_group  partial flag      none                        none              0
stack_vpu   zero count        none                        none              0
stack_vpu   partial flag      7 NAND2, 1 NOR2, 6 INV,     1 core_clk,       15 + 2
                              1 OAI22                     1 hclk
==========  ================  ==========================  ================  ======

The zero count takes 6 gates a lane (an AND and two ORs as NAND2 and INV),
not the single gate that the plan expected. Of the partial flag's gates, 5 on
hclk load the spare write-data flop as the other bits are loaded, and 10 on
core_clk build the flag and add it to the read word. Before the nets were
kept, the same mapping gave 27 gates at the top (22 on core_clk, with the
address decode rebuilt from the request's flops). The zero count was not
counted on 29fb757; there the slot reserve and the token are merged into the
count's and the G1 stage's logic.

Whole-level synthesis gives the register difference exactly but not the
gates, because a second build of the same logic differs by more than the
change.

==========  ===========  ===========  ===========  ==========================
Level       29fb757      Revision A   Revision B   Registers A to B
==========  ===========  ===========  ===========  ==========================
lane_group  92,448       91,691       91,842       none
stack_vpu   50,883       50,837       50,894       + req_wdata[10], partial_flag
==========  ===========  ===========  ===========  ==========================

The synthesis estimates of the clock margin are 7 ps for 29fb757 and 4 ps for
revision A in the partition, and 1 ps and 0 ps at the top, with the latest
paths in the arithmetic and the drain. The changed logic is in none of the
worst 20 paths of either level.

4 Spares in reach
=================

The spares were read from the routed layouts of 559d746 (revision A before
this record's change; the kept nets are not in them, but the flops that each
cone joins are). The check shares the spares out to the cones, nearest first,
and counts only those within 40 um of a cell of the cone. Every kind was found
within 20 um, as the following table gives.

==========  =====================  ==================================  ===========
Level       Cone                   Needed                              Farthest
==========  =====================  ==================================  ===========
lane_group  zero count, lane 0     3 NAND2, 3 INV                      4.0 um
lane_group  zero count, lane 1     3 NAND2, 3 INV                      6.6 um
lane_group  zero count, lane 2     3 NAND2, 3 INV                      6.7 um
lane_group  zero count, lane 3     3 NAND2, 3 INV                      9.9 um
stack_vpu   partial flag, core     6 NAND2, 4 INV, 1 core_clk flop     9.5 um
stack_vpu   partial flag, hclk     1 NAND2, 1 NOR2, 2 INV, 1 OAI22,    19.3 um
                                   1 hclk flop
==========  =====================  ==================================  ===========

The partition holds 306 of each gate kind and 88 flops on each clock, and the
top 586 and 293. Near the register block there are 10 core_clk and 8 hclk
spare flops within 40 um, and 38 or more of NAND2 and INV near each lane. The
spare mix was left as it is.

::

    ok    partial_flag hclk        ff_hclk  need  1,   8 free within 40 um, farthest taken 2.7 um (spare_16_ff_hclk)
    ok    zero_count lane 3        inv      need  3,  44 free within 40 um, farthest taken 9.9 um (spare_54_inv_2)

5 Runs
======

The figures come from the following commands, run in the worktree with
``FLOW_HOME=/opt/orfs/flow``.

::

    make -f tools/tools.mk synth-lane_group synth-stack_vpu THREADS=4
    make rev-b
    cd build/rev_b && make -f tools/tools.mk synth-lane_group synth-stack_vpu THREADS=4
    make eco-cones
    LEVEL=lane_group FLOW_BUILD=/work/main/build/lane_group openroad -no_init -exit scripts/eco_reach.tcl
    LEVEL=stack_vpu FLOW_BUILD=/work/main/build/stack_vpu PARTITION_BUILD=/work/main/build/lane_group \
        openroad -no_init -exit scripts/eco_reach.tcl
    make bench THREADS=2
    make xprop
    cd build/rev_b && make bench THREADS=2 && make xprop
    cd tests/unit/lane && make test

The bench passed 12 of 12 runs in both simulators on revision A and on
revision B, the reset X check (``make xprop``) passed on both, and the
partition bench passed seeds 1 to 10 on revision A. The
two faults of section 1 were built from the revision B copy with the G2
stage of 29fb757 or without ``entry_zero_row`` in the reserve, and run with
``+test=backpressure`` and ``+test=random +seed=1``, which all failed.
``check-eco-faults`` fails on a patch applied twice, and the zero-count patch
fails on the files of 29fb757 (two hunks). ``check-eco-reach-faults`` fails
on a cone that asks for 200 XOR2 spares.

6 Not checked
=============

No layout was built from revision A as changed here, so its partition slack
(+42 ps at the slow corner before) is known only from the synthesis estimate,
and the kept nets and the new reset form of the row-end flops are not yet in
a routed database. Equivalence and the scan stitch were not run on the new
netlists. The partition bench and the directed revision B tests (zero counts
at every position, partial evictions by cause, a clear against a new
eviction, each reset alone) were not written, and the interface
specification does not yet describe revision B. The cone counts assume that
the ECO stage uses the kept nets by name and the flops' QN pins, and do not
include buffers for the routes.
