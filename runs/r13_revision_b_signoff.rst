.. ============================================================================
.. r13_revision_b_signoff.rst : revision B configurations and partition run
.. ============================================================================

=========================================
R13 Revision B sign-off
=========================================

1 Cause
=======

Record R12 made revision B's layouts with the ECO stage, but neither level had
a sign-off configuration of its own, and the top's revision B constraints
did not name the spare flops that hold write data bit 10 and the partial
flag. The equivalence of the partition's revision B netlist with the patched
RTL had given no answer in the equivalence checker.

2 Configurations
================

Each level has a revision B configuration beside revision A's, with the same
limits file and power sources, and the settings of revision A's for modes,
macros, scan, structure and port budgets. They read the files given in the
following table.

==============  ====================================================  ==================================================
Entry           lane_group_rev_b.toml                                 stack_vpu_rev_b.toml
==============  ====================================================  ==================================================
design          build/rev_b_designs/lane_group.json                   build/rev_b_designs/stack_vpu.json
files.synth     build/rev_b_build/lane_group/synth/synth.v            build/rev_b_build/stack_vpu/synth/synth.v
files.def, gds  build/rev_b_layout/lane_group/layout/final.*          build/rev_b_layout/stack_vpu/layout/final.*
mode SDC        build/rev_b/constraints/lane_group_*.sdc              build/rev_b/constraints/stack_vpu_*.sdc
frozen start    $revision_a/lane_group/layout/final.def               $revision_a/stack_vpu/layout/final.def
partition       n/a                                                   revision B views, run build/signoff/lane_group_rev_b
==============  ====================================================  ==================================================

The design files are written by ``scripts/rev_b_design.py`` from the patched
copy's own, with every path given from the project's root, so that sign-off
reads the patched RTL, the bench with ``REVISION_B`` defined, and the copy's
specification and constraints. The copy's build folder is a link to
``build/rev_b_build``, so the patched RTL's synthesis outlives a new copy.

The ``[frozen]`` table of each level keeps placement, base layers, pins and
outline, and freezes the layers V0 and M1, which are every layer under V1.
Three goals hold ``cells_added``, ``cells_moved`` and ``cells_resized`` at 0.
The variable ``revision_a`` (``build/rev_a`` unless given with ``-D``) names
revision A's build folder.

At the top, ``ahb_hwdata[10]`` leaves the unread inputs, and the spare hclk
flop that holds write data bit 10 joins the request word in the qualified
crossing. The patch ``eco/revision_b_constraints.patch`` adds that flop to
the request word and the flag's spare core_clk flop to its takers in the top's common
constraints, so that the flag's paths get the request word's 909 ps bound
and hold false path. Both names are looked up quietly, because the copy's
synthesis reads the same constraints and has neither flop. A scratch timing
session on two flops named as on the R11 top (``spare_16_ff_hclk``,
``spare_16_ff_core``) gave the bound on the path into the flag flop and no
hold path. On the top rebuilt for record R13 (top drop) the mapping takes
cluster 35, so the patch and the top's configuration name
``spare_35_ff_hclk`` and ``spare_35_ff_core`` (section 7).

``make signoff-rev_b-LEVEL REVISION_A_BUILD=DIR`` makes the copy, synthesizes
the level in it, writes the design file, runs the ECO stage on revision A's
database in ``DIR``, streams the GDS and runs sign-off into
``build/signoff/LEVEL_rev_b``. The top's target also builds the partition's
revision B views from its extracted layout.

3 ECO stage and XOR
===================

The partition's ECO stage ran on a copy of revision A's signed-off database
(``final.odb``, ``final.def``, ``final.gds`` and the views of the main build,
copied to ``build/rev_a/lane_group/``). It gave the layout of record R12.

::

    eco_map: 24 spares, plan in build/rev_b_layout/lane_group/eco_plan.tcl
    [INFO DRT-0199]   Number of violations = 0.

The spare report gives the spares used by each change in the following
table. The partial flag uses no spare in the partition.

==========  ======  ==============  ===================================  =========
Change      Kind    Used            Clusters                             Total
==========  ======  ==============  ===================================  =========
zero count  NAND2   12              54, 58, 70, 72, 73                   24 of 30
zero count  INV     12              54, 58, 59, 60, 70, 72               
==========  ======  ==============  ===================================  =========

::

    used         24 of 30
    remaining    aoi22 303, buf 303, flop core_clk 90, flop hclk 90, inv 291,
                 nand2 291, nor2 303, oai22 303, xor2 303 (2,277 in all)
    SPARES PASS

