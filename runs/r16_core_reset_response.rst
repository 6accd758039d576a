.. ============================================================================
.. r16_core_reset_response.rst : register response against a short core reset
.. ============================================================================

==============================================
R16 Register response against a core reset
==============================================

This record gives the repair of the register handshake's response to a short
core reset (RTL commit 6cbb172), its tests, and the top's rebuild and sign-off
runs in both revisions.

1 Cause
=======

The repair of record R15 (commit 19421bb) took the hclk-side core reset
(u_core_hrst_sync) through two more stages, u_regs.u_up_hsync, and the slave
sampled their output at every edge of an access. The core side decided on its
own copy, taken on core_clk through u_core_rst_sync and u_regs.u_up_sync. A
core reset of four core_clk cycles that fell just after the edge before the
address phase was not yet seen by the slave when it raised the request, and
the core side was out of it again when the request arrived, so it performed
the write and acknowledged without the error bit. Two or three edges later
the slave found the reset, set core_lost and answered ERROR. The write had
landed after the reset, so CONTROL read 0 after an ERROR write. At 100 MHz
hclk this held for most falls in the two hclk periods before the address
phase. With hclk stopped through the reset, u_up_hsync kept its value from
before the reset and showed the core as up at the first two edges, with the
same result for a write at edge 1.

2 Repair
========

