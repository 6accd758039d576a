.. ============================================================================
.. r14_eco_cones.rst : ECO cones cut from the patched RTL's synthesis
.. ============================================================================

=========================================
R14 ECO cones from the patched netlist
=========================================

1 Cause
=======

The functional patch of revision B must come from synthesizing the patched
RTL and mapping the changed cones onto spares, not from hand edits. The
cones of records R12 and R13 were Verilog written by hand from the two
patches, in terms of revision A's nets, and only their mapping onto the
spare masters was done by synthesis. They could not be cut from the patched
netlist as it was, because the patches changed the function of the kept
nets that the cones read: ``row_end_token`` and ``result_reserve`` took the
zero-count row, and the register file's read word took the flag in bit 10.

2 Method
========

The patches now keep each of those nets under its name with revision A's
function and put the change on a new kept net that takes its loads. The
nets are given in the following table.

==============  ===================================  =========================================
Change          Revision A's net, kept               New kept net and its loads
==============  ===================================  =========================================
zero count      ``row_end_token`` (each lane)        ``row_end_with_zero``, gather token
zero count      ``result_reserve`` (each lane)       ``reserve_with_zero``, result slot reserve
partial flag    ``u_regs.u_file.rdata[10]``          ``status_bit_10``, new port ``read_word``
==============  ===================================  =========================================

The patched RTL's function is unchanged. The units ``lane`` and
``reg_block``, synthesized from the patches of 15d5d57 and from these, are
equal register by register (``make eco-patches-equiv``). The same check on
revision A's RTL against the new patches fails, as it must, at the first
changed point::

    lane: EQUIVALENT (mode strict) (exit 0)
    reg_block: EQUIVALENT (mode strict) (exit 0)
    lane: NOT-EQUIVALENT (mode strict) (exit 1)
      first difference: u_gather.g1_row_end$_SDFF_PP0_:data in frame 1, differs-under-names

``scripts/eco_cones.py`` cuts each cone from the patched RTL's synthesized
netlist. The cut points are the objects that ``eco/cones/LEVEL.ports`` binds
to revision A's layout (kept nets, register pins by register name, and the
write-data port). Lines named ``patched`` in the same file give the objects
of the patched netlist that stand for the cone's outputs (the new kept nets,
the data pins of the two new registers), for the outputs of those registers,
and for the top's reset. The reset stays bound to revision A's synthesis
net ``_014536_``, and in the patched netlist it is found as the inverse of
the reset synchronizer's bypass output (``u_core_rst_sync.u_bypass``)
through inverters and buffers, since synthesis names that net anew in each
build. From each output the script walks back through the combinational
cells, whose functions it reads from the kit's Liberty files, to the cut
points, and writes the cone as a module of assignments into
``build/eco_cones/cut/``. It fails on a port or a register that is no cut
point, on a cone of more than 30 cells, and on a binding to a revision A
synthesis name that has no patched object.

``make eco-cut-LEVEL`` makes the copy, synthesizes the level in it and cuts
the level's cones. ``make eco-cones-LEVEL`` maps them onto the spare masters
as before, and ``make eco-LEVEL`` takes them. The hand-written cones
(``eco/cones/lane_group.v``, ``eco/cones/stack_vpu.v``) are removed.

3 Cones
=======

The cells of each cone, as cut from the patched netlist and as mapped onto
the spare masters, are given in the following table.

==========  =================  =========================  ==============================
Level       Cone               Cut from patched netlist   Mapped onto spares
==========  =================  =========================  ==============================
lane_group  zero count         8 AO21, 4 INV (12)         12 NAND2, 12 INV (24)
stack_vpu   partial flag hclk  2 AND2, 1 AO32, 5 INV (8)  1 NAND2, 1 NOR2, 2 INV,
                                                          1 OAI22 (5)
stack_vpu   partial flag core  1 AO21, 1 AO331, 3 INV     2 NAND2, 4 NOR2, 4 INV (10)
                               (5)