The XOR of revision A's GDS and revision B's compared 42 layers below V1
and found no difference. Revision B holds 24 more shapes on M1 (19/0), from
the V1 vias on the rewired pins, and they cover nothing that revision A's M1
does not.

::

    M1 19/0           2399405    2399429        0
    compared     42 layers below V1 in 171 s
    XOR EMPTY

4 Sign-off of the partition
===========================

The partition's whole run (``signoff run signoff/lane_group_rev_b.toml -j 4``)
took 109 minutes and passed 28 checks, among them equivalence with the patched
RTL's synthesis, the RTL check, the bench and gate-level runs with
``REVISION_B``, and the mutants with the survivors of revision A's run
(5, 14, 20 and 29 of the all draw, 102 of the control draw). The results are
given in the following table.

==============================  ===========================================
Check                           Result
==============================  ===========================================
equiv, rtl                      pass (6 of 6 each), scan_en held at 0
bench, gatesim                  pass (10 of 10, 12 of 12)
coverage, mutants               pass (3 of 3, 2 of 2)
placement, routing, grid, ir    pass
drc, lvs                        pass (73 of 364 windows drawn)
slack, corners, electrical      pass (54 of 54, 14 of 14, 19 of 19)
frozen                          fail on layer/M1, 5 of 6 items pass
cells_added, moved, resized     0, 0, 0
nets_rerouted                   52
==============================  ===========================================

::

    PASS  equiv        6 of 6 items passed, 648 s
    FAIL  frozen       5 of 6 items passed, 544 s
            fail layer/M1: 49 changes: _019405_ (VIA12 new at 89.019 163.539), _019423_ (VIA12 new
            at 106.407 125.325), _019432_ (VIA12 new at 88.263 67.383), ... and 44 more

The equivalence that the equivalence checker could not decide in record R12
was proved by sign-off's own check, against the synthesis of the patched
copy, in 648 s.

The frozen check counts a via as a change on each layer that it joins, so
every V1 via on an M1 pin counts on M1. The ECO stage must put V1 vias on
the 24 spares' output pins, which had no wire in revision A, and it also
routes every touched net again from its pins, so that the two DEFs differ by
123 new and 99 removed V1 vias, which the check counts as 49 changes. No spare ECO on this kit, whose cell pins are all
on M1, can pass the item. The late change allows vias above M1 to change, and
the XOR of section 3 shows that the M1 mask and every layer under it are
unchanged, so the item stands in the pending list with the XOR in its place.
The items placement, base layers, pins, outline and V0 passed.

The run failed on ``frozen`` and on ``record``, which found no row of
revision B in the figures file, because it was run without ``--record``.
The pending row was added while the run went on. A run of the frozen check
alone afterwards (``--only frozen``) gave it as open. The main figures are
given
beside revision A's recorded ones in the following table.

===================  ============  ============
Figure               Revision A    Revision B
===================  ============  ============
setup_slack_ns       0.036978      0.036979
hold_slack_ns        0.008879      0.008721
power_mw             138.007       138.01
cell_area_um2        15945.3       15945.3
synth_cells          92156         92064
wire_length_um       618172        618612
===================  ============  ============

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane_group_rev_b: run once with --record, and commit it
    SIGNOFF FAIL lane_group_rev_b (not signed off): 28 passed; failed: frozen, record; not applicable:
        antenna, rebuilt, levels, faults


5 Netlist bench
===============

The partition's revision B netlist (``final.v`` of the ECO stage) was run in
the partition bench of the revision B copy, with ``REVISION_B`` defined, as
in record R12. The cell models were written by the open synthesizer from the
kit's typical Liberty files of the three flavours, and the clock gate is the
project's model under the kit name ``ICGx4_ASAP7_75t_SL``. All 30 runs
passed (``mixed``, ``fp`` and ``workload``, seeds 1 to 10), with the figures
of record R12.

::

    lane_group bench mixed seed 1: 663 words, 219 evictions (1 for valid words), 6 flushes, 2471 cycles
    BENCH PASS

6 Runs
======

The figures come from the following commands, run in the worktree with
``FLOW_HOME=/opt/orfs/flow``.

