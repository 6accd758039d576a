.. ============================================================================
.. architecture.rst : the Stack-VPU implementation specification
.. ============================================================================

===============================
Stack-VPU architecture
===============================

1 Design
========

Stack-VPU is the datapath of one vector core: 16 FP32 lanes that run sparse
matrix-vector multiply from a banked scratchpad, at 1.1 GHz in ASAP7. The lanes
are built in four identical hardened partitions (module ``lane_group``,
instances ``u_group0`` to ``u_group3``) of four lanes each, with their 16 SRAMs.
The top (module ``stack_vpu``) holds the operation input, the fill
distribution, the write buffer's tag unit, the result drain with four line
buffers, the registers and the reset synchronizers, for 68 SRAMs in all. The
number of lanes in a partition is the parameter LANES_PER_GROUP. It is 4, as
set from the first synthesis (section 8).

The matrix format, operations, fill and result formats, registers and resets
are specified in the Stack-VPU interface document. The partition's ports and
the contracts between the RTL units are in the partition document.

2 Lane
======

2.1 Pipeline
------------

Each lane contains an issue register with its own read pointer into the
partition's operation store, a row-count sequencer, a gather unit, an FP32
fused multiply-add with two partial sums, a 32-entry register file in
flip-flops, a 16-entry result queue, and its word of each of the eight
write-buffer lines. The pipeline is given in the following table.

=========  =====  ==============================================================
Stage      Cycle  Work
=========  =====  ==============================================================
Issue      0      the sequencer decrements the row count, tests it for zero and
                  selects the prefetched next count, all in one cycle
G1         1      the matrix-bank address is registered and drives the bank
G2         2      the bank's {column, value} word is registered, and column[7:0]
                  drives the x RAM's address
G3         3      the x RAM is read
G4         4      the multiplier operands are registered
M1, M2     5, 6   24 x 24 multiply to six carry-save rows, then to the product
M3         7      the product is normalized, and its exponent difference
                  against each possible addend is registered
A1, A2     8, 9   accumulate loop: align, add, normalize and round, with the
                  partial sum of the entry's parity as addend
R0 to R2   10-12  at a row end the two partial sums are aligned, added and
                  rounded
Queue      13     the row result enters the result queue
=========  =====  ==============================================================

The matrix-bank address reaches the operand register in 4 cycles, against a
limit of 5. No SRAM drives another SRAM's pins, because a register sits between
the bank and the x RAM.

The accumulate loop takes two cycles, so entries of a row alternate between two
partial sums. At a row end both sums move to the reduction adder and restart
at +0.0, and the next row can issue in the following cycle. The reduction
adder accepts a row end in every cycle, so rows of one entry retire one a
cycle. A row end travels on its own token, with a valid bit apart from the
entry's. A count of zero makes a token with no entry, which revision A drops at
issue.

2.2 Register operations
-----------------------

SETI, LOADX, MADD and STORE pass through the same pipeline as matrix entries,
so register write-back (6 cycles after G4) and results (9 cycles after G4)
leave in order at fixed latencies. A
scoreboard holds an operation whose source register has a write in flight.
STORE words join row results in the result queue.

2.3 Memories
------------

A lane's memories are given in the following table. The kit's SRAMs have one
read-write port, a read latency of one cycle, and all their pins on the west
edge on M4.

==================  ===============  ============================================
Memory              Macro            Use
==================  ===============  ============================================
Matrix bank 0, 1    fakeram_256x64   {column, value} pairs, one bank filled while
                                     the other is read
x RAM               fakeram7_256x32  the slice's x sub-vector, read once per entry
Count RAM           fakeram7_64x28   64-entry circular queue of {line, count}
==================  ===============  ============================================

The count RAM's port is shared by the sequencer, which has priority, and the
fill, whose counts wait in a four-entry buffer. The top counts the buffer's free
places for every lane and sends a count only against one of them, so no count
is lost when rows of one entry keep the port busy.

