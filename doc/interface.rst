.. ============================================================================
.. interface.rst : ports, operations, fill, results and registers
.. ============================================================================

==========================
Stack-VPU interface
==========================

1 Overview
==========

Stack-VPU computes y = A x for a sparse matrix A in the stride-combined,
transposed row format of Zhang et al., "Breaking the performance bottleneck of
sparse matrix-vector multiplication on SIMD processors", section 3.1. Lane k
(0 to 15) owns matrix rows k, k+16, k+32 and so on, so the j-th row of lane k
in a slice is row 16 j + k and its result belongs to word k of result line j.
The columns are cut into slices of 256, and each slice's x sub-vector is copied
into every lane.

The host sends decoded operations on the operation port, the matrix, counts
and x on the fill port, and receives row results as 512-bit lines on the
result port. Registers are reached over AHB-Lite on hclk. Every port except
the AHB port is synchronous to core_clk.

2 Ports
=======

The ports of ``stack_vpu`` are listed in the following table. Directions are
seen from the block.

============================  =====  ======  ===========================================
Port                          Dir    Clock   Description
============================  =====  ======  ===========================================
core_clk                      in             core clock, 1.1 GHz
core_rst_n                    in     async   core reset, active low
hclk                          in             fabric clock, 400 MHz, asynchronous
hresetn                       in     async   fabric reset, active low
op_valid                      in     core    operation valid
op_ready                      out    core    operation accepted when high with op_valid
op_data[95:0]                 in     core    decoded operation (section 3)
fill_tvalid                   in     core    fill beat valid
fill_tready                   out    core    fill beat accepted when high with fill_tvalid
fill_tdata[511:0]             in     core    fill beat (section 4)
fill_tlast                    in     core    last beat of an announced fill
res_tvalid                    out    core    result beat valid
res_tready                    in     core    result beat accepted when high with res_tvalid
res_tdata[511:0]              out    core    result line, word k at bits [32k+31:32k]
res_tkeep[63:0]               out    core    byte enables, four bits per valid word
res_tuser[18:0]               out    core    line index of the beat
res_tlast                     out    core    last beat of a FLUSH packet
ahb_hsel                      in     hclk    AHB-Lite slave select
ahb_haddr[11:0]               in     hclk    byte address in the 4 KB window
ahb_htrans[1:0]               in     hclk    transfer type
ahb_hwrite                    in     hclk    write when high
ahb_hsize[2:0]                in     hclk    transfer size
ahb_hwdata[31:0]              in     hclk    write data
ahb_hready                    in     hclk    previous transfer complete on the bus
ahb_hreadyout                 out    hclk    this slave's transfer complete
ahb_hresp                     out    hclk    0 OKAY, 1 ERROR
ahb_hrdata[31:0]              out    hclk    read data
scan_en                       in     both    scan shift enable, 0 in functional use
scan_mode                     in     both    test mode, 0 in functional use
scan_in[8:0]                  in     both    scan chain inputs
scan_out[8:0]                 out    both    scan chain outputs
============================  =====  ======  ===========================================

Either clock may run at any frequency up to its rated one, at any ratio.

The operation, fill and result ports follow the valid/ready rules of AXI4-Stream.
A transfer takes place on a rising edge of core_clk at which valid and ready are
both high. Once asserted, valid and the data are held until the transfer. Ready
may rise and fall at any time. Only the result port's data is driven by the block,
and res_tvalid never falls before its transfer, except at a core reset, which pulls
it low at once (section 7.1).

3 Operations
============

3.1 Encoding
------------

An operation is one 96-bit word. Bits [95:92] hold the opcode. The fields of each
operation are given in the following table. Bits not listed are ignored.

==========  ======  ============  =================================================
Opcode      Value   Fields        Action
==========  ======  ============  =================================================
LOAD_X      1                     next 16 fill beats are an x sub-vector
LOAD_CNT    2       [5:0] N       next N fill beats are row counts, N = 1 to 32
LOAD_PAIR   3       [16] B,       next 2 E fill beats are pairs for bank B,
                    [8:0] E       E = 1 to 256
COMPUTE     4       [16] B,       every lane computes N rows of its count queue
                    [5:0] N       against bank B, N = 1 to 32
FLUSH       5                     drain every result line, end with res_tlast
SETI        8       [36:32] D,    r[D] = immediate, in every lane
                    [31:0] I
