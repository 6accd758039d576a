.. ============================================================================
.. r15_ahb_resets.rst : AHB slave after each reset, bench tests
.. ============================================================================

=====================================
R15 AHB slave after each reset
=====================================

1 Fabric reset
==============

1.1 Cause
---------

The slave was held in synchronous reset by u_hrst_sync, which is released on
the second hclk edge after hresetn rises. An address phase at edge 1 or 2 was
dropped, and ahb_hreadyout read low until edge 2. The bench's bus had this
block as its only slave and fed ahb_hreadyout back as ahb_hready, so the low
ready stretched the master's address phase and the fault was never seen. On
the fabric, ahb_hready comes from the slave that owns the current data phase,
which after a reset is another slave, and the address phase then completes
at edge 1.

1.2 Fix
-------

The slave's registers have no reset. A one-stage release, u_hrst_release,
is set while hresetn is low and cleared at the first hclk edge after it
rises, and until then the slave reads as idle and ready. An address phase is
taken at edge 1 and at every later edge, and an IDLE transfer is answered
OKAY with no wait state. This also holds when hclk is stopped through the
whole reset (RTL commit 19421bb).

1.3 Test
--------

The top bench now has a second slave on the bus, always ready, which owns
every data phase whose address phase did not select the block. The master
and the wait-state monitor follow the bus's ahb_hready. The fabric_reset run
ends with a new part, fabric_reset_first, which also runs alone with
``+test=fabric_reset_first``. Each of its fabric resets lasts six hclk cycles
with the bus idle and CONTROL at 1, and the last access before it reads
CONTROL. After them come a write of 0 to CONTROL at edges 1, 2 and 3, each
read back, a read of ID at edges 1 and 2, and IDLE selecting the block at
edges 1 and 2, whose data phases must show ahb_hreadyout high and ahb_hresp
low. The part runs with hclk running through the reset, then again with hclk
stopped from before the fall of hresetn until after its rise.

2 Core reset on hclk
====================

2.1 Cause
---------

u_core_hrst_sync falls asynchronously with core_rst_n, and the slave took
its output as data in state, hresp, req, ready and core_lost at one edge. A
skew that splits them leaves a state with no way out. From STATE_DATA, state
can become STATE_WAIT with req still low, or STATE_ERROR with req high. In
both cases ahb_hreadyout stays low until the next fabric reset.

2.2 Fix
-------

The hclk-side core reset passes a two-stage synchronizer, u_regs.u_up_hsync,
and only its output reaches the slave. Its first stage is the one hclk flop
that takes the asynchronous reset. The error windows move by two hclk edges.
With A the edge that takes the address phase and D the edge that decides the
response, an access ends with ERROR when core_rst_n is low at any time from
edge A-4 to edge D-2. An access with its address phase at the first to
fourth edge after core_rst_n rises ends with ERROR, and from the fifth edge
on accesses are served.

2.3 Test
--------

The sign-off bench may not reach inside the design, so the test is part of
the register unit bench (tests/unit/top). The core reset falls 30 ps before
each hclk edge from A-1 to A+9, against a read and a write of CONTROL, 22
accesses in all. At that edge one flop that takes the hclk-side core reset is
given the value it would take with the reset still high, as a path to it
alone slower than the others would give. The flop is named by the bench
defines ``CORE_RESET_LATE_FLOP`` and ``CORE_RESET_LATE_VALUE``, by default the
first stage of u_up_hsync and 1. Each response must lie in the windows
above, where a change within 50 ps of an edge may count at that edge or the
next. Each access must end within the 7 wait states of the interface
specification, section 6.1, and ahb_hreadyout must be high four hclk edges
after the release.

The late flop does move the response on the repaired RTL. A fall 30 ps before
A+2 ends OKAY with the late first stage, and ERROR when the bench is built
with ``CORE_RESET_LATE_VALUE`` 0, so that the flop takes its own value.

3 Existing tests
================