The core side now performs the access in the cycle that sees the request and
raises the acknowledge one cycle later (reg_handshake's held register). It
takes the hclk-side synchronizer's output on core_clk through the new
u_regs.u_hup_sync, and refuses an access (error bit, no write) while either
its own copy or that one shows the reset. A reset seen by either in the cycle
after the access sets the error bit as well. The slave no longer samples the
core reset before the acknowledge: core_lost is gone, and the synchronized
core reset is read only at the edge that decides the response, where it has
passed the same two stages as the acknowledge.

The argument that the response agrees with the write, for a core reset that
falls at time f and rises at r >= f + 4 Tcore, the access performed at core
edge e and the acknowledge raised at e + 1 (argued from the RTL, and tested
by the sweeps of section 3, not proved):

* A fall before the core edge e - 3 is seen by the core side's own copy at
  the access, which refuses it.
* A fall after e - 3 Tcore rises after the acknowledge, so the hclk-side
  synchronizer is still asserted at the edge where the slave first samples
  the acknowledge, which is the edge whose sample the slave reads at its
  decision: the access ends with ERROR, and the write, if done, is cleared.
* A reset that ended on the core side before the access but still holds the
  hclk-side synchronizer at that edge held it through the access too, since
  its release comes only at hclk edges after the rise: the core side's copy
  of it refused the access.
* A fall after the edge two hclk cycles before the decision is not seen in
  time, and can clear a write that ends with OKAY.

Each asynchronous signal is still taken as data by one flip-flop in each
clock domain: the hclk-side synchronizer's output by u_up_hsync.stage1 on
hclk and by u_hup_sync.stage1 on core_clk.

3 Tests
=======

The register block's unit bench (``make unit-reg-block``) gained three parts.

* A write of 0 to CONTROL, which holds 1, against a core reset of four
  core_clk cycles whose fall is swept over a span either side of the
  address phase's edge A. Once both sides are out of reset, CONTROL is read.
  An ERROR write must leave 1, an OKAY write must have set 0, except where
  the reset fell after the edge two cycles before the decision. Where the
  interface specification states windows (core_clk at 1.5 times hclk or
  more), the response must follow them, and every access must end within
  3 + 2k wait states (one more for ERROR), k = floor(4 Tcore / Thclk) + 1.
* Core resets of 4 to 11 core_clk cycles while hclk is stopped low in a
  fabric reset, then a write of 0 to CONTROL at hclk edges 1 to 5 after hclk
  starts, each read back.
* The first accesses after a core reset: at the first hclk edge either
  response, from the second edge served (the bench asked for ERROR up to the
  fourth edge before).

The sweeps on the repaired RTL (commit ebd8415's bench):

=================  ============  =========  ======  =====  ====  ==============
core_clk           hclk          Span, ps   Step    ERROR  OKAY  OKAY, cleared
=================  ============  =========  ======  =====  ====  ==============
1.1 GHz (910 ps)   400 MHz       +-5,000    100 ps  86     14    0
1.1 GHz            100 MHz       +-20,000   100 ps  236    164   0
1.1 GHz            25 MHz        +-80,000   500 ps  167    153   0
600 MHz            400 MHz       +-15,000   100 ps  166    84    50
250 MHz            400 MHz       +-30,000   100 ps  363    114   123
100 MHz            400 MHz       +-70,000   200 ps  531    82    87
=================  ============  =========  ======  =====  ====  ==============

The first four rows are checked against the windows as well. "OKAY, cleared"
counts OKAY writes that a reset falling in the last two hclk cycles before
the decision cleared. With hclk stopped, all 40 writes ended with OKAY and
landed: in RTL simulation the hclk-side release and the request reach the
core side at the same core_clk edge.

The same bench built on the RTL before the repair (commit 24470db) fails 453
checks: the fall 2,500 ps before A at 400 MHz (ERROR, CONTROL 0), 151 falls
each at 100 MHz and 25 MHz with CONTROL 0 after ERROR, the windows at those
ratios, the write at edge 1 after a stopped hclk at all eight widths (ERROR,
CONTROL 0), and the first-edge rule. Its slower-core rows passed there.

The top bench's core_reset run checks the windows of the interface
specification: ERROR when the reset meets the span from the address phase's
edge to two edges before the decision, OKAY when it misses the span from the
edge before (224 accesses, 0 mismatches). wait_core_release waits for one
hclk edge after the rise, so every later test takes its first access at the
second edge. All twelve bench runs, the revision B benches, the X check and
the bad-input cases pass.

4 Constraints and crossings
===========================

The path from u_core_hrst_sync.u_stage2 (hclk) into u_regs.u_hup_sync.stage1
(core_clk) is bounded to one core_clk period with no hold relation, like the
request level (commit 322b63a). The crossing check then failed the reset
entry of core_rst_n on hclk held to four stages, since the synchronizer's
second stage now feeds two first stages, one in each clock. That entry is
judged at two stages again, and the path into u_hup_sync is listed as a
synchroniser (commit 68fa573): 16 of 16 items passed on the rebuilt top.
With two stages, the check no longer fails a further hclk flip-flop that
would sample the hclk-side synchronizer's output; the unit bench's late-flop
test covers u_up_hsync's first stage alone.

5 Layout and sign-off
=====================

Only the top's inputs changed. The partition's synthesis ran again, since
its inputs' hash covers every RTL file, and gave the same netlist, so its
layout stages were not redone; its GDS and views were written again from the
same database. The top was rebuilt from synthesis to GDS at commit 68fa573
(its layout inputs are those of 322b63a and 6cbb172), at eight threads. The
flow's final report read setup +30.1 ps and hold +12.5 ps, with no router
violation and no antenna.

The top's whole run of revision A (``signoff run signoff/stack_vpu.toml -j 8
--record``, 66 minutes) gave SIGNOFF PASS, 29 checks passed:

=====================================  =============================================
Figure                                 Top, revision A
=====================================  =============================================
Setup at SS (func)                     +35.7 ps, fill_tlast to u_fill.port_open
Hold, worst (FF, shift)                +6.8 ps, scan_en to spare_47_ff_core/SE
Hold at FF (func)                      +9.9 ps, into a drain SRAM's write data
Shift setup at SS                      +230.8 ps
Clock arrival (hclk, SS), skew         459 ps, 30.9 ps; port skew 18.2 ps
Power (TT, workload)                   612.1 mW
IR drop                                VDD 1.05%, VSS 1.19%
Mutants                                29 of 30; control 18 of 20
Coverage                               lines 99.86%, branches 99.30%
Goals                                  resident 15.72, stream 7.51, die 244,560 um2
Cells                                  52,991 synthesized, 76,377 placed
=====================================  =============================================

The control draw on the new RTL holds mutant 110 (rtl/lane_sequencer.v:369,
ram_read_pending stuck at 0 in the sequencer's active term), which survived,
besides mutant 97, which survived before. Both need a better test.

The project's scripts on the same layouts: flat timing passes every mode at
both corners (slow setup +24.8 ps, hold +36.7 ps, shift +222.5 ps; fast
setup +200.2 ps, hold +8.4 ps; core_clk insertion 394.0 to 461.1 ps, skew
67.2 ps); the layout check (SLVT 12.7% of 76,377 cells, spares 6.62% of the
cell area, farthest cell 15.8 um), the route check and the scan shift of
every chain pass at both levels.

Revision B was laid out again on this build by the ECO stage at both levels.
The top's stage now takes the flops of spare cluster 48 (spare_48_ff_hclk
and spare_48_ff_core), where it took cluster 44 on the build of R15, so the
revision B constraint patch and crossing entry name them (commit 63ae0ab).
The constraint patch's context also moved past the new bound of section 4.
The top uses 8 NAND2, 1 NOR2, 7 INV, 1 OAI22, 3 buffers and 2 flops (22 of
30, clusters 37, 48, 49 and 60), the partition the same 24 gates as before,
with no router violation at either level. The XOR of revision B's GDS
against revision A's is empty on the 42 layers below V1 of the partition
and the 43 of the top.

The whole runs that followed, one at a time after a partition run started
beside the top's revision B run had been stopped by the memory limit:

==============================  ====================================  ======  =======  =======
Run                             Verdict                               Setup   Hold     Time
==============================  ====================================  ======  =======  =======
stack_vpu, revision A           SIGNOFF PASS, 29 checks               +35.7   +6.8     66 min
stack_vpu, revision B           SIGNOFF OPEN, 28 passed; frozen M1    +35.5   +6.7     72 min
                                and levels open
lane_group, revision A          SIGNOFF PASS, 28 checks               +31.2   +6.6     58 min
lane_group, revision B          SIGNOFF OPEN, 28 passed; frozen M1    +17.3   +6.6     32 min
                                open
==============================  ====================================  ======  =======  =======

Slacks are in ps, setup at SS and hold at the worst corner. The partition's
revision A run repeated every figure of its R15 run (137.3 mW, IR 0.82%,
mutants 26 of 30 and 16 of 20, coverage 100% and 99.2%), as its layout is the
same. The frozen M1 item is the ``tool:`` row of ``signoff/pending`` at both
levels (37 changes at the top, 44 in the partition, all V1 vias new on M1
pins); the top's levels item reads the partition's revision B report as open
on that row. In revision B the top placed, removed, resized and moved no
cell and rerouted 40 nets, the partition 51; the top drew 612.1 mW with IR
drop 1.19%, mutants 29 of 30 and 19 of 20 on revision B's RTL. ``make
ir-sum`` on the revision A runs: VDD 1.864%, VSS 1.923% of the supply.

The figures of this record are in ``runs/signoff.csv`` (``--record``).

6 Not checked
=============

* The agreement of the response with the core side's action is argued in
  section 2 and tested in RTL simulation, and not proved. The simulation has
  no metastability: a change within a flip-flop's setup time of an edge is
  taken at that edge, so the cases where the two synchronized views of one
  reset resolve at different edges are covered by the argument alone.
* With hclk stopped, all 40 writes ended with OKAY in simulation, since the
  hclk-side release and the request reach the core side at the same core_clk
  edge; the refusal that a later release would cause is not exercised.
* No gate-level run of the new sweeps was made; sign-off's gate simulation
  runs the top bench's core_reset run on the final netlist, with its windows.
* The windows were checked at core_clk/hclk ratios of 1.5, 2.75, 11 and 44;
  below 1.5 only the agreement of the response was checked (ratios 0.625
  and 0.25).
* The scan_en gap of the integration notes (2.2 ns) was measured on the top
  of record R15 and not again on this build.
* The wait-state bound after a fabric reset at other clock ratios remains
  unchecked, as in R15.
