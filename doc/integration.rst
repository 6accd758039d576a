.. ============================================================================
.. integration.rst : placing Stack-VPU in the vector core
.. ============================================================================

============================
Stack-VPU integration notes
============================

1 Block
=======

``stack_vpu`` is a hard block of 625.536 x 390.96 um in ASAP7. It holds four
``lane_group`` partitions of 136.08 x 250.56 um each, placed west to east at
x = 33.216 + 148.08 i um and y = 70.2 um, and the top's own logic and four
fakeram7_64x256 SRAMs in the strips around them. The block routes on M1 to
M7 and brings its supplies on M7 straps. Its signal pins lie on the west,
north and south edges. The east edge abuts the next core and has no pins.

This document describes revision A. Each figure names the run that gave it:
a run record of ``runs/`` (R08 to R12) or a make target on the layouts of
commit 6cd7470, which are the ones that ``make handoff-rev_a`` hands off
(record R12). Figures from older records were measured on earlier layouts
of the same floorplan, and are marked with their record.

2 Pins
======

The pins are placed by the floorplan script of each level and read here from
the routed DEF of commit 6cd7470. West pins are on M4, north and
south pins on M5. The signal pins of the top are given in the following
table, with their span along the edge, counted from the south-west corner.

=====  ====================================  =====  =====  =================
Edge   Ports                                 Pins   Layer  Span (um)
=====  ====================================  =====  =====  =================
west   core_clk                              1      M4     y = 9.6
west   scan_in[8:0]                          9      M4     y = 69.9 to 70.7
west   scan_mode                             1      M4     y = 114.1
west   core_rst_n                            1      M4     y = 157.1
west   hresetn                               1      M4     y = 190.0
west   scan_out[8:0]                         9      M4     y = 196.3 to 197.1
west   op_valid, op_ready, op_data[95:0]     98     M4     y = 322.4 to 331.7
west   AHB-Lite slave (ahb\_), bits read      57     M4     y = 331.8 to 346.6
west   hclk                                  1      M4     y = 341.5
west   scan_en                               1      M4     y = 344.6
north  fill_tready                           1      M5     x = 98.6
north  fill_tvalid, fill_tlast               2      M5     x = 224.9 to 231.5
north  fill_tdata[511:0]                     512    M5     x = 239.4 to 293.7
south  res_tvalid, res_tready, res_tlast     3      M5     x = 27.8 to 27.9
south  res_tuser[18:0]                       19     M5     x = 175.6 to 181.5
south  res_tkeep[63:0]                       64     M5     x = 175.8 to 276.3
south  res_tdata[511:0]                      512    M5     x = 181.6 to 442.0
east   none                                  0
=====  ====================================  =====  =====  =================

The top has 1,321 signal pins and the two supply pins of section 6. The 28
write-data bits and ahb_htrans[0] that the block does not read (interface
specification, section 6.2) are spread by the pin placer along the whole west
edge, from y = 2.0 to 388.9 um, outside the AHB span above.

The partition is placed by the top only, but its views are handed off too.
Its pins are given in the following table.

=====  =====================================================  =====  =====
Edge   Ports                                                  Pins   Layer
=====  =====================================================  =====  =====
north  operation broadcast, fill, row counts and credits      551    M5
south  write-buffer requests, grants and evictions            232    M5
south  core_clk, hclk, core_rst_n, scan_en, scan_mode, scan   23     M5
west   none                                                   0
east   none                                                   0
=====  =====================================================  =====  =====

3 Clocks
========

Both clocks enter on the west edge, core_clk within 10 um of the south-west
corner. They are asynchronous to each other, and both run at 100 MHz in
scan shift. The clock trees are built inside the block, so the core's tree
ends at the clock pins. The clocks are given in the following table, with
the insertion delay from the pin to the registers at the slow corner.

=========  =======  =============================  ============  ====================  =====
Clock      Period   Insertion delay (SS)           Skew (SS)     Measured by           Run
=========  =======  =============================  ============  ====================  =====
core_clk   909 ps   497.2 to 529.9 ps              32.7 ps       flat timing           R12
core_clk   909 ps   388.4 to 464.5 ps              76.2 ps       flat timing           R09
core_clk   909 ps   419 ps at the top registers    66.9 ps       sign-off, top         R09
hclk       2.5 ns   419.9 ps at the top registers  not measured  flat timing           R12
hclk       2.5 ns   435 ps at the top registers    66.9 ps       sign-off, top         R09
=========  =======  =============================  ============  ====================  =====