==========  =================  =========================  ==============================

With the three hold buffers of the write-data input and the two spare flops,
the top uses 20 spares of 30 and the partition 24, as before.

::

    cone  zero_count_cone       12 cells  AO21 8 INV 4
    cone  partial_flag_hclk      8 cells  AND2 2 AO32 1 INV 5
    cone  partial_flag_core      5 cells  AO21 1 AO331 1 INV 3
    CONES PASS

The mapped zero-count and hclk cones are the same text as the mapped
hand-written cones. The mapped core cone has the same cells in another
order and wiring, and the equivalence checker proves each mapped cut cone
equal to the mapped hand-written one (``make eco-cones-equiv``). A copy of
the cut core cone with one NAND2 made a NOR2 fails that check
(``NOT-EQUIVALENT``, first difference at ``rdata_10_b``).

4 Layouts
=========

The ECO stage ran on revision A's databases of the main build (read only),
and the results are compared with those of the hand-written cones in the
following table.

==========  ================================  ================================  ======  =====
Level       final.def, hand-written cones     final.def, cut cones              Spares  DRC
==========  ================================  ================================  ======  =====
lane_group  2aeaefe31433f47568bc6fb4c1e4b895  2aeaefe31433f47568bc6fb4c1e4b895  24      0
stack_vpu   27e67f40ba1940d836a3568f0965dae2  7bb2c6d77dd51da759a6011105667fb9  20      0
==========  ================================  ================================  ======  =====

The partition's layout is the same file. The top's takes the same 20 spares
at the same distances, but the core cone's cells reach them in another
order, so four inverters change roles and one NOR2 takes its inputs on
swapped pins. The layout of the hand-written cones was made again in the
worktree from the same database and gave its recorded sum, so the two
differ by the cones alone. The changed assignments are given in the
following table, and every other spare has the same connections.

================  ====================================  ====================================
Spare             Hand-written cones                    Cut cones
================  ====================================  ====================================
spare_15_inv_0    A from ``_010972_``                   A from ``u_regs.u_file.rdata[10]``
spare_15_inv_1    A from ``status_write``               A from ``spare_35_ff_core`` (QN)
spare_34_inv_0    A from ``u_regs.u_file.rdata[10]``    A from ``_010972_``
spare_34_inv_1    A from ``spare_35_ff_core`` (QN)      A from ``status_write``
spare_35_nor2_1   A inverted write, B write data        A write data, B inverted write
================  ====================================  ====================================

The stage's lines for the core cone are these (hand-written cones first)::

    eco_map: spare_35_nor2_1          partial_flag_core _11_       NOR2x2_ASAP7_75t_R 7.4 um
    eco_map: spare_34_inv_0           partial_flag_core _15_       INVx2_ASAP7_75t_R 21.4 um
    eco_map: spare_35_nand2_0         partial_flag_core _17_       NAND2x2_ASAP7_75t_R 8.7 um

    eco_map: spare_35_nand2_0         partial_flag_core _11_       NAND2x2_ASAP7_75t_R 8.7 um
    eco_map: spare_34_inv_0           partial_flag_core _13_       INVx2_ASAP7_75t_R 21.4 um
    eco_map: spare_35_nor2_1          partial_flag_core _15_       NOR2x2_ASAP7_75t_R 7.4 um
    eco_map: 20 spares, plan in build/rev_b_layout/stack_vpu/eco_plan.tcl
    [INFO DRT-0199]   Number of violations = 0.

Both top layouts were extracted and timed by ``flow/eco_timing.tcl`` with the
revision B constraints of the copy and revision A's partition views. The
level's worst slacks are the same (+5.4 ps setup, +13.6 ps hold) and every
path through the spares is met. The paths through the spares change as given
in the following table. These figures rest on the partition's timing view
and the typical SRAM views, so they are estimates.

