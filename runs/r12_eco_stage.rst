.. ============================================================================
.. r12_eco_stage.rst : revision B layouts by spare rewiring
.. ============================================================================

=========================================
R12 ECO stage on revision A's routed levels
=========================================

1 Cause
=======

Revision B must be made from revision A's signed-off layouts with spare cells
alone: at most 30 spare gates per level, no instance added, moved or resized,
and only wiring and vias above M1 changed. Record R11 had mapped each change
onto the spare masters and counted the spares within reach, but no script
placed a cone on real spares or routed it, so no revision B layout existed.

2 Stage
=======

The stage has two router sessions per level, run by ``make eco-LEVEL``.

``flow/eco_map.tcl`` reads revision A's routed database and the cone netlists
of ``make eco-cones``, which synthesis maps onto the spare masters alone. Each
cone port is bound to revision A's logic in ``eco/cones/LEVEL.ports``: an
input reads a net, the net on a register's QN pin or a spare flop's output,
and an output takes over the loads of a kept net (which then feeds the cone
only) or drives a spare flop's D pin. Gates that share a net form a group,
and each gate takes the free spare of its master nearest to the centre of the
cells on the group's nets. Nets of more than 24 pins, such as resets, are left
out of that centre. A spare is free while its inputs sit on the cluster's tie
nets and its output drives nothing. The result is a plan of new nets, moved
loads and pin connections in ``build/rev_b_layout/LEVEL/eco_plan.tcl``.

``flow/eco_route.tcl`` applies the plan to a fresh read of the same database.
It lifts dont_touch from each spare for the connection only, removes the wires
of every touched net (the tie nets that lose a pin included), routes those
nets by an incremental global route and the detailed router, and leaves every
other wire as it stands. Before writing, it compares every instance's master,
location, orientation and status with the source and stops on any
difference. It writes ``final.odb``, ``final.def`` and ``final.v`` under
``build/rev_b_layout/LEVEL/layout/``. ``flow/eco_timing.tcl`` extracts a level
and reports its slack and the paths through the spares.

The top's flag cone now takes the register file's buffered core reset, which
synthesis made active high (``net7531``, driven from the reset synchronizer's
bypass through an inverter). The cone of record R11 took the active-low
reset, which exists only at the synchronizer, 5 pins away from the logic.

3 Results
=========

The stage ran on copies of revision A's final databases of the main build
(``final.odb`` of both levels, read 22 December). The figures are given in the
following table.

==========  ======  =======  ======  =======  =========  ==========================
Level       Spares  Nets     Router  Antenna  M1 and     Instances
            used    touched  DRC     faults   below XOR
==========  ======  =======  ======  =======  =========  ==========================
lane_group  24      51       0       0        empty      unchanged (spare_use PASS)
stack_vpu   20      34       0       0        not run    unchanged (spare_use PASS)
==========  ======  =======  ======  =======  =========  ==========================

The partition takes 12 NAND2 and 12 INV in clusters 54, 58, 59, 60, 70, 72
and 73, at most 12.9 um from the centre of their lane's cells. The top takes
3 NAND2, 5 NOR2, 6 INV, 1 OAI22 and 3 buffers, the hclk flop
``spare_16_ff_hclk`` for write data bit 10 and the core_clk flop
``spare_16_ff_core`` for the flag, in clusters 16, 17 and 35, at most 21.2 um
from their centre.

::

    used         24 of 30
    SPARES PASS
    [INFO DRT-0199]   Number of violations = 0.
    compared     42 layers below V1 in 145 s
    XOR EMPTY

The detailed router reported 5 violations (lane_group) and 2 (stack_vpu) after
its first pass over the touched nets, and none after the second. It wrote no
wire on M1 at either level.

Both levels were extracted and timed by ``flow/eco_timing.tcl`` with
revision A's constraints, and the slacks are given in the following table.

==========  ========================  =========  ========  =====================
Level       Revision                  Setup WNS  Hold WNS  Setup through spares
==========  ========================  =========  ========  =====================
lane_group  A                         +31.7 ps   +10.3 ps  n/a
lane_group  B                         +31.7 ps   +10.3 ps  +68.7 ps
stack_vpu   A                         +5.4 ps    +13.8 ps  n/a
stack_vpu   B, no hold buffers        -492.2 ps  -27.0 ps  n/a
stack_vpu   B                         -487.5 ps  -9.1 ps   +1103.1 ps (hclk)
stack_vpu   B, two added exceptions   +5.4 ps    +13.8 ps  +611.6 ps (to flag)
==========  ========================  =========  ========  =====================

At the top the write data bit 10 missed hold by 27.0 ps from ``ahb_hwdata[10]``,
where the other bits have three hold buffers. The ports file now puts three
spare buffers in front of that cone input (``delay`` in
``eco/cones/stack_vpu.ports``), which gives +31.1 ps. The remaining miss is a
clock crossing that revision A's constraints do not name: the request word's
exceptions list ``u_regs.u_ahb.req_wdata*`` and ``u_regs.u_file.*``, so the
paths from the request word and the new hclk flop into the flag flop are
timed as synchronous (required time 903,065 ps, no common period). With the
request word and ``spare_16_ff_hclk`` into ``spare_16_ff_core`` given the same
``set_max_delay 909 -ignore_clock_latency`` and hold false path as the other
takers, the top times as revision A does. Revision B's constraints need those
two names, and they depend on the spares that the mapping takes.