Flat timing (``make flat-timing``) reads the top and its four partitions
with their netlists and parasitics. Its core_clk rows span every clock pin
of the block, 92,072 pins in R12 and 92,017 in R09, and it measures no hclk
skew. Sign-off's clock check of the top times the partitions by their
Liberty views and gives one skew figure for the top's registers. The
specification's limits are 650 ps of insertion delay and 120 ps of skew.

The mean arrival at the top's 11,776 core_clk registers is 522.2 ps at the
slow corner and 332.9 ps at the fast corner, and at its 362 hclk registers
419.9 ps and 281.8 ps (R12). Sign-off also read 21.9 ps of skew between the
registers on port paths, and a clock slew of at most 30.2 ps (R09).

4 Resets
========

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. The resets are given in the
following table. The pulse widths are those of the interface specification,
section 7, which the reset constraints assume (Stack-VPU floorplan and flow,
section 6).

===========  =========  ======================  ==================  ======================================
Reset        Clock      Minimum low             Released after      Bound in the constraints
===========  =========  ======================  ==================  ======================================
core_rst_n   core_clk   4 cycles (3,636 ps)     2nd core_clk edge   1,818 ps to its synchronizers, 909 ps
                                                                    to op_ready, fill_tready, res_tvalid
hresetn      hclk       4 cycles (10,000 ps)    2nd hclk edge       2,500 ps to its synchronizers and to
                                                                    ahb_hreadyout, ahb_hresp
===========  =========  ======================  ==================  ======================================

Each clock must run while its reset is low. Both resets must be asserted at
power-up and may be released in either order, and each may be asserted
alone. op_ready, fill_tready and res_tvalid fall in the cycle in which
core_rst_n falls, and ahb_hreadyout is driven high and ahb_hresp low while
hresetn is low, through one gate each. These are port-to-port paths with no
register. While scan_mode is high the synchronizers are bypassed, so the
test program must hold both resets high in shift and capture (interface
specification, section 8).

5 Port budgets
==============