=======================================  =====  ============  ===========
Endpoint through spares                  Check  Hand-written  Cut
=======================================  =====  ============  ===========
``ack_rdata[10]`` (909 ps bound)         setup  +61.5 ps      +117.0 ps
``spare_35_ff_core`` (909 ps bound)      setup  +206.5 ps     +191.5 ps
``spare_35_ff_core`` (core_clk)          setup  +162.9 ps     +148.1 ps
``spare_35_ff_core``                     hold   +94.3 ps      +87.7 ps
=======================================  =====  ============  ===========

``scripts/spare_use.py`` gives ``SPARES PASS`` on both revision B layouts.

5 Fault case
============

``make check-eco-cones-faults`` runs the cut on a small netlist and ports
file in ``tests/cases/eco/cones/``, with one cone that closes and four that
must not, and passes only if each of the four fails::

    cone  good_cone              1 cells  NAND2 1
    FAIL  stray_cone reaches the input stray, which is no cut point
    FAIL  register_cone reaches loose_register/QN (DFFHQNx1_ASAP7_75t_R), a register or macro that is no cut point
    FAIL  chain_cone has more than 30 cells
    FAIL  reset_cone reset is bound to _0123_, a name that only revision A's synthesis gives, and has no object in the patched netlist
    CONES FAILED

It runs in CI in the source lane that makes the copy.

6 Runs
======

The figures come from the following commands, run in the worktree with
``FLOW_HOME=/opt/orfs/flow`` and ``REV_A`` the build folder of revision A's
signed-off layouts (``LEVEL/layout/final.odb`` and the partition's views),
read in place.

::

    make rev-b
    make -C build/rev_b -f tools/tools.mk synth-lane_group synth-stack_vpu THREADS=4
    make eco-lane_group REVISION_A_BUILD=REV_A THREADS=4
    make eco-stack_vpu REVISION_A_BUILD=REV_A THREADS=4
    make eco-cones-equiv THREADS=4
    make eco-patches-equiv THREADS=4
    make eco-patches-equiv EQUIV_OLD=. THREADS=4
    make check-eco-cones-faults
    make check-eco-faults check-rev-b-tests lint bench-rev-b bench-bad-clear THREADS=2
    python3 scripts/spare_use.py zero_count REV_A/lane_group/layout/final.def \
        build/rev_b_layout/lane_group/layout/final.def
    python3 scripts/spare_use.py partial_flag REV_A/stack_vpu/layout/final.def \
        build/rev_b_layout/stack_vpu/layout/final.def

The layout of the hand-written cones came from ``flow/eco_map.tcl`` and
``flow/eco_route.tcl`` run as ``eco-stack_vpu`` runs them, with
``ECO_CONE_DIR`` set to the hand-written cones mapped by
``eco-cones-equiv`` and the output in ``build/hand_layout/stack_vpu``. The
timing sessions ran ``flow/eco_timing.tcl`` from ``build/rev_b`` with
``PARTITION_BUILD`` set to revision A's partition of the main build.

``bench-rev-b`` passed its 12 runs in both simulators and the 30 partition
bench runs. The five directed revision B tests (``zero_rows``,
``partial_causes``, ``partial_clear``, ``flag_core_reset``,
``flag_fabric_reset``), which ``bench-rev-b`` does not run, passed on the
copy's bench build, and ``check-rev-b-tests`` shows each failing on revision
A's RTL.

7 Not checked
=============

Sign-off of revision B was not run on either new layout, nor the XOR, nor
the gate-level bench of record R13. The top's layout differs from the one of
record R13, so that record's top figures (equivalence, slack, crossings,
frozen) are not shown for it. The partition's layout is the same file as in
record R13. The patched RTL's new synthesis differs from that of record R13
by the kept nets, so revision B's equivalence and RTL checks, which read it,
were not run again. The mapping of a cut cone can depend on the order of the
netlist's cells, which is why the core cone's spares changed roles.