The expectations of the existing runs now follow the repaired behaviour. In
the fabric_reset run, address phases offered at edges 1 to 3 after hresetn
rises are taken at the edge offered. In the core_reset run, an ID read at the
first hclk edge after the release ends with ERROR and one at the fifth is
served, and the window sweep of 224 accesses uses the windows of section 2.2,
where a change within 50 ps of an edge may count at either edge. Power-up and
every check after a core reset wait four hclk edges after the release. The
register unit bench drives the slave's reset from a reset_release instance
as the top does, reads CONTROL at each of the first five edges after a core
reset (ERROR at edges 1 to 4, served at edge 5), and waits four edges after
each core reset in an access. The revision B runs flag_core_reset and
flag_fabric_reset take the same expectations through the shared tasks, and
``eco/revision_b_bench.patch`` applies unchanged.

4 Runs
======

4.1 Unrepaired RTL
------------------

The top bench builds on the RTL of commit b1577c1 as it stands:

::

    git archive b1577c1 rtl | tar -x -C build/old_top
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Itests/cases/fp_vectors --top-module tb_stack_vpu \
        -Mdir build/old_top/verilator build/old_top/rtl/*.v models/*.v tb/*.sv
    build/old_top/verilator/Vtb_stack_vpu +test=fabric_reset_first +period_ns=0.909 +verilator+error+limit+100

A run stops at its first failure, as in ``make bench``. With the error limit
it runs on, and fabric_reset_first fails at 10 checks, five with hclk running
and the same five with it stopped:

::

    BENCH FAIL: [92.0 ns] fabric_reset_first: write of CONTROL at hclk edge 1 after fabric reset (hclk running): error 0, reads 00000001
    BENCH FAIL: [169.0 ns] fabric_reset_first: write of CONTROL at hclk edge 2 after fabric reset (hclk running): error 0, reads 00000001
    BENCH FAIL: [329.0 ns] fabric_reset_first: read of ID at hclk edge 1 after fabric reset (hclk running): error 0, data 00000001
    BENCH FAIL: [372.0 ns] fabric_reset_first: read of ID at hclk edge 2 after fabric reset (hclk running): error 0, data 00000001
    BENCH FAIL: [411.0 ns] fabric_reset_first: IDLE data phase from hclk edge 1 after fabric reset: ahb_hreadyout 0, ahb_hresp 0
    BENCH FAIL: [491.0 ns] fabric_reset_first: write of CONTROL at hclk edge 1 after fabric reset (hclk stopped): error 0, reads 00000001
    ...
    BENCH FAIL: 10 failures; first: write of CONTROL at hclk edge 1 after fabric reset (hclk running): error 0, reads 00000001

The writes at edge 3 land and the IDLE data phase at edge 2 is ready, as
expected of a slave released at edge 2. The updated fabric_reset run loses
the write at edge 1 (``register 004 reads 00000001, expected 00000000``), and
the updated core_reset run gives 80 window mismatches of 224.

The unrepaired slave has no synchronizer stage to name, so the unit bench
runs on a scratch copy that gets the names it needs. The patch
tests/cases/bench/reg_block_late_flop_names.patch adds two registers with the
values that state and req take at each edge with core_up high, and the slave
reset input that the bench drives, which the copy leaves unused:

::

    git archive b1577c1 rtl | tar -x -C build/old_rtl
    patch -p1 -d build/old_rtl < tests/cases/bench/reg_block_late_flop_names.patch
    sed -e 's#^rtl/reset_release.v#KEEP#' -e 's#^rtl/#build/old_rtl/rtl/#' -e 's#^KEEP#rtl/reset_release.v#' \
        tests/unit/top/reg_block.f > build/old_rtl/reg_block.f
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-initial unique --x-assign unique --top-module tb_reg_block -f build/old_rtl/reg_block.f \
        +define+CORE_RESET_LATE_FLOP=dut.u_ahb.state +define+CORE_RESET_LATE_VALUE=dut.u_ahb.state_if_up \
        -Mdir build/old_rtl/unit_state -o sim
    build/old_rtl/unit_state/sim +verilator+error+limit+1000

The unit run stops first at the window of section 2.2 (``access at hclk edge
3 after core reset not refused``). Run on, the late state flop leaves the slave
in STATE_WAIT with req low at the fall before A+1, and the next access hangs
until the watchdog:

::

    core reset 30 ps before hclk edge A+1, late flop,  read: ERROR after 400 wait states
    %Error: tb_reg_block.sv:140: Assertion failed in tb_reg_block.fail: core reset before edge A+1: ahb_hreadyout still low 400 hclk cycles into the data phase
    %Error: tb_reg_block.sv:140: Assertion failed in tb_reg_block.fail: core reset before edge A+1: ahb_hreadyout low 4 hclk edges after the release
    %Fatal: tb_reg_block.sv:645: Assertion failed in tb_reg_block: TB_REG_BLOCK FAIL: watchdog

With req late instead (``dut.u_ahb.req`` and ``dut.u_ahb.req_if_up``), the
access at A+1 ends with ERROR and req stays high, so the read of CONTROL after
the release waits in STATE_DATA until the watchdog.

4.2 Repaired RTL
----------------

On the repaired RTL the fabric_reset run passes in Verilator and in the
four-state simulator, and the register unit bench gives:

::

    core reset 30 ps before hclk edge A+1, late flop, write: ERROR after 5 wait states
    core reset 30 ps before hclk edge A+2, late flop, write:  OKAY after 4 wait states
    TB_REG_BLOCK PASS

The figures before and after the repair are given in the following table.

=========================================  ==========================  ==========================
Check                                      Unrepaired RTL (b1577c1)    Repaired RTL (19421bb)
=========================================  ==========================  ==========================
fabric_reset_first, writes at edges 1-3    edges 1, 2 lost             3 of 3 land
fabric_reset_first, ID reads at edges 1-2  00000001 (stale)            56505501
fabric_reset_first, IDLE at edge 1         ahb_hreadyout 0             ahb_hreadyout 1, OKAY
fabric_reset_first, hclk stopped           the same 5 failures         pass
unit bench, late state flop                400 wait states, hang       22 accesses in window
unit bench, late req flop                  next access hangs           not applicable
fabric_reset (updated)                     write at edge 1 lost        pass
core_reset (updated), window sweep         80 of 224 mismatches        0 of 224
=========================================  ==========================  ==========================

The following checks were run at commit df5445a, with the repaired RTL.

=============================================================  ======================================
Command                                                        Result
=============================================================  ======================================
make lint                                                      pass
make unit THREADS=4                                            pass (40 runs)
make bench THREADS=4                                           12 of 12 in each simulator
make rev-b bench-rev-b THREADS=4                               12 of 12 in each, unit-lane 30 of 30
make check-rev-b-tests                                         5 of 5 fail on revision A
make xprop                                                     XPROP PASS
signoff run ... --only lock,design -j 4                        pass, design 14 of 14
signoff run ... --only bench,coverage -j 4                     bench 16 of 16, coverage 3 of 3
=============================================================  ======================================

Coverage reads 99.86% of lines and 99.30% of branches, and the twelve runs
take 8.9 s of simulation. The top's mutant check (``signoff run
signoff/stack_vpu.toml --only mutants -j 4``) passed in 13.4 minutes:

::

    all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Survivor 20 is the count RAM's write enable of record R13 (top mutants).
Survivor 97 is new to the draw: ``current_run >= {1'b0, rows_left}`` stuck
at 0 in the skip test of lane_sequencer.v line 330 (compute_done of
``u_group0.g_lane[3]``). It was not examined. Mutants 25, 29 and 106 fall in
the slave and the reset release, and the bench catches them.

5 Not checked
=============

The late flop is emulated by depositing a value after the edge, which models
a path that is late at one edge only. A flop that goes metastable and settles
later is not modelled. The fall is placed before each edge of one access of
each kind, with the core side idle, and only in the unit bench, so the
sign-off mutants and coverage do not count it. The wait-state bound is 7 for
every access, so an access that meets a core reset is held to the bound of
an access that follows another. The gate-level bench runs and every
synthesis, timing and crossing check were not run for these changes.