Each port budget is the share of the cycle that the block leaves outside it,
counted from the mean clock arrival at the top's own registers of that
clock (the partitions' registers are not counted). An input must
arrive at its pin within the budget after that mean arrival, and an output
is valid at its pin by the period less the budget. Every input is timed
with a BUFx4_ASAP7_75t_R driving it and every output with a 10 fF load. The
budgets of the top's constraints are given in the following table.

==================  =========  ===========  ===========  =======================
Ports               Clock      func (ps)    shift (ps)   Hold (ps)
==================  =========  ===========  ===========  =======================
op\_                core_clk   360          360          0
fill\_              core_clk   450          450          0
res\_               core_clk   450          450          0
ahb\_               hclk       1100         1100         0
scan_in, scan_out   core_clk   100          2000         0
                    (bit 8 on
                    hclk)
==================  =========  ===========  ===========  =======================

The capture mode takes the func budgets. The scan ports take only a token 100 ps
in func and capture, because the tester drives and reads them in shift
alone. The hold budget of 0 ps means that an input may change at the mean
clock arrival and an output holds until then. In the hand-off SDC of
section 7 each budget is written against one register clock pin whose
arrival equals the mean (-reference_pin), so it stays right at every
corner. Sign-off's slack check of the top met these budgets in every mode
and corner (R09). Flat timing of the layouts of 6cd7470 passed in every
mode at both corners, with a worst setup slack of +9.2 ps (slow) and a
worst hold slack of +13.2 ps (fast) over all paths (R12).

The partition's budgets, which only the top uses, are derived in the
Stack-VPU floorplan and flow document, section 5.

6 Power
=======

The block has one supply, VDD and VSS at 0.63 V to 0.77 V over the kit's
corners, with no power domain or switch. Its supply pins are the top's M7
straps, 0.544 um wide and 4.936 um apart for each net, which run over the
core area and the partitions. The straps are meant to be fed from the
core's M8 grid, which runs east to west over the block at 40 um for each
net. Since the phase of the M8 lines is known only once the block is placed,
the sign-off runs take VDD lines at 20 + 40 k um and VSS lines at
40 + 40 k um above the south edge, with a source point on every M7 strap
under each line (``signoff/stack_vpu_sources.toml``). The drops below hold
for vias from M8 onto the M7 straps at those crossings. In the LEF, the M7
layer between the straps is blocked.

The specification's 3% static drop on each rail is shared out between the
levels: 1.5% for the top from its M7 feed points to its cells and to the
partitions' M6 pins, and 1.5% for the partition from its M6 pins to its
cells. The drops measured are given in the following table.

============================  ===========  ===========  ========  =====
Level                         VDD          VSS          Limit     Run
============================  ===========  ===========  ========  =====
lane_group                    0.74%        0.67%        1.5%      R08
stack_vpu                     0.91%        1.10%        1.5%      R09
both added (``make ir-sum``)  1.655%       1.767%       3%        R09
============================  ===========  ===========  ========  =====

The drop in the core's own grid above M7 is not counted in these figures.
The workload's power at the typical corner is 539 mW for the block, of
which the 68 SRAMs take 510 mW (R09), and 119.5 mW for one partition (R10).
The drops and the power rest on the specification's estimated SRAM powers.
No drop was measured on the layouts of 6cd7470.

7 Views
=======

``make handoff-rev_a`` builds the views of both levels from the routed
layouts into ``build/handoff/rev_a/LEVEL/``, with a ``SHA256SUMS`` file for
the revision. The corners are the kit's SS (slow, 0.63 V, 100 C), TT
(typical, 0.70 V, 25 C) and FF (fast, 0.77 V, 0 C). The views are given in
the following table.

==========================  ===================  =====================================
File                        Corners or modes     Contents
==========================  ===================  =====================================
LEVEL.gds                   all                  layout, cells and partition merged
LEVEL.lef                   all                  abstract with pins and blockages
LEVEL_CORNER.lib            slow, typical, fast  timing model, one session a corner
LEVEL.v                     all                  netlist from the final database
LEVEL_CORNER.spef           slow, typical, fast  extracted parasitics
LEVEL_MODE.sdc              func, capture, shift constraints written flat
==========================  ===================  =====================================

The GDS holds the four SRAM kinds as empty cells named after their masters,
because the kit gives them as LEF only. The SRAM layouts must be merged in
by the chip's own stream-out.

The LEF closes every layer inside the block and keeps the shapes within 1 um
of the edge as drawn. Its supply pins are the M7 straps alone, and its M7
blockage is cut into bands that keep 0.15 um from each strap, so that a via
from M8 can land on any strap. The partition's abstract is made the same way
on M6.

Each Liberty view times the block from the merged constraints (scan_mode and
scan_en free), so one view covers all three modes, with the input drivers
left out because the parent drives the pins with its own cells. The top's
views read the partition's views of the same corner. Note that the timing
model leaves out the exceptions given with -to or -through, which at the
top are the reset bounds of section 4 and the bounds of the AHB crossing,
so the model may be tighter than the block on those paths. Those paths are timed by the SDC. The
partition's constraints have no such exception.

The netlist contains no taps, fillers or decaps. It keeps the scan ports,
and its partitions are instances of ``lane_group``, whose own netlist is in
its folder.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, which flat timing also reads at both corners.

Each SDC is the level's constraints for one mode, read on the routed layout
with its clock tree and written back as plain SDC commands, with the port
delays against their reference pins. Read back on the routed layouts at the
slow corner, the func SDC of each level gave the same worst slacks as the
constraints it came from (R12). The comments and reasons of the exceptions
stand in the constraints files in ``constraints/``.

8 Estimates
===========

The following figures are estimates, and are marked so in the records.

* Every timing figure, slack and Liberty view, because the kit's SRAMs have a
  typical view only. It is used at every corner, derated by 10% both ways on
  delays and checks.
* The top's own sign-off timing and routing, because they take each
  partition by its Liberty view and its abstract. Flat timing (section 3)
  reads the partitions' netlists and parasitics instead.
* The static drop and the power, which count the specification's SRAM
  powers of 3 mW per 256x64, 2 mW per 256x32, 1 mW per 64x28 and 5 mW per
  64x256.
* The pin positions of the AHB bits that the block does not read, which the
  pin placer may move on any rebuild.

9 Open
======

The block is not signed off. The following items are open.

* The top's verdict of record is OPEN (R09): levels, since passed when run
  alone (R10), and the resident throughput goal. No whole sign-off run is
  recorded on the layouts of 6cd7470.
* The resident throughput goal stands in ``signoff/pending``. The workload
  run gives 15.46 entries per cycle on packed blocks against 15.5.
* The partition's port budgets were exceeded by up to 20 ps when measured
  again on a rebuilt top (fill bank and count inputs 467.9 ps against 450,
  record R11 constraints, section 4). The budgets follow each rebuild of
  the top.
* The partition's four mutant survivors (5, 14, 20 and 29) are within the
  bar, but sign-off's proofs of them do not finish. The partition's
  gate-level runs and power with its own bench have not been run.
* Behind a full write buffer a refused lane can wait over 100 cycles for a
  grant (review item R25).
* DRC runs on a sample of windows (504 of the top's 2,520, 73 of the
  partition's 364), and LVS traces metal to the cells' pins with the SRAMs
  as black boxes, since the kit has no LVS deck (R09, R10).
* Revision B, the two late changes as a metal-only change, is not in the
  layout yet. Its views will come from ``make handoff-rev_b`` once its
  layouts exist.
