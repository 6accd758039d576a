.. ============================================================================
.. partition.rst : lane_group ports, lane units and wrappers
.. ============================================================================

==================================
Stack-VPU partition and lane units
==================================

1 Partition ports
=================

``lane_group`` holds LANES_PER_GROUP lanes (L below, 4 in this design) and their
16 SRAMs. Instances ``u_group0`` to ``u_group3`` hold lanes 0-3, 4-7, 8-11 and
12-15. Every input and output of the partition is registered inside it, so the
top sees one register at each pin. Its ports are given in the following table.
"Pulse" means high for one cycle for each event.

==============================  ====  =========================================================
Port                            Dir   Description
==============================  ====  =========================================================
core_clk                        in    core clock
hclk                            in    fabric clock, spare flip-flops only
core_rst_n                      in    synchronized core reset, active low, used synchronously
op_valid                        in    operation for the lanes, into the operation store
op_data[95:0]                   in    the operation (LOAD_X, COMPUTE, FLUSH and register ops)
op_free                         out   pulse: one store entry freed by the slowest lane
op_flush_done                   in    pulse: the pending FLUSH has left the write buffer
op_busy                         out   level: a store entry, token or result is held
op_retire[L-1:0]                out   pulse per lane: one matrix entry retired
op_row[L-1:0]                   out   pulse per lane: one row result produced
fill_x_valid                    in    x bus element
fill_x_addr[7:0]                in    x RAM address
fill_x_data[31:0]               in    x element
fill_x_done                     in    pulse: the whole x sub-vector is written
fill_x_wait[L-1:0]              out   level per lane: waiting at LOAD_X, x reads finished
fill_pair_valid                 in    pair write, same address in every lane
fill_pair_bank                  in    bank of the pair write
fill_pair_addr[7:0]             in    entry address
fill_pair_data[64L-1:0]         in    one {column, value} pair for each lane
fill_bank_done[1:0]             in    pulse: the fill of bank 0 or 1 is complete
fill_bank_release[2L-1:0]       out   pulse: lane l released bank b (bit 2 l + b)
fill_count_valid                in    count write, one count for each lane
fill_count_data[28L-1:0]        in    {line[18:0], count[8:0]} for each lane
fill_count_credit[L-1:0]        out   pulse per lane: a count left the small buffer for the RAM
fill_count_free[L-1:0]          out   pulse per lane: one count queue entry freed, one a cycle
wb_req_valid[L-1:0]             out   write-buffer request per lane
wb_req_line[19L-1:0]            out   line index of each request
wb_grant_valid[L-1:0]           in    grant per lane, in request order
wb_grant_slot[3L-1:0]           in    write-buffer line number of each grant
wb_evict_valid                  in    eviction read of one line
wb_evict_slot[2:0]              in    line number to read
wb_evict_data[32L-1:0]          out   the lanes' words of that line, 2 cycles after the pins
wb_flush_idle[L-1:0]            out   level per lane: at FLUSH with all results granted
scan_en                         in    scan shift enable
scan_mode                       in    test mode
scan_in[8:0]                    in    chain inputs, 8 core_clk chains and chain 8 on hclk
scan_out[8:0]                   out   chain outputs, tied low until the chains are stitched
==============================  ====  =========================================================

The operation store holds eight operations. Each lane has its own read pointer,
and an entry is freed when the last lane has passed it. The top keeps one
credit counter of eight for each partition and raises op_ready only while every
partition has a credit.

2 Write-buffer timing
=====================

A lane holds a 16-entry result queue and may have up to four requests without a
grant. A row takes a result slot as its first entry issues, a STORE takes one
as it issues, and each grant returns one. While all 16 slots are taken, the
lane issues no row's first entry and passes no zero-count row, although a
zero-count row takes no slot. The fill_count_free pulse of a zero-count row,
and the bank release of a block that ends on one, therefore wait for a grant.
The tag unit answers each lane's requests in order. A grant reaches the
lane's pins no sooner than 4 cycles after the request left them, and the lane
writes its word into its copy of that line in the cycle the grant arrives. An
eviction read arrives on wb_evict_valid; each lane registers its word of that
line in the same cycle, and the words reach wb_evict_data two cycles after the
eviction was at the pins. The tag unit sends an eviction read for a line no
sooner than one cycle after the line's last grant, and grants that line again
no sooner than one cycle after its eviction read. Grants and eviction reads
leave the tag unit's decision cycle through paths of equal length, so a lane
sees them in decision order.

