.. ============================================================================
.. integration.rst : placing Stack-VPU in the vector core
.. ============================================================================

============================
Stack-VPU integration notes
============================

1 Block
=======

``stack_vpu`` is a hard block of 625.536 x 390.96 um in ASAP7. It holds four
``lane_group`` partitions of 136.08 x 250.56 um each, placed in R0 west to
east at x = 33.216 + 148.08 i um and y = 70.2 um, and the top's logic and
four fakeram7_64x256 SRAMs in the strips around them. The top routes on M1 to
M7 and the partition on M1 to M6. The block brings its supplies on M7 straps.
Its signal pins lie on the west, north and south edges. The east edge abuts
the next core and has no pins.

Two revisions are handed off. Revision A is the design of record. Revision B
is revision A with the two late changes (interface specification, section 9),
made by the ECO stage on revision A's routed databases with spare cells alone.
Both revisions have the same outline, pins and placement, and every layer at
M1 and below is the same (section 8).

The figures of this document come from the layouts of record. The partition
is built from layout inputs that are unchanged since commit 53739ba, and the
top from commit dcae3c7 (record R17). Sections 1, 5.1, 6 and 8.2 give the
figures of those layouts. Each other figure names the run
that gave it, which for some is an earlier build with the same outline, pins
and supply straps. Pins, outlines and supply straps are read from the routed
DEFs.

The sign-off verdicts recorded on these layouts are given in the following
table. DRC runs on the windows that the check draws, and LVS traces metal and
vias to the cells' pins with the SRAMs as black boxes, because the kit has no
LVS deck.

==========  ========  ========================================  ===============  ==============
Level       Revision  Whole sign-off run                        Release run      Run
==========  ========  ========================================  ===============  ==============
lane_group  A         SIGNOFF PASS, 28 checks                   not run          R17
stack_vpu   A         SIGNOFF PASS, 29 checks                   not run          R17
lane_group  B         SIGNOFF OPEN, 28 passed, the frozen M1    not run          R17
                      item open (a fault of the check)
stack_vpu   B         SIGNOFF OPEN, 28 passed, the frozen M1    not run          R17
                      item open and the levels item reading
                      the partition's revision B as open
==========  ========  ========================================  ===============  ==============

The state of revision B's runs is given in section 10.

2 Pins
======

The pins are placed by the floorplan script of each level, and both revisions
have the same. West pins are on M4, north and south pins on M5. The signal
pins of the top are given in the following table, with their span along the
edge, counted from the south-west corner.

=====  ====================================  =====  =====  =================
Edge   Ports                                 Pins   Layer  Span (um)
=====  ====================================  =====  =====  =================
west   core_clk                              1      M4     y = 9.6
west   scan_in[8:0]                          9      M4     y = 69.9 to 70.7
west   scan_mode                             1      M4     y = 114.1
west   core_rst_n                            1      M4     y = 157.1
west   hresetn                               1      M4     y = 190.0
west   scan_out[8:0]                         9      M4     y = 196.3 to 197.1
west   op_data[95:0], op_ready, op_valid     98     M4     y = 322.4 to 331.7
west   AHB-Lite slave (ahb\_), bits read      58     M4     y = 331.8 to 346.5
west   hclk                                  1      M4     y = 341.6
west   scan_en                               1      M4     y = 344.6
west   AHB bits not read                     28     M4     y = 2.0, 386.1 to 388.9
north  fill_tready                           1      M5     x = 98.4
north  fill_tvalid, fill_tlast               2      M5     x = 225.1 to 232.3
north  fill_tdata[511:0]                     512    M5     x = 239.7 to 293.0
south  res_tvalid, res_tready, res_tlast     3      M5     x = 27.8 to 27.9
south  res_tkeep[63:0]                       64     M5     x = 174.4 to 275.1
south  res_tuser[18:0]                       19     M5     x = 177.1 to 181.8
south  res_tdata[511:0]                      512    M5     x = 179.1 to 442.9
east   none                                  0
=====  ====================================  =====  =====  =================