LOADX       9       [36:32] D,    r[D] = x[A], in every lane
                    [7:0] A
MADD        10      [36:32] D,    r[D] = r[P] x r[Q] + r[R], rounded once
                    [44:40] P,
                    [52:48] Q,
                    [60:56] R
STORE       11      [44:40] P,    word k of line L = r[P] of lane k
                    [18:0] L
==========  ======  ============  =================================================

Any other opcode, and a field outside its range (N of 0 or above 32, E of 0 or
above 256), sets STATUS.OP_ERR. Such an operation is accepted and then discarded.

3.2 Order
---------

Every lane executes the operations in the order accepted, each at its own pace.
LOAD_CNT and LOAD_PAIR are announcements for the fill only and take no lane
time. A lane waits at COMPUTE until bank B holds a completed fill and until each
count it needs has arrived. It waits at LOAD_X until the new x sub-vector has
been written, and at FLUSH until that FLUSH's last line has left the write
buffer. Register operations complete in order, and one that reads a register
sees every earlier write.

The host must keep the following rules.

1. Each COMPUTE of bank B is preceded by exactly one LOAD_PAIR of bank B since
   the previous COMPUTE of that bank.
2. The LOAD_CNT operations before a COMPUTE supply at least the N counts that it
   uses.
3. At each LOAD_CNT, its N plus the N of every earlier LOAD_CNT that was
   executed, less the N of every earlier COMPUTE, is at most 64, the depth of
   the count queue.
4. The counts that one COMPUTE takes in a lane add up to at most 256 entries
   (section 3.3).

Up to two blocks can be resident, one in each bank, when the counts of both fit
the count queue. Rule 3 counts only COMPUTE operations ahead of the LOAD_CNT in
the operation stream, because a later COMPUTE may wait for a pair fill that
stands behind the count beats in the fill (LOAD_CNT 32, LOAD_CNT 32, LOAD_CNT 1,
LOAD_PAIR, COMPUTE would otherwise stop both ports for good).

A LOAD_CNT that breaks rule 3 sets STATUS.COUNT_ERR and is discarded. Its N
fill beats are still taken, with the checks of section 4.3, and nothing is
written, so the fill stays in step with the host. The counts already queued
are kept, and the following operations use them in order. For this check, a
COMPUTE that breaks rule 2 takes only the counts still held. A block that breaks
rule 4 is not detected. Its lane reads the bank from address 0 again after
address 255, its results are undefined, and it completes the COMPUTE.

3.3 Row computation
-------------------

A COMPUTE takes N count entries in turn. An entry holds a line index L and a
count C. The row takes the next C entries of bank B, starting at address 0 for
the first row of the block. Entry n of the row (n from 0) is added into partial
sum n mod 2 by a fused multiply-add:

    p[n mod 2] = round(p[n mod 2] + value x x[column[7:0]])

Both partial sums start at +0.0. The row's result is round(p[0] + p[1]) and is
written into word k of line L by lane k. A count of 0 consumes one count entry
and writes nothing (revision B writes +0.0, section 9.2). A count from 257 to 511 is padding: it consumes one count
entry and writes nothing, so lanes with fewer rows in a block are padded to N.
The counts of one block sum to at most 256. Entries past the E of the block's
LOAD_PAIR are undefined, and so are the results of rows that read them.

3.4 Arithmetic
--------------

Numbers are IEEE 754 binary32, rounded to nearest even. The exceptions to the
standard are the following.

* A subnormal input is taken as zero of the same sign.
* A result is rounded with an unbounded exponent. If its magnitude is then below
  2^-126, it is replaced by zero of the same sign.
* Every NaN result is 0x7FC00000, whatever the inputs' payloads.
* A fused multiply-add rounds once. The sign of an exact zero sum is + unless
  both terms are -0.

Overflow gives infinity of the proper sign. Infinity times zero, and the sum of
infinities of opposite sign, give NaN. No flag is raised for any of these.

4 Fill
======

4.1 Beats
---------

Fill beats are taken in the order of the announcements (LOAD_X, LOAD_CNT,
LOAD_PAIR) in the operation stream. fill_tready is low while no announcement is
open, except while the beats after a long fill are dropped (section 4.3). The
content of each kind of beat is given in the following table.