Padding counts that follow each other are written as one entry, a run whose
length (1 to 64) takes the place of the line index, as long as the run's entry
has not been read. The sequencer drops a run of its running block as the run
arrives from the RAM, behind a row that is still issuing, so the run takes no
issue cycle and no prefetch place. A run that cannot be dropped there is
dropped from the head of the prefetch, or takes one cycle as the current count.
The queue's frees for the counts of a run return to the top one a cycle.

3 Top
=====

3.1 Operations
--------------

An operation is registered at the west edge, again in the middle of the north
strip, and then at each partition's north edge. It reaches every lane's issue
register in at most 4 cycles. Each partition keeps one eight-entry operation
store with a read pointer for each lane and returns a pulse when its slowest
lane frees an entry. The top keeps a credit counter for each partition and
asserts op_ready only while every partition has a free entry. Each lane stops at
a FLUSH until that FLUSH has left the write buffer, so results of later
operations never join an earlier packet.

3.2 Fill distribution
---------------------

Announcements queue in operation order. A pair beat holds entry i for lanes 0
to 7 or for lanes 8 to 15 in alternate beats, so partitions 0 and 2 take the
low 256 bits and partitions 1 and 3 the high 256 bits, and the fill runs at 8
entries per cycle. x elements go to all partitions on a separate 32-bit bus,
one a cycle. The top keeps each lane's bank, count and x state and holds
fill_tready low until every lane that a beat writes can take it. After an
early fill_tlast the fill writes the rest of the announcement itself, so the
lanes finish their block with the error flagged.

3.3 Write buffer
----------------

The write buffer has eight lines of 16 words, fully associative, with
replacement in allocation order. Tags, valid bits, word masks and order are in
the tag unit in the south strip between ``u_group1`` and ``u_group2``. The data
words are in the lanes. A lane with a row result queues it and sends {valid,
line index}, with at most four requests unanswered. The tag unit keeps a
four-entry request queue for each lane and works on each queue's head. Its first
cycle compares the heads with the eight tags, and its second compares the heads
in decision with each other, grants the hits, allocates one line among the
misses and grants every lane that asked for that tag. Allocations and evictions
of the second cycle are forwarded to the requests in the first, so no two lines
hold one tag and no request hits a line that is leaving. A refused head stays
in the second cycle and is decided again in the next one, from its own compare
less the line just evicted. A grant reaches its lane 4 cycles after the request
left it.

A result for a word that is already valid evicts that line first, so no word is
overwritten. A miss takes a free line, or else evicts the oldest line, whole or
partial, also in the cycle in which the last free line is allocated while
misses of two line indices wait, one of them refused in the cycle before. A line also leaves when its mask is full and at
FLUSH. A line granted in the same cycle is never the victim, so an eviction
read reaches the lanes at least one cycle after the line's last grant write,
because grants and evictions pass the same two registers to the lanes.

3.4 Result drain
----------------

The drain holds two ways of 64 lines of 512 bits, each way a pair of
fakeram7_64x256 for the low and high halves. Lines are written into the ways in
turn and read in the same order, one beat a line. The word mask, line index and
last flag of each buffered line are kept in flip-flops beside the line buffers.
When both ways are full, evictions, then allocations, then lanes stall.

3.5 Registers
-------------

The registers sit behind an AHB-Lite slave on hclk. Each access crosses into
core_clk by a four-phase request and acknowledge handshake through two-stage
synchronizers, with address and data held stable, and the slave inserts wait
states until the acknowledge. The acknowledge carries an error bit, held stable
beside it, which the core side sets when it refuses an access during a core
reset. The slave adds a core reset only where it reaches the hclk side with or
after the acknowledge, so that a response always agrees with what the core side
did (interface specification, section 7.1).

4 Clocks, resets and modes
==========================

core_clk runs at 909 ps and enters at the southwest corner. hclk runs at 2.5 ns,
asynchronous to core_clk, and enters on the west edge. The partitions take hclk
only for spare flip-flops. The sign-off modes are given in the following table.