::

    make eco-lane_group REVISION_A_BUILD=build/rev_a THREADS=4
    LEVEL=lane_group FLOW_BUILD=build/rev_b_layout/lane_group PARTITION_BUILD=build/rev_a/lane_group \
        python3 flow/gds.py
    make spares-lane_group REVISION_A=build/rev_a/lane_group/layout/final.def \
        REVISION_B=build/rev_b_layout/lane_group/layout/final.def
    make xor-lane_group REVISION_A=build/rev_a/lane_group/layout/final.gds \
        REVISION_B=build/rev_b_layout/lane_group/layout/final.gds
    make rev-b
    make -C build/rev_b -f tools/tools.mk synth-lane_group THREADS=4
    python3 scripts/rev_b_design.py build/rev_b lane_group build/rev_b_designs/lane_group.json
    signoff validate signoff/lane_group_rev_b.toml
    signoff validate signoff/stack_vpu_rev_b.toml
    signoff run signoff/lane_group_rev_b.toml --only lock,design,frozen -j 4 \
        --out build/signoff/lane_group_rev_b_pre
    signoff run signoff/lane_group_rev_b.toml -j 4 --out build/signoff/lane_group_rev_b
    signoff run signoff/lane_group_rev_b.toml --only frozen -j 4 --out build/signoff/lane_group_rev_b_frozen

The netlist bench was built in ``build/gl_rev_b`` and run from
``build/rev_b``, with ``FILES.f`` the partition bench's file list without its
RTL lines and ``CELLS`` the cell models.

::

    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -I../rev_b/tests/cases/fp_vectors +define+REVISION_B \
        --top-module tb_lane_group CELLS/*.v ../rev_b_layout/lane_group/layout/final.v \
        -f FILES.f --Mdir obj -o tb -j 2
    ../gl_rev_b/obj/tb +test=mixed +seed=1 +verilator+rand+reset+2

7 Top
=====

The top's ECO stage ran on a copy of the top rebuilt for record R13 (top
drop), commit e4ab6bc, with the partition's R11 layout. Its first run stopped
because the flag cone's reset input was bound to ``net7531``, a repair
buffer's net of the R11 top that the rebuild renamed. It is now bound to
``_014536_``, synthesis's inverter output behind the core reset
synchronizer's bypass, whose name holds across layouts of the same RTL.

::

    eco_map: 20 spares, plan in build/rev_b_layout/stack_vpu/eco_plan.tcl
    [INFO DRT-0199]   Number of violations = 0.
    used         20 of 30
    SPARES PASS
    unnamed 31/0           12         12        0
    compared     43 layers below V1 in 414 s
    XOR EMPTY

The top takes 3 NAND2, 5 NOR2, 6 INV, 1 OAI22 and 3 buffers, with the flops
``spare_35_ff_hclk`` and ``spare_35_ff_core``, in clusters 15, 34 and 35. The
XOR script now compares a layer that the layer map does not name instead of
stopping on it, so the 12 placement blockages on 31/0 are compared too.

The top's whole revision B run (``-j 6 --record``) was ended at 28 minutes
by the kernel's out-of-memory handler, while revision A's top run and the
partition's release run shared the machine. Its checks that had ended are
given here, with those of two runs of chosen checks on the same layout.

::

    FAIL  frozen       5 of 6 items passed, 654 s
            fail layer/M1: 31 changes: _010592_ (VIA12 new at 26.379 303.363), ... and 26 more
    PASS  equiv        6 of 6 items passed, 754 s
    PASS  slack        57 of 57 items passed, 1404 s
    PASS  electrical   19 of 19 items passed, 1400 s
    PASS  crossings    11 of 11 items passed, 250 s

Lock, size, structure, design, placement, grid, bench, coverage and
parasitics passed in the killed run. Setup slack is +10.9 ps and hold
+13.3 ps (``--only crossings,slack,electrical``). That run failed crossings
while the configuration still named ``spare_16_ff_hclk``. With cluster 35
named, ``--only crossings`` passed. The frozen item on M1 fails as in the
partition, on the V1 vias of the rewired pins, and has a pending row of its
own with the XOR in its place. The top's whole revision B run, which its
levels check needs after a partition run with ``--record``, has not been
made.

8 Not checked
=============

The top's whole revision B run was not completed (section 7). The partition's revision B views
(LEF and Liberty) were built by ``make rev-b-inputs-stack_vpu`` for the top's run. Their extraction rule was run, and its
timing report gave +31.7 ps setup and +10.3 ps hold, as in record R12.
``make signoff-rev_b-lane_group`` was not run as one target. Its steps were
run one by one with the commands of section 6. The netlist bench was not run
again on revision A's netlist, which record R12 showed to fail from the first
zero-count row. The DRC deck ran on a draw of 73 windows of 364.