::

    Startpoint: u_regs.u_ahb.req_addr[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
    Endpoint: spare_16_ff_core (rising edge-triggered flip-flop clocked by core_clk)
    spare_16_ff_core/D (SDFHx1_ASAP7_75t_R) 903065.5 903553.0 -487.5 (VIOLATED)

4 Runs
======

The figures come from the following commands, run in the worktree with
``FLOW_HOME=/opt/orfs/flow`` and revision A's databases copied to
``build/rev_a/LEVEL/layout/`` (the partition's views to
``build/rev_a/lane_group/views/``).

::

    make eco-lane_group eco-stack_vpu REVISION_A_BUILD=build/rev_a THREADS=4
    python3 scripts/spare_use.py zero_count build/rev_a/lane_group/layout/final.def \
        build/rev_b_layout/lane_group/layout/final.def
    python3 scripts/spare_use.py partial_flag build/rev_a/stack_vpu/layout/final.def \
        build/rev_b_layout/stack_vpu/layout/final.def
    LEVEL=lane_group FLOW_BUILD=build/rev_b_layout/lane_group python3 flow/gds.py
    python3 scripts/gds_xor.py REVISION_A/lane_group/layout/final.gds \
        build/rev_b_layout/lane_group/layout/final.gds
    make check-eco-stage-faults REVISION_A_BUILD=build/rev_a THREADS=4

The timing session runs ``flow/eco_timing.tcl`` with ``ECO_TIMING_DB`` and
``ECO_TIMING_REPORT`` set, in the router's shell (``tools/README.rst``).

``check-eco-stage-faults`` moves one rewired spare by a site before routing
(``tests/cases/eco/moved_spare.tcl``), and the stage stops as it must::

    eco_route: spare_72_inv_0 changed from INVx2_ASAP7_75t_R {105624 164160} MY PLACED
        to INVx2_ASAP7_75t_R {105678 164160} MY PLACED
    Error: eco_route.tcl, 136 eco_route: 1 instances added, moved or resized

5 Not checked
=============

The XOR of the top did not run: revision A's top GDS holds 12 boxes on layer
31/0 around the partitions, which the kit's layer map does not name, so the
XOR script stops on it before comparing. They are the top DEF's 12 placement
blockages at the partition channels, which the GDS merge streams on a layer
of their own, and revision B's GDS of the top has the same boxes. The sign-off of either revision B level was not run, and the
top's timing with the two exceptions was run from a scratch script, not from
a revision B constraint file. The equivalence of revision B's netlists against the patched RTL is
given in section 6.

6 Function
==========

The partition's revision B netlist was run in the partition bench of the
revision B copy (``REVISION_B`` defined, so that the model expects +0.0 for a
zero count and the zero-count steps expect one row per grant). The netlist is
the stage's ``final.v``, with the kit's behavioural cell models for the
combinational cells (renamed for the L and SL flavours, their UDP tables cut
off) and a behavioural model of the scan flop and clock gate, built by the
simulator with ``--x-initial unique`` and run with ``+verilator+rand+reset+2``.
All 30 runs passed (``mixed``, ``fp`` and ``workload``, seeds 1 to 10), the
``mixed`` runs with their 16 zero-count row steps.

::

    lane_group bench mixed seed 1: 663 words, 219 evictions (1 for valid words), 6 flushes, 2471 cycles
    BENCH PASS

Revision A's routed netlist of the main build, built and run the same way,
fails the same bench from the first zero-count row, so the bench tells the
two netlists apart (``mixed`` seeds 1 and 2, both stopped at 20 errors).

::

    ERROR cycle 488: lane 1 request line 1, expected 0
    [526000] %Fatal: tb_lane_group.sv:128: Assertion failed in tb_lane_group.fail: too many errors

The netlist run was built and run in ``build/rev_b`` as follows, with
``CELLS`` the folder of cell models and ``FILES.f`` the partition bench's file
list without its RTL lines.

::

    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique -Itests/cases/fp_vectors +define+REVISION_B \
        --top-module tb_lane_group CELLS/*.v ../rev_b_layout/lane_group/layout/final.v \
        -f FILES.f --Mdir ../gl_rev_b/obj -o tb -j 2
    ../gl_rev_b/obj/tb +test=mixed +seed=1 +verilator+rand+reset+2

The equivalence checker gave no answer on the same netlist against the
patched RTL, in three set-ups that pass or fit revision A (exit 2 each time).
In the partition's own job (``mode: replace``), where revision A's netlist
proves equal to revision A's RTL in about a minute, it found no relation
between the registers. With ``mode: reset`` and four reset cycles it ran out
of its 900 s budget, also with ``unset_registers: chosen_after_reset``. Each
time it listed 1,252 points (the count RAMs' controls first) as differing in
some unreached state, with no trace from reset.

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 847 s

The top's revision B netlist against the patched RTL, in the top's own job
with the hints of a revision A synthesis made in the worktree, also gave no
answer: 633 registers found no partner (the lockup latches among them), and
the checker asked for the resets to be named. Its revision A baseline was not
run in the same set-up, and the top's netlist was not simulated.

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
        which may be core_rst_n=0, hresetn=0