==========  ===========  ======================================================
Kind        Beats        Content of beat j
==========  ===========  ======================================================
x           16           bits [32i+31:32i] hold x[16 j + i], i = 0 to 15
counts      N            bits [32k+27:32k] hold count entry j of lane k:
                         [27:9] line index L, [8:0] count C; [32k+31:32k+28]
                         are ignored
pairs       2 E          beat 2 i holds entry i of lanes 0 to 7, beat 2 i + 1
                         of lanes 8 to 15; lane m's entry (m within the half)
                         is at bits [64m+63:64m], with the column in [63:32]
                         and the value in [31:0]
==========  ===========  ======================================================

The last beat of each announcement must carry fill_tlast, and no other beat may.

4.2 Flow control
----------------

The fill never overwrites data that a lane still needs. fill_tready stays low
until every lane that the beat writes can take it, as follows.

* An x beat waits until every lane has reached the LOAD_X in its operation
  stream. The elements are then written to all lanes one per cycle, so the port
  accepts at most one x beat in 16 cycles.
* A count beat waits until every lane has room in its count queue and in the
  small buffer in front of the count RAM.
* The first pair beat of bank B waits until every lane has finished the previous
  COMPUTE of bank B. The bank then counts as filled once its last beat is
  written.

4.3 Length errors
-----------------

If fill_tlast arrives before the announced last beat, STATUS.FILL_ERR is set.
The block writes the remaining entries of the announcement itself, without
taking beats: zeros for x and pairs, and padding (count 511) for counts. Every
lane can therefore finish its work, and the fill continues with the next
announcement. If the announced last beat arrives without fill_tlast,
STATUS.FILL_ERR is set, and the following beats are accepted and dropped up to
and including the next beat with fill_tlast. The next announcement then starts
with the beat after it.

5 Results
=========

5.1 Write buffer
----------------

Row results and STORE words are gathered into lines of 16 words, one word for
each lane, in an eight-line write buffer. Lines leave as one beat each on the
result port, in the order in which they were allocated. The oldest line leaves
when all its 16 words are valid, when a new line is needed and none is free,
when the last free line is allocated in a cycle in which two requests of
different line indices miss and one of them was refused in the cycle before,
when a result finds its own word of a line already valid, and at FLUSH. A
younger full line waits for the older ones. A line that leaves partly valid
gives a beat with the other words' keep bits low, and the data in those words
is undefined. Beats with equal line index carry partial results, which the
receiver adds.

Where requests meet in the write buffer the outcome is as follows.

* Several lanes that send results for one line index in the same or nearby
  cycles share one line.
* A result for a word that is already valid in its line (a second slice, or a
  STORE) never overwrites it. The lines up to and including that one leave
  first, and the result starts a new line with the same index.
* Apart from the allocation order and the FLUSH rule below, the host must not
  depend on how results are split over beats.

5.2 FLUSH
---------

FLUSH waits until every lane has reached it and every result of the operations
before it is in the write buffer. It then sends every line in allocation order
and ends the packet with res_tlast on the last beat. A FLUSH that finds no line
sends one beat with res_tkeep all zero, res_tuser zero and res_tlast high, so
FLUSH after FLUSH gives one such beat each. No result of an operation after a
FLUSH leaves before that FLUSH's last beat, because every lane stops at the
FLUSH until its last line has left the write buffer.

5.3 Back-pressure
-----------------

The result drain buffers 128 lines. When res_tready is held low and the drain is
full, the write buffer, then the lanes, then op_ready and fill_tready stop in
turn, and no data is lost. Traffic resumes when res_tready rises.

5.4 Grant wait
--------------

Each lane's results wait at the write buffer in a queue of four requests, and
the oldest is decided in one cycle. A request that is refused is decided again
in the next cycle. When a lane is refused because no line is free for it, the
oldest line leaves and the line that it frees is reserved for one of the lanes
refused in that cycle. That lane alone may take the line at its next
decision, and the other lanes take only lines beyond the reserved one. A lane
left out when another takes the last free line gets no reservation, because
no line is reserved in that cycle and the line that the same cycle's eviction
frees is open to every lane. One lane at a time holds the turn,
which puts it first both for a free line and for a reservation. The turn
passes to the next lane one cycle after the grant of the lane that holds it,
or at once when that lane has no request waiting.

