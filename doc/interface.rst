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

The operation, fill and result ports follow the valid/ready rules of AXI4-Stream.
A transfer takes place on a rising edge of core_clk at which valid and ready are
both high. Once asserted, valid and the data are held until the transfer. Ready
may rise and fall at any time. Only the result port's data is driven by the block,
and res_tvalid never falls before its transfer.

3 Operations
============

3.1 Encoding
------------

An operation is one 96-bit word. Bits [95:92] hold the opcode. The fields of each
operation are given in the following table. Bits not listed are ignored.

========  ======  ============  =================================================
Opcode    Value   Fields        Action
========  ======  ============  =================================================
LOAD_X    1                     next 16 fill beats are an x sub-vector
LOAD_CNT  2       [5:0] N       next N fill beats are row counts, N = 1 to 32
LOAD_PAIR 3       [16] B,       next 2 E fill beats are pairs for bank B,
                  [8:0] E       E = 1 to 256
COMPUTE   4       [16] B,       every lane computes N rows of its count queue
                  [5:0] N       against bank B, N = 1 to 32
FLUSH     5                     drain every result line, end with res_tlast
SETI      8       [36:32] D,    r[D] = immediate, in every lane
                  [31:0] I
LOADX     9       [36:32] D,    r[D] = x[A], in every lane
                  [7:0] A
MADD      10      [36:32] D,    r[D] = r[P] x r[Q] + r[R], rounded once
                  [44:40] P,
                  [52:48] Q,
                  [60:56] R
STORE     11      [44:40] P,    word k of line L = r[P] of lane k
                  [18:0] L
========  ======  ============  =================================================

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

The host must keep one rule: each COMPUTE of bank B is preceded by exactly one
LOAD_PAIR of bank B since the previous COMPUTE of that bank, and the LOAD_CNT
operations before a COMPUTE supply at least the N counts that it uses. Up to two
blocks can be resident, one in each bank, and the counts of both fit the 64-entry
count queue.

3.3 Row computation
-------------------

A COMPUTE takes N count entries in turn. An entry holds a line index L and a
count C. The row takes the next C entries of bank B, starting at address 0 for
the first row of the block. Entry n of the row (n from 0) is added into partial
sum n mod 2 by a fused multiply-add:

    p[n mod 2] = round(p[n mod 2] + value x x[column[7:0]])

Both partial sums start at +0.0. The row's result is round(p[0] + p[1]) and is
written into word k of line L by lane k. A count of 0 consumes one count entry
and writes nothing. A count from 257 to 511 is padding: it consumes one count
entry and writes nothing, so lanes with fewer rows in a block are padded to N.
The counts of one block sum to at most 256.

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
open. The content of each kind of beat is given in the following table.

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

6 Registers
===========

6.1 Access
----------

The registers sit behind an AHB-Lite slave in a 4 KB window. Only 32-bit
accesses (ahb_hsize = 2) to word addresses are served. Every access waits for a
handshake with the core_clk side, so it takes several hclk cycles of wait states
(ahb_hreadyout low). Other sizes, and every access while core_clk's domain is in
reset, end with an ERROR response and write nothing. Addresses without a register
read as zero and ignore writes, with an OKAY response.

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

STATUS.BUSY is set while an accepted operation has not completed, a fill
announcement is open, or a line is held in the write buffer or the drain.
Events reach the counters and STATUS.BUSY through registers, so both lag the
ports by up to four core_clk cycles. The counts are exact once traffic has
stopped for that long. When a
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
core_rst_n rises, and an operation offered then is executed normally. During a
core reset every AHB access ends with an ERROR response and no write lands. An
access that was waiting for the core side when the reset came ends the same way.

7.2 Fabric reset
----------------

hresetn is asserted asynchronously and released through a two-stage synchronizer
on hclk. While hresetn is low the AHB slave takes no transfer and drives
ahb_hreadyout high and ahb_hresp low. A fabric reset alone clears the AHB slave
and leaves the core side running. An access in flight when it comes ends either
complete or not started, never half written, and a register write is either
done once or not at all. The first access after hresetn rises is served
normally. hresetn must stay low for at least four hclk cycles.

7.3 Both resets
---------------

At power-up both resets must be asserted. The two may be released in either
order.

8 Test
======

In functional use scan_mode and scan_en are held low and scan_in is ignored.
With scan_mode high the reset synchronizers are bypassed, so the reset inputs
reach the registers directly. The test program must hold core_rst_n and hresetn
high while scan_mode is high, in shift and in capture.