The tag unit decides in two cycles. In the first, each lane's oldest request is
compared with the eight tags and with the other lanes' requests. In the
second, hits are granted, at most one miss is allocated a line (rotating
priority between lanes, slots in circular order) and every lane that asked for
that line is granted into it. The allocation, eviction and grants of the second
cycle are applied to the next decision from registers, so no line holds a tag
twice and no request hits a line as it leaves. The request behind a lane's head
is compared while the head is decided, and is compared again if the head is
refused, so each lane keeps its order. Only the oldest line is evicted: when it
is full, during FLUSH, when a request finds its word already valid, or when a
request misses with all eight lines in use. A line granted in the last two
cycles is never evicted. FLUSH starts once every lane's wb_flush_idle has been
seen high, and the tag unit then ignores wb_flush_idle for eight cycles after
flush done, so a FLUSH is never started twice.

3 Lane arithmetic unit
======================

``lane_math`` takes the multiplier operands from the gather or the register
file and returns row results and register results after a fixed latency. It
never stalls. Its inputs are given in the following table.

==============================  ====  ===================================================
Port                            Dir   Description
==============================  ====  ===================================================
clk                             in    lane's gated clock
rst_n                           in    synchronous reset
in_valid                        in    an entry or register operation
in_kind[1:0]                    in    0 matrix entry, 1 MADD, 2 move (SETI, LOADX), 3 STORE
in_a[31:0], in_b[31:0]          in    multiplicands; in_a is the moved or stored value
in_c[31:0]                      in    MADD addend
in_rd[4:0]                      in    destination register
in_row_end                      in    row-end token
in_line[18:0]                   in    the token's or STORE's line index
out_res_valid                   out   row result or STORE word, in input order
out_res_line[18:0]              out   its line index
out_res_value[31:0]             out   its value
out_reg_valid                   out   register write-back
out_reg_rd[4:0]                 out   its register
out_reg_value[31:0]             out   its value
out_retire                      out   pulse: one matrix entry has left the accumulate loop
==============================  ====  ===================================================

A row-end token rides with the row's last entry (in_valid, kind 0). A token with
in_valid low is a row without an entry, whose result is +0.0; revision A drops
such tokens at issue. Entries of a row alternate between the two partial sums,
starting with sum 0. A token with in_valid low that follows entries without a
row end closes that row. in_row_end is ignored for the other kinds, and moves
and STOREs copy their bits unchanged. An input taken at the end of cycle t
gives its register result in cycle t+6 (MATH_REG_LATENCY) and its row result
or STORE word in cycle t+9 (MATH_RES_LATENCY). The lane's scoreboard and queue
reservation use these two parameters, which describe the unit and must not be
overridden.

4 Wrappers
==========

SRAMs, clock gates and synchronizers are reached only through the wrappers in
the following table. Every SRAM reads with one cycle of latency and has one
read-write port.

=====================  ===============================================================
Wrapper                Ports
=====================  ===============================================================
sram_256x64            clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
sram_256x32            clk, ce, we, addr[7:0], wdata[31:0], rdata[31:0]
sram_64x28             clk, ce, we, addr[5:0], wdata[27:0], rdata[27:0]
sram_64x256            clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]
clock_gate             clk, rst_n, enable, test_enable, gated_clk
reset_sync             clk, rst_in_n, scan_mode, rst_out_n
sync_2ff               clk, rst_n, d, q
scan_lockup            core_clk, hclk, scan_in[8:0], scan_out[8:0]
=====================  ===============================================================

rdata is undefined after a cycle without a read. reset_sync is two kit flip-flops
(DFFASRHQNx1) with asynchronous reset, bypassed when scan_mode is high.
clock_gate is the kit's ICG with its test enable on scan_en, and also opens while
rst_n is low, so a lane's synchronous reset always sees clock edges.
scan_lockup, used at the top between partitions, is nine kit latches (DLLx1)
open while the clock is low, eight on core_clk and chain 8 on hclk.