The grant wait of a request is the number of core_clk cycles from its arrival
at the write buffer to its grant, counted while the drain has room. The lane
on turn reaches a decision within one cycle of receiving the turn. There it is
granted, or it takes a free line, or it is refused with a line reserved for it
and is granted at its next decision, one cycle later. Each lane therefore
holds the turn for at most four cycles, and the wait is bounded as the
following table gives.

==============================================  ======
Step                                            Cycles
==============================================  ======
turns of the other 15 lanes, 4 cycles each      60
own decision after receiving the turn           1
next decision, with the reserved line           1
grant wait, at most                             62
==============================================  ======

The bound assumes that the eviction which the lane on turn needs is not held
back. An eviction also waits in a cycle with a grant into the oldest line,
which each of its 16 words can cause once, and a request whose word is
already valid waits until its line and every older one have left, one
eviction per cycle. The unit testbench of the result path checks the bound in
every run at its ports, where the request and grant registers add two cycles,
so a wait above 64 cycles fails.

5.5 Short rows
--------------

For rows of r entries each lane produces a result every r cycles, so the 16
lanes produce 16/r results per cycle. Every line leaves as one beat, the
result port takes one beat per cycle and the write buffer allocates at most
one line per cycle. With w valid words per beat on average, the rate is
therefore at most

    min(16, r w) entries per cycle.

Lanes that write the same line index in step fill every line (w = 16), so the
bound is 16 for every r. Lanes that write different line indices share a line
only while it is held. A line is evicted once eight newer lines are needed, so
two lanes whose line indices lie eight or more apart never share one. If the
lanes' line indices, taken as offsets from the lowest, are covered by no fewer
than c windows of eight consecutive offsets, every line index gives at least c
beats, w is at most 16/c, and the rate is at most min(16, 16 r / c).

In the testbench's drifted runs the lanes start at offsets 0, 4, 5, 7, 8, 9,
11 and 14 (lines 24 to 38), which two windows cover, so w is at most 8 while
the lanes keep that spread. The bound and the figures of the workload run
(``+test=workload``) are compared in the following table. The beats are those
of the two blocks of each run.

=======================  =====  ====================  ====================  ===========
Rows                     Bound  Before the turn       With the turn         Beats, with
                                and reservation       and reservation       the turn
=======================  =====  ====================  ====================  ===========
1 entry, drifted         8      3.02                  4.63                  138
2 entries, drifted       16     5.99                  6.69                  138
1 entry, aligned         16     12.96                 12.96                 65
2 entries, aligned       16     16.00                 16.00                 65
=======================  =====  ====================  ====================  ===========

The beats of the drifted runs carry 7.4 words on average, close to the bound
of 8, and take the result port in 0.62 (rows of one) and 0.45 (rows of two) of
the cycles, so the drifted figures are not limited by the port. The cycles
that they lose in the write buffer were not traced by lane. Rows of one entry
with aligned lanes reach the bound only with a full line in every cycle, and
reach 12.96.

6 Registers
===========

6.1 Access
----------

The registers sit behind an AHB-Lite slave in a 4 KB window. Only 32-bit
accesses (ahb_hsize = 2) to word addresses are served. Every access waits for a
handshake with the core_clk side, so it takes several hclk cycles of wait states
(ahb_hreadyout low). Other sizes and unaligned addresses (ahb_haddr[1:0] not 0)
end with an ERROR response and write nothing, and so does an access that meets
a core reset in the windows of section 7.1. Addresses without a register read
as zero and ignore writes, with an OKAY response.

A wrong size or an unaligned address is answered by the slave alone, with one
wait state before the second ERROR cycle. Every other access takes the
handshake, and waits while core_clk is stopped. Its request passes a two-stage
synchronizer on core_clk, the core side performs the access and raises the
acknowledge at the end of the next cycle, and the acknowledge passes two stages
on hclk, once as it rises and once as it falls. With k = ceil(3 Tcore / Thclk),
an access has at most 3 + k wait states once the previous acknowledge has
fallen, and at most 3 + 2k when its address phase directly follows the previous
transfer. An access that ends with ERROR has one more, the first cycle of the
response. At 1.1 GHz and 400 MHz k is 2, so the bounds are 5 and 7 wait states.

6.2 Register map
----------------

The registers are given in the following table. Counters are 32 bits, wrap at
2^32, are cleared by the core reset and count only while CONTROL.COUNT_EN is 1.