The top has 1,321 signal pins and the two supply pins of section 6. The AHB
bits that revision A does not read are ahb_htrans[0] and ahb_hwdata[31:12],
[10] and [7:2] (interface specification, section 6.2). The pin placer put
them at the north end of the west edge, and ahb_hwdata[7] at its south end.
Revision B reads ahb_hwdata[10] for the partial-eviction flag, at the same
pin (y = 388.8 um).

The partition is placed by the top only, but its views are handed off too.
Its pins are given in the following table.

=====  =====================================================  =====  =====
Edge   Ports                                                  Pins   Layer
=====  =====================================================  =====  =====
north  operation broadcast, fill, row counts and credits      551    M5
south  write-buffer requests, grants and evictions (wb\_)      232    M5
south  clocks, core_rst_n, scan_en, scan_mode, scan_in,        23     M5
       scan_out
west   none                                                   0
east   none                                                   0
=====  =====================================================  =====  =====

3 Clocks
========

Both clocks enter on the west edge, core_clk within 10 um of the south-west
corner. They are asynchronous to each other, and both run at 100 MHz in scan
shift. The clock trees are built inside the block, so the core's tree ends at
the clock pins. The partitions take hclk only for their spare flops. The
core_clk figures measured on the layouts of record are given in the
following table, at the slow corner.

=========================================  ==============  =========  ===================  ============
Clock pins                                 Insertion       Skew       Measured by          Run
=========================================  ==============  =========  ===================  ============
every core_clk pin of the block            407.6 to        71.5 ps    flat timing          R13 top drop
                                           479.1 ps
the top's core_clk registers               434 ps (mean)   40.9 ps    sign-off, top        R13 top drop
the top's registers on port paths                          28.2 ps    sign-off, top        R13 top drop
a partition's registers, from its pin      228 ps (mean)   16 ps      sign-off, partition  R11 sign-off
=========================================  ==============  =========  ===================  ============

Flat timing (``make flat-timing``) reads the top and its four partitions with
their netlists and parasitics, and its earliest pin is a lockup latch.
Sign-off's clock check of the top times the partitions by their Liberty
views, and its limit on the port-path skew is 45.5 ps. The
specification's limits are 650 ps of insertion delay and 120 ps of skew. No
hclk insertion delay or skew is recorded on the layouts of record.

The ECO stage adds, moves and resizes no cell, so revision B has revision A's
clock trees. No clock figure of revision B is recorded.

4 Resets
========

Both resets are active low and asserted asynchronously. core_rst_n passes
two-stage synchronizers inside the block, while hresetn is released by the bus
synchronously to hclk, as AHB requires. The resets are given in the following
table. The pulse widths are those of the interface specification, section 7,
which the reset bounds of the constraints assume (Stack-VPU floorplan and
flow, section 6).

===========  =========  ====================  ==================  ==========================================
Reset        Clock      Minimum low           Release             Bound in the constraints
===========  =========  ====================  ==================  ==========================================
core_rst_n   core_clk   4 cycles (3,636 ps)   at any time         1,818 ps to its synchronizers,
                                                                  909 ps to op_ready, fill_tready, res_tvalid
hresetn      hclk       4 cycles (10,000 ps)  synchronous to      1,100 ps input budget from hclk, which times
                                              hclk                the AHB slave's release, then 2,500 ps to
                                                                  its synchronizers and, as it falls, to
                                                                  ahb_hreadyout and ahb_hresp
===========  =========  ====================  ==================  ==========================================

The integrator must provide the following.

* hresetn released synchronously to hclk, within the AHB input budget of
  section 5.1.
* core_rst_n low for at least four core_clk cycles, with core_clk running.
* At power-up, both resets asserted.