========  =========  =======  =======================================
Mode      scan_mode  scan_en  Clocks
========  =========  =======  =======================================
func      0          0        core_clk 909 ps, hclk 2.5 ns
capture   1          0        core_clk 909 ps, hclk 2.5 ns
shift     1          1        both at 10 ns
========  =========  =======  =======================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of DFFASRHQNx1 flip-flops, which stays out of the scan chains and
is bypassed in scan_mode. The AHB slave alone leaves the fabric reset through
one such flip-flop, at the first hclk edge after hresetn rises, because the bus
releases hresetn synchronously to hclk. Its registers have no reset and read as
idle while that flip-flop holds the reset, except the request to the core side,
which the flip-flop clears asynchronously and which is therefore a
DFFASRHQNx1 outside the scan chains too. op_ready, fill_tready and res_tvalid
are gated by the raw core reset, so they fall with it. Control registers reset
synchronously, because ASAP7's scan flip-flops have no asynchronous reset, and
datapath registers have no reset. The core side of the AHB handshake is reset
by hresetn through its own synchronizer on core_clk and not by the core reset.
The only crossings are the handshake and the reset synchronizers.

Each lane has its own clock gate, the kit's ICG behind a wrapper with its test
enable on scan_en. It is enabled while reset is asserted, while the lane holds
an operation, a valid pipeline token, a queued result or an outstanding request,
and while a fill write, grant or eviction read is on its way to the lane.

5 Floorplan and power grid
==========================

The partition is 136.08 x 250.56 um with its four lanes in bands from north to
south. Each band holds the lane's two matrix banks and x RAM on the west side,
with bank 0 and the x RAM facing each other across a 20 um gather channel, and
the count RAM against the east edge facing the lane logic. Fill and operation
pins lie on the north edge, and write-buffer, clock, reset and scan pins on the
south edge. The outline is derived from the first synthesis for 62%
utilization at routing: 11,690 um2 of cells grown 12% for scan and 20% for the
clock tree and repair, plus 2% spares and the taps, give 16,157 um2, which needs
26,060 um2 of free core, and the 16 SRAMs with their halos add 8,050 um2.

The top is 625.5 x 391.0 um, 1.6 times as wide as tall. The four partitions
stand in a row in R0 with 12 um plain channels between a 70.2 um north strip
(fill and operation broadcast) and a 70.2 um south strip (tag unit at the
centre, the drain's four line buffers in two facing pairs, one for each
half of the line, and result output). The
33.2 um west strip holds the operation input, the AHB slave and the registers,
and core_clk enters near the southwest corner. The east edge abuts the next
core and carries no pins.

The partition's grid has M1 and M2 rails, M5 straps that also cross the SRAMs'
M4 supply bars, and M6 straps that are its supply pins. The top adds M7 straps
that land on the partitions' M6 pins. Sizes, places, straps and the partition's
port budgets are derived in the Stack-VPU floorplan and flow document.

6 Budgets
=========

6.1 Sizes and timing
--------------------

The budgets are given in the following table. Cell counts are those of
synthesis at commit 29fb757 (``make synth-LEVEL``), SRAMs and partitions
aside.

=====================================  ================  ========================
Item                                   Budget            Basis
=====================================  ================  ========================
Cells, lane_group                      92,448            140,000 limit
Cells, stack_vpu own logic             50,883            section 6.2
core_clk insertion delay               280 ps partition  650 ps flat, 50 ps
                                       320 ps top        in reserve
core_clk skew                          120 ps            flat, all sinks
Static IR drop                         1.5% each level   3% shared, drops add
SLVT share                             35% each level    specification
Write-buffer request to grant          4 cycles          two decision cycles
Operation port to issue register       4 cycles          specification
Bank address to operand register       4 cycles          5-cycle limit
=====================================  ================  ========================

6.2 Top logic by unit
---------------------

The top's own logic was estimated at 20,000 cells, and synthesis gives
50,883, of which the result drain and the tag unit with its request queues
hold 86%. The corrected planned size is the synthesized size, split by unit
in the following table. The split comes from ``make synth-units`` at commit
29fb757, a synthesis of the top that optimizes across the units and then
groups the cells by module. It gives the same 50,891 cells and 13,508.3 um2
as the flow's flat synthesis, which counts the four SRAMs and the four
partitions among its cells.