=======  ==================  ======  ========  ==========================================
Offset   Name                Access  Reset     Content
=======  ==================  ======  ========  ==========================================
0x000    ID                  RO      56505501  identification
0x004    CONTROL             RW      00000001  [0] COUNT_EN; [1] COUNT_CLEAR, write 1
                                               to clear every counter, reads 0
0x008    STATUS              mixed   00000000  [0] BUSY (RO); [8] FILL_ERR (W1C);
                                               [9] OP_ERR (W1C); [10] reserved, reads 0
                                               (PARTIAL in revision B, section 9.3);
                                               [11] COUNT_ERR (W1C)
0x010    ACTIVE_CYCLES       RO      0         core_clk cycles with STATUS.BUSY set
0x014    ENTRIES_RETIRED     RO      0         matrix entries retired by all lanes
0x018    ROWS                RO      0         row results produced by all lanes
0x01C    LINES_DRAINED       RO      0         beats transferred on the result port
0x020    PARTIAL_EVICTIONS   RO      0         lines that left the write buffer with
                                               fewer than 16 valid words
0x024    STALL_CYCLES        RO      0         cycles with op_valid high and op_ready
                                               low, or fill_tvalid high and fill_tready
                                               low
=======  ==================  ======  ========  ==========================================

Bits not listed read 0 and ignore writes.

STATUS.BUSY is set while an accepted operation has not completed, a fill
announcement is open, or a line is held in the write buffer or the drain. An
operation has completed once every lane has executed it and its results have
entered the write buffer. Events reach the counters, the flags and STATUS.BUSY
through registers, so they lag the ports by up to four core_clk cycles. The
counts are exact once traffic has stopped for that long. When a
write of 1 to a W1C flag meets a new error in the same cycle, the flag stays set.
When COUNT_CLEAR meets a counted event as it reaches the counter, the counter reads 0.

7 Resets
========

7.1 Core reset
--------------

core_rst_n is asserted asynchronously and released through a two-stage
synchronizer, so the core logic leaves reset on the second core_clk rising edge
after core_rst_n rises. core_clk must run during reset, and core_rst_n must stay
low for at least four core_clk cycles.

While core_rst_n is low, op_ready, fill_tready and res_tvalid are low, falling
in the same cycle as core_rst_n, so no transfer completes on those ports. A core
reset alone clears the lanes, the operation stores, the fill, the write buffer,
the drain, the registers, the flags and the counters. Operations, fill beats and
results in flight are lost. op_ready rises within four core_clk cycles after
core_rst_n rises, and an operation offered then is executed normally.

The AHB slave takes core_rst_n on hclk through a reset synchronizer, which
asserts when core_rst_n falls and releases on the second hclk rising edge after
core_rst_n rises. The core side of the register handshake takes both the core
logic's reset and the output of that synchronizer on core_clk, each through two
flip-flop stages. It refuses an access, writing nothing and answering with its
error bit, while either of them shows the reset. The slave takes the
synchronizer's output through two more stages on hclk and samples the result at
one edge only, the edge that decides the response, where the acknowledge has
passed two stages as well. It ends the access with ERROR when the core side
refused it or that sample finds the reset. From that edge the slave drives the
response, ahb_hreadyout high for OKAY or ahb_hresp high for ERROR.

In terms of the port, this gives the following windows.

* An access ends with ERROR when core_rst_n is low at any time between the
  later of the hclk rising edge that takes its address phase and the edge k
  cycles after the previous transfer ended (section 6.1), and the edge two
  cycles before the edge that decides its response.
* It ends with OKAY when core_rst_n is high from the edge before its address
  phase to that second edge. An access whose address phase is taken at the
  first hclk edge after core_rst_n rises may end with either response, and
  from the second edge on accesses are served normally.

A change of core_rst_n within a flip-flop's setup time of an edge may be taken
at that edge or the next. These windows hold while core_clk runs at no less
than 1.5 times the frequency of hclk. With a slower core_clk, an access can
also end with ERROR when core_rst_n rises less than 2 Tcore - Thclk before the
edge that takes its address phase, because its request can reach the core_clk
side before the core logic has left reset.

The response always agrees with what the core side did with the access, at any
clock ratio and also when hclk was stopped during the core reset. A read that
ends with OKAY returns the register's value, and a write that ends with OKAY
has landed. A write that ends with ERROR leaves no trace, because either the
core side refused it, or it reached the registers before the reset and the
reset cleared them. A core reset that falls after the edge two cycles before
the deciding edge reaches the slave too late to change the response, so it can
clear a write that still ends with OKAY.