The AHB slave leaves the fabric reset at the first hclk edge after hresetn
rises and serves an access whose address phase is taken at that edge (interface
specification, section 7.2). An access that meets a core reset ends with ERROR
in the windows of the interface specification, section 7.1, and its response
agrees with what the core side did with it. Each reset may be asserted alone,
and the two may be released in either order. op_ready, fill_tready and
res_tvalid fall in the cycle in which core_rst_n falls, and ahb_hreadyout is
driven high and ahb_hresp low while hresetn is low, through one gate each. These are port-to-port paths with no register. While scan_mode
is high the synchronizers are bypassed, so the test program must hold both
resets high in shift and capture (interface specification, section 8).

In revision B the core reset clears the partial-eviction flag, and a fabric
reset alone leaves it as it is.

5 Port budgets
==============

5.1 Top
-------

Each port budget is the share of the cycle that the block leaves outside it,
counted from the mean clock arrival at the top's own registers of that clock
(the partitions' registers are not counted). An input must arrive at its pin
within the budget after that mean arrival, and an output is valid at its pin
by the period less the budget. Every input is timed with a BUFx4_ASAP7_75t_R
driving it and every output with a 10 fF load. The budgets of the top's
constraints are given in the following table. Both revisions have the same.

==================  =========  ===========  ===========  ===========
Ports               Clock      func (ps)    shift (ps)   Hold (ps)
==================  =========  ===========  ===========  ===========
op\_                core_clk   360          360          0
fill\_              core_clk   450          450          0
res\_               core_clk   450          450          0
ahb\_               hclk       1100         1100         0
scan_in, scan_out   core_clk   100          2000         0
                    (bit 8 on
                    hclk)
==================  =========  ===========  ===========  ===========

The capture mode takes the func budgets. The scan ports take only a token
100 ps in func and capture, because the tester drives and reads them in shift
alone. The hold budget of 0 ps means that an input may change at the mean
clock arrival and an output holds until then. In the hand-off SDC of section
7 each budget is written against one register clock pin whose arrival equals
the mean (-reference_pin), so it stays right at every corner.

scan_en is held at 0 in func and capture and timed in shift alone, from both
clocks with the 2,000 ps budget, to every SE pin and clock-gate test enable of
both levels. Its slowest paths (port to SE pins of the tag unit and of the
spare hclk flops) take 2,397 ps at the slow corner, its worst shift setup
slack is +5,391 ps and its worst hold slack +258 ps. The tester must
therefore let scan_en fall at least 2.2 ns before the launch edge of a
capture at either clock pin (2,085 ps at core_clk and 2,138 ps at hclk at the
slow corner). A tester that changes scan_en within the budget after a shift
edge and launches the capture one shift period after that edge meets this.
The figures come from flat timing of the shift mode with a report of
scan_en's paths added, on the top of record R15 (resets sign-off); they were
not measured again on the top of record R17, whose shift setup slack is
larger (+221.2 ps against +177.0 ps in sign-off).

On the layouts of record, sign-off's slack check of the top passed in every
mode and corner, with a worst setup slack of +19.6 ps (slow), a worst hold
slack of +1.9 ps (fast, from fill_tdata, in every mode) and a shift setup
slack of +221.2 ps. Flat timing passed at both corners in every mode, with
setup +24.8 ps, hold +26.3 ps and shift +211.0 ps at the slow corner and
setup +189.1 ps and hold +5.0 ps at the fast corner (``make flat-timing``,
R17).

5.2 Partition
-------------

The partition's budgets count from the mean clock arrival at the partition's
own registers. They are the worst shares over both corners and all four
copies that ``make partition-boundary`` measured on the routed top, rounded
outward to 10 ps, and are derived in the Stack-VPU floorplan and flow
document, section 5. They are given in the following table.

=========================================  =====  ==========  ==========
Ports                                      Edge   Max (ps)    Min (ps)
=========================================  =====  ==========  ==========
op\_ inputs                                north  450         -10
fill_x\_ inputs                            north  460         0
fill_pair\_ inputs                         north  510         0
fill bank and count inputs                 north  450         0
credits, releases and counter pulses out   north  450         -10
wb\_ inputs                                south  430         0
wb\_ outputs                               south  370         0
core_rst_n                                 south  430         0
scan_in[7:0], func and capture             south  580         0
scan_out[7:0], func and capture            south  580         0
scan_in[8], func and capture               south  1440        0
scan_out[8], func and capture              south  1280        0
scan\_, shift                              south  2000        0
=========================================  =====  ==========  ==========

The budgets were measured on the top before the rebuild of record R11, and
not again on the layouts of record (section 10). Flat timing, which times
these paths through the partitions' netlists, passes on the layouts of
record (section 5.1).

6 Power
=======

The block has one supply, VDD and VSS at 0.63 V to 0.77 V over the kit's
corners, with no power domain or switch. Its supply pins are the top's M7
straps, 126 of each net, 0.544 um wide on a 4.936 um pitch, with each VSS
strap 1.544 um west of a VDD strap. The straps run over the strips and the
partitions. They are meant to be fed from the core's M8 grid, which runs east
to west over the block at 40 um for each net. Since the phase of the M8 lines
is known only once the block is placed, the sign-off runs take VDD lines at
20 + 40 k um and VSS lines at 40 + 40 k um above the south edge, with a source
point on each M7 strap under each line, 1,236 for VDD and 1,106 for VSS
(``signoff/stack_vpu_sources.toml``). The drops below hold for vias from M8
onto the M7 straps at those crossings. In the LEF, the M7 layer between the
straps is blocked.

A partition's supply pins are its M6 straps, 77 of each net, 0.288 um wide on
a 3.24 um pitch, which run east to west across its whole width. Inside the
top, 27 M7 straps of each net cross them, and the partition's sign-off feeds
it at those 2,079 crossings for each net
(``signoff/lane_group_sources.toml``).

The specification's 3% static drop on each rail is shared out between the
levels, because their drops add. The top takes 1.5% from its M7 feed points
to its cells and to the partitions' M6 pins, and the partition 1.5% from its
M6 pins to its cells. The drops and power measured on the layouts of record
are given in the following table.

============================  ===========  ===========  ========  ==============  ===================
Level                         VDD          VSS          Limit     Power           Run
============================  ===========  ===========  ========  ==============  ===================
lane_group                    0.82%        0.73%        1.5%      137.3 mW        R17
stack_vpu                     1.05%        1.15%        1.5%      611.9 mW        R17
both added (``make ir-sum``)  1.864%       1.886%       3%                        R17
============================  ===========  ===========  ========  ==============  ===================

The power is that of the level's bench workload in func mode at the typical
corner. The partition's comes from its own bench, and the top's counts each
partition at the 137.3 mW of the partition's run. The drop in the core's grid
above M7 is not counted in these figures. Revision B's partition gave
137.3 mW and passed its drop check, and the top's revision B 612.0 mW with
VDD 1.05% and VSS 1.15% (R17).

7 Views
=======

``make handoff-rev_a`` builds the views of both levels of revision A from the
routed layouts into ``build/handoff/rev_a/LEVEL/``, and ``make handoff-rev_b``
builds the same set of files for revision B into ``build/handoff/rev_b/LEVEL/``
(section 8). Each revision's folder has a ``SHA256SUMS`` file. The corners are
the kit's SS (slow, 0.63 V, 100 C), TT (typical, 0.70 V, 25 C) and FF (fast,
0.77 V, 0 C). The views are given in the following table.