==========================================  ======  ========  ===========
Unit                                        Cells   Share     Area (um2)
==========================================  ======  ========  ===========
Result drain (u_result.u_drain), SRAMs      22,409  44.0%     3,479.2
aside, with its clock gate
Tag unit (u_result.u_tag), queues aside     15,712  30.9%     1,993.8
Request queues, 16 in the tag unit          5,446   10.7%     920.8
Result path's own logic (u_result)          458     0.9%      57.8
Fill distribution (u_fill)                  3,205   6.3%      570.9
Registers and AHB slave (u_regs)            1,534   3.0%      234.1
Operation input (u_op)                      675     1.3%      108.7
Reset synchronizers and lockup latches      39      0.1%      8.7
Buffers and inverters between the units     1,405   2.8%      64.5
Total                                       50,883  100%      7,438.7
==========================================  ======  ========  ===========

The drain's 22,409 cells include 6,840 flip-flops. The drain keeps the
word mask, line index and last flag of every buffered line in flip-flops
(section 3.4), and selects the 512-bit read beat between its two ways bit
by bit.

6.3 Spares
----------

Every cell must lie within 25 um of a spare, and the spares must make up
at least 2% of the cell area, with spare flip-flops on both clocks. The
count follows from the 25 um rule first. The flow seats one cluster in
every bin of a grid of at most 20 um that holds logic or free rows, and
adds one wherever a cell lies more than 18 um from every cluster. The
smallest cluster holds one flip-flop on each clock (0.729 um2) and one set
of seven gates (0.904 um2), so the rule alone sets a floor of 1.633 um2 per
cluster. The sets are then raised to reach 2.2% of the placed cell area
where the floor is lower. The figures of each level are given in the
following table, from the placement of the build at commit 29fb757
(``make gds-LEVEL``) and the routed layouts of records R08 and R09.

==============================  =======================  =====================
Figure                          lane_group               stack_vpu
==============================  =======================  =====================
Grid                            19.4 x 19.3 um           19.5 x 19.5 um
Clusters                        88                       293
Floor set by the 25 um rule     143.7 um2, 0.94%         478.5 um2, 4.91%
Sets placed                     306 (3 or 4 a cluster)   586 (2 a cluster)
Gates and flops                 2,142 and 176            4,102 and 586
Spare area at placement         340.8 um2, 2.20%         743.3 um2, 7.42%
Share and reach after routing   2.12%, 12.6 um           6.75%, 14.9 um
==============================  =======================  =====================

The partition's share is set by the 2% bar and the top's by the 25 um
rule. The top's logic lies in thin strips around the partitions, so it
needs 293 clusters for 9,246 um2 of cells, where the 2% bar alone would
need 189 um2. A disc of 25 um holds about five bins of the 19.5 um grid, so
the second set in each of the top's clusters brings the gates within reach
of a point in the strips from about 35 to about 70, against the 30 that a
late change may use.

7 Test and late change
======================

Every flip-flop except the reset synchronizers becomes a scan flop. A partition
has eight core_clk chains and one hclk chain. Top chain k runs from scan_in
through chain k of u_group0 to u_group3 and then through the top's own flops
to scan_out, with a lockup latch at each partition boundary. The three
latches between partitions stand in the RTL (scan_lockup), so that the
partitions' scan inputs are the same in the RTL and the netlist; the latch
after u_group3 is added with the stitching. Spare cells stand in clusters
on a grid of at most 20 um (section 6.3). Late change 1 lets the
row-end token of a zero count pass issue, so the reduction writes +0.0. Late
change 2 adds a sticky partial-eviction flag in STATUS bit 10, from the event
and the write-one-to-clear decode that revision A already has.

8 Verification
==============

The reference model is transaction-level SystemVerilog with FP32 computed
exactly in integers. The top-level testbench uses it as its scoreboard and
tests the partitions where they stand. Two Murphi models check the write
buffer, and a cycle-level model sets the result-queue depth and predicts the
throughput figures. They are described in the model document.