7.2 Fabric reset
----------------

hresetn is asserted asynchronously and must be released synchronously to hclk,
as AHB requires. The AHB slave leaves reset at the first hclk rising edge after
hresetn rises and takes an address phase at that edge. A write then lands, a
read returns the register's value, and wait states fall only in that access's
own data phase. IDLE transfers get OKAY with no wait state. While hresetn is low
the slave takes no transfer and drives ahb_hreadyout high and ahb_hresp low.
The core_clk side of the handshake leaves reset on the second core_clk rising
edge after hresetn rises.

hclk may stop while hresetn is low. A fabric reset alone clears the AHB slave
and leaves the core side running. An access in flight when it comes ends
either complete or not started, never half written, and a register write is
either done once or not at all. hresetn must stay low for at least four hclk
cycles.

7.3 Both resets
---------------

At power-up both resets must be asserted. The two resets may be released in
either order, and either may be asserted alone. Where the first hclk edge after
hresetn rises is also the first after core_rst_n rises, as when hclk is stopped
through both releases, an access taken there may end with either response
(section 7.1).

8 Test
======

In functional use scan_mode and scan_en are held low and scan_in is ignored.
With scan_mode high the reset synchronizers are bypassed, so the reset inputs
reach the registers directly. The test program must hold core_rst_n and hresetn
high while scan_mode is high, in shift and in capture.

9 Revision B
============

9.1 Changes
-----------

Revision B is revision A with two late changes, made by a metal-only change
of the revision A layout. The ports, their timing, the operation encoding, the
fill and the register map are those of revision A, and ID reads 56505501 in
both. What differs is given in the following table.

=====================  =====================================  ==========================================
Item                   Revision A                             Revision B
=====================  =====================================  ==========================================
Row count of 0         consumes one count entry, writes       consumes one count entry, writes +0.0
                       nothing                                into word k of line L (section 9.2)
ROWS                   rows with a count from 1 to 256        also rows with a count of 0
STATUS bit 10          reserved, reads 0, writes ignored      PARTIAL, sticky, W1C (section 9.3)
=====================  =====================================  ==========================================

9.2 Zero row count
------------------

A count entry with C = 0 is a row without entries. Its result is +0.0
(00000000), the sum of the two cleared partial sums, and it is written into
word k of line L like any other row result, so the rules of section 5.1 apply
to it. A word that is already valid in its line makes the lines up to and
including that one leave, and the zero starts a new line with the same index.

The lane spends one cycle on such a row. In the cycle in which it takes the
count entry, it takes the row's result slot and sends the row end, so a run of
zero counts costs one cycle each, as rows of one entry do. Like the first
entry of any row, it waits while no result slot is free. A zero row
adds one to ROWS and nothing to ENTRIES_RETIRED. A padding count (257 to 511)
still writes nothing.

9.3 Partial-eviction flag
-------------------------

STATUS bit 10 (PARTIAL) is set when a line leaves the write buffer with fewer
than 16 valid words, whatever the cause: a new line is needed and none is
free, a result finds its own word already valid, or FLUSH. It is the event
that PARTIAL_EVICTIONS counts, and reaches the flag with the same lag, but the
flag is set whatever CONTROL.COUNT_EN holds and COUNT_CLEAR does not clear it.
A line that leaves full does not set it, and neither does the beat of a FLUSH
that finds no line. The flag is set when the line leaves the write buffer,
which can be well before its beat leaves the result port, because the drain
holds up to 128 lines.

The value of the flag after each core_clk cycle is given in the following
table. A write and an eviction meet when both reach the register block in the
same cycle, which is not visible at the ports.

==============================================  ==============
Events in one core_clk cycle                    PARTIAL after
==============================================  ==============
partial eviction                                1
STATUS write with bit 10 set                    0
STATUS write with bit 10 set, partial eviction  1
STATUS write with bit 10 clear                  unchanged
core reset (section 7.1)                        0
fabric reset alone (section 7.2)                unchanged
==============================================  ==============

A set therefore wins over a clear in the same cycle, as for the other W1C flags
(section 6.2), so no partial eviction goes unrecorded. Software that clears the
flag and reads it again while lines still leave can find it set at once.