==================  ====================  ==================================
File                Corners or modes      Contents
==================  ====================  ==================================
LEVEL.gds           all                   layout, cells and partition merged
LEVEL.lef           all                   abstract with pins and blockages
LEVEL_CORNER.lib    slow, typical, fast   timing model, one session a corner
LEVEL.v             all                   netlist from the final database
LEVEL_CORNER.spef   slow, typical, fast   extracted parasitics
LEVEL_MODE.sdc      func, capture, shift  constraints written flat
==================  ====================  ==================================

The GDS holds the four SRAM kinds as empty cells named after their masters,
because the kit gives them as LEF only. The SRAM layouts must be merged in
by the chip's stream-out.

The LEF closes every layer inside the block and keeps the shapes within 1 um
of the edge as drawn. Its supply pins are the M7 straps alone, and its M7
blockage is cut into bands that keep 0.15 um from each strap, so that a via
from M8 can land on any strap. The partition's abstract is made the same way
on M6.

Each Liberty view times the block from the merged constraints (scan_mode and
scan_en free), so one view covers all three modes, with the input drivers
left out because the parent drives the pins with its cells. The top's
views read the partition's views of the same corner. Note that the timing
model leaves out the exceptions given with -to or -through, which at the top
are the reset bounds of section 4 and the bounds of the AHB crossing, so the
model may be tighter than the block on those paths (R12 hand-off views).
Those paths are timed by the SDC. The partition's constraints have no such
exception.

