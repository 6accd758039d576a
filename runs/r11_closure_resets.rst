.. ============================================================================
.. r11_closure_resets.rst : AHB accesses around core and fabric resets
.. ============================================================================

=====================================
R11 AHB accesses around the resets
=====================================

1 First access after a fabric reset
===================================

The AHB slave resets synchronously on the output of u_hrst_sync, which is
released on the second hclk edge after hresetn rises. ahb_hreadyout was the
slave's hreadyout register, reset to 1, so the port was high in those two
cycles. An address phase at edge 1 or 2 was sampled by the master as taken,
ignored by the slave in reset, and completed OKAY in the next cycle with the
stale read data. The fabric_reset run's old check read ID, as the access
before the reset did, so it passed either way.

The run now writes CONTROL and reads it back as the first access after six
fabric resets, offered at hclk edges 1, 2 and 3, with an ID read before each
reset. Against the unfixed RTL (``+test=fabric_reset``,
``+verilator+error+limit+10000``):

::

    first access after fabric reset, write offered at hclk edge 1: taken at edge 1,  OKAY
    BENCH FAIL: [367.0 ns] fabric_reset: write offered at edge 1 after fabric reset: taken at edge 1, error 0
    BENCH FAIL: [384.0 ns] fabric_reset: register 004 reads 00000001, expected 00000000 under mask ffffffff
    BENCH FAIL: [427.0 ns] fabric_reset: read offered at edge 1 after fabric reset: taken at edge 1, error 0, data 56505501, CONTROL 00000000
    BENCH FAIL: [469.0 ns] fabric_reset: write offered at edge 2 after fabric reset: taken at edge 2, error 0
    BENCH FAIL: [529.0 ns] fabric_reset: read offered at edge 2 after fabric reset: taken at edge 2, error 0, data 56505501, CONTROL 00000001

The slave's ready is now gated by its own synchronized reset, so
ahb_hreadyout is low from the rise of hresetn until the second edge, and the
address phase is held and taken at edge 3. The top still forces the port
high while hresetn is low. All six accesses are now taken at edge 3 and
served (interface specification, section 7.2).

2 Core reset error window
=========================

The error bit was the inverse of core_up, the synchronized core reset passed
through two more core_clk flops. An access taken by the core side in the two
cycles after core_rst_n fell ended OKAY, and a write near the release could
land after an access had started in the reset.

The core_reset run now sweeps a core reset against a read and a write of
CONTROL, which holds 0 against its reset value of 1. The fall is swept from
4.87 ns before to 16.96 ns after the address phase (60 steps of 0.37 ns,
reset held 25 ns), the rise from 13.13 ns before to 5.74 ns after it
(52 steps). Each response is compared with the window of the interface
specification, section 7.1, and CONTROL is read after each reset. The first
version of the check took the response edge after the reset's release, and
38 of the 116 mismatches that it reported came from that fault of the bench
(commit 95cfd0a corrects it). Against the unfixed RTL the corrected check
gives:

::

    core reset from 2.90 to 27.90 ns against a  read taken at 7031.863 ns:  OKAY, expected ERROR
    core reset from 2.90 to 27.90 ns against a read: OKAY with data 00000001
    core reset from 9.93 to 34.93 ns against a write taken at 10314.363 ns:  OKAY, expected ERROR
    core reset from -29.99 to -4.99 ns against a  read taken at 17966.863 ns:  OKAY, expected ERROR
    core reset from -24.81 to 0.19 ns against a write answered  OKAY: CONTROL 00000000
    core reset windows: 224 accesses, 78 mismatches

A new synchronizer, u_core_hrst_sync, takes core_rst_n on hclk. It asserts
when core_rst_n falls and releases on the second hclk edge after it rises.
The slave samples it at every edge of an access and ends the access with
ERROR if it finds the reset asserted. Once seen before the request, no
request is sent, so no write lands after the reset. Every access that the
slave answers OKAY has found the core side out of reset, because the hclk
release comes at least two hclk cycles after core_rst_n rises and the core
side takes the request later still. The core side's error bit is kept and
can only agree.

The run's read in the first hclk cycle after each of its two earlier core
resets accepted either response. It must now end with ERROR, and on the
unfixed RTL both ended OKAY:

::

    BENCH FAIL: [1049.0 ns] core_reset: ID read at the first hclk edge after core reset gave OKAY with 56505501

The register unit bench (tests/unit/top) gets the same synchronizer and the
top's port gates, and now expects ERROR for an access at the first hclk edge
after a core reset and waits two edges before its checks after one.

3 ACTIVE_CYCLES and res_tvalid
==============================

The regs run accepted ACTIVE_CYCLES from span - 8 to span + 16 for a busy
block. It now accepts span - 4 to span + 4, the four-cycle lag of the
interface specification, section 6.2. It reads 807 for a span of 806. With
a copy of reg_file.v in which STATUS.BUSY stays set six cycles after the
busy sources fall, the run fails, where the old window would have passed:

::

    BENCH FAIL: [4757.0 ns] regs: ACTIVE_CYCLES 813 for a busy span of 806 cycles

Section 2 of the interface specification now gives the core reset as the
exception to res_tvalid never falling before its transfer.

4 Runs
======

The figures before and after the fix are given in the following table
(bench runs at +period_ns=0.909).

==================================  ==================  ==================
Check                               Unfixed RTL         Fixed RTL
==================================  ==================  ==================
fabric_reset, first accesses        5 failures          6 of 6 at edge 3
core_reset, window mismatches       78 of 224           0 of 224
core_reset, first access after      OKAY twice          ERROR twice
regs, ACTIVE_CYCLES (span 806)      807, window -8/+16  807, window +/-4
tb_reg_block                        PASS (old bench)    PASS
make bench THREADS=2                n/a                 24 of 24 PASS
==================================  ==================  ==================

``make bench THREADS=2`` passed all twelve runs in Verilator and in the
four-state simulator on commit a40f314. The core_reset run now takes 1.1 s
in Verilator. The register unit bench was built with ``-y models``, because
its file list lacks two cells of reset_sync.v. No synthesis, timing or
sign-off check was run for these changes. The new path from core_rst_n to
u_core_hrst_sync's set and clear pins is covered by the core_rst_n max delay
of the constraints, which was not rerun.