The netlist contains no taps, fillers or decaps. It keeps the scan ports, and
its partitions are instances of ``lane_group``, whose netlist is in its
folder.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, which flat timing also reads at both corners.

Each SDC is the level's constraints for one mode, read on the routed layout
with its clock tree and written back as plain SDC commands, with the port
delays against their reference pins. The comments and reasons of the
exceptions stand in the constraints files in ``constraints/``. Read back on
the routed layouts at the slow corner, the func SDC of each level gave the
same worst slacks as the constraints it came from (R12 hand-off views). That
comparison was made on the earlier top of commit 6cd7470 and not repeated on
the layouts of record.

8 Revision B
============

8.1 Function
------------

Revision B has the ports, port timing, operation encoding, fill and register
map of revision A, and ID reads 56505501 in both. What differs is given in
the following table, from the interface specification, section 9.

=====================  =====================================  ==========================================
Item                   Revision A                             Revision B
=====================  =====================================  ==========================================
Row count of 0         consumes one count entry, writes       consumes one count entry in one cycle,
                       nothing                                writes +0.0 into the row's word
ROWS                   rows with a count from 1 to 256        also rows with a count of 0
STATUS bit 10          reserved, reads 0, writes ignored      PARTIAL, sticky, write 1 to clear, set by
                                                              every line that leaves the write buffer
                                                              with fewer than 16 valid words
ahb_hwdata[10]         not read                               read as STATUS bit 10 (write 1 to clear)
=====================  =====================================  ==========================================

PARTIAL is set whatever CONTROL.COUNT_EN holds, and COUNT_CLEAR leaves it
alone. When a write that clears it meets a new partial eviction in one cycle,
the flag stays set. The directed tests of both changes fail on revision A's
RTL and pass on revision B's (R12 revision B function), and the partition
bench passes on revision B's routed netlist of the partition (R13 revision B).

8.2 Layout
----------

The ECO stage reads revision A's routed database of each level and connects
spare cells by new wiring and vias above M1, and stops if any instance is
added, moved or resized. In the partition's whole run, placement, pins,
outline and base layers passed the frozen check against revision A, with no
cell added, moved or resized, and so did the top's (R17). The XOR of the two
revisions' GDS found no difference on the 42 layers below V1 of the partition
and the 43 of the top (``make xor-LEVEL``, R17). The spares
that each level used, from its spare report (``make spares-LEVEL``), are given
in the following table.

==========  ============  ============================================  ===========  =========
Level       Change        Spares used                                   Clusters     Count
==========  ============  ============================================  ===========  =========
lane_group  zero count    12 NAND2, 12 INV                              54, 57, 69,  24 of 30
                                                                        70, 72
stack_vpu   partial flag  8 NAND2, 1 NOR2, 7 INV, 1 OAI22, 4 buffers,   36, 37, 44,  23 of 30
                          flops spare_45_ff_hclk and spare_45_ff_core   45, 80
==========  ============  ============================================  ===========  =========

The partial flag uses no spare in the partition, and the zero count none at
the top. The hclk flop holds write data bit 10 and the core_clk flop holds the
flag. Three buffers delay write data bit 10 for hold, as the hold buffers of
the other bits delay them (R12 ECO stage), and the fourth repeats the core
reset halfway along its 160 um to the flag's gates, for slew (R17). The partition keeps 2,177 free spares
(AOI22 289, buffer 289, core_clk flop 89, hclk flop 89, INV 277, NAND2 277,
NOR2 289, OAI22 289, XOR2 289) and the top 4,569 (AOI22 574, buffer 570,
core_clk flop 286, hclk flop 286, INV 567, NAND2 566, NOR2 573, OAI22 573,
XOR2 574).

8.3 Views
---------

``make handoff-rev_b`` takes revision B's layouts from the ECO stage in
``build/rev_b_layout/``. Its GDS of the top holds the partition's revision B.
The stage writes no parasitics, so each level is extracted by the ECO stage's
timing session. The partition's constraints are the same in both revisions,
so its revision B views are made as revision A's are. The top's revision B
Liberty views and SDC are written from the patched constraints of the
revision B copy, in which spare_45_ff_hclk joins the AHB request word and
spare_45_ff_core its takers, so that the flag's crossing gets the request
word's 909 ps bound and no hold check. No record compares revision B's views
with its layouts.

9 Estimates
===========

The following figures are estimates, and are marked so in the records.

* Every timing figure, slack and Liberty view, because the kit's SRAMs have a
  typical view only (0.7 V, 25 C). It is used at every corner, derated by 10%
  both ways on delays and checks.
* The top's sign-off timing, clock figures and routing, because they take
  each partition by its Liberty view and its abstract. Flat timing (section
  3) reads the partitions' netlists and parasitics instead.
* The static drop and the power, which count the specification's SRAM powers
  of 3 mW per 256x64, 2 mW per 256x32, 1 mW per 64x28 and 5 mW per 64x256.
* The pin positions of the AHB bits that revision A does not read, which the
  pin placer may move on any rebuild of revision A.

10 Open
=======

The block is not signed off. The following items are open.

* Revision B's sign-off. Both levels' whole runs are OPEN on the frozen M1
  item alone, which counts the V1 vias on the rewired M1 pins as M1 changes
  and stands in ``signoff/pending`` with the XOR in its place; the top's
  levels item reads the partition's revision B run as open on that item
  (R17). The top's other checks passed (setup +19.6 ps, hold +1.9 ps).
* The release runs, and release 1.0.
* A block whose counts add up to more than 256 entries in a lane is undefined
  and not detected (interface specification, section 3.3).
* The top's arrivals exceeded the partition's port budgets by 13 to 20 ps on
  the top rebuilt in record R11 (fill bank and count inputs 467.9 ps against
  450, north outputs 469.8 ps against 450, core_rst_n 443.3 ps against 430),
  and were not measured on the layouts of record. Budgets from the 120 ps
  skew limit are not met by the partition (R11 constraints).
* The grid's 7.58 um strap inset is not derived in the Stack-VPU floorplan
  and flow document.
* The tag pipeline model runs 569 s, past the five minutes that a model may
  take (R14 resident tail).
* Mutant survivors 4, 14, 20, 29, 92, 94, 98 and 105 of the partition and
  20 and 97 of the top are not caught by the benches (R17). The control
  survivors 92, 94, 98 (the sequencer's padding runs), 105 (the x RAM's chip
  enable) and 97 (the sequencer's skip condition) need better tests.
* The wait-state bound of the interface specification, section 6.1, is not
  checked for the first access after a fabric reset at clock ratios other
  than the bench's (R15 resets sign-off).
* The crossing check takes u_hrst_release, the AHB slave's one-stage reset
  release, on its reason, and its release is timed by the constraints alone.
