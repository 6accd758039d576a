.. ============================================================================
.. r11_closure_host_rules.rst : count queue, AHB host rules and beat order
.. ============================================================================

==============================================
R11 Host rules, wait states and beat order
==============================================

1 Count queue
=============

A count beat waits until every lane has room in its 64-entry count queue, and
the room comes back only as a COMPUTE takes counts. The sequence LOAD_CNT 32,
LOAD_CNT 32, LOAD_CNT 1, LOAD_PAIR, COMPUTE therefore stopped for good: the
65th count waited for the COMPUTE, and the COMPUTE waited for the pair fill
behind that count. The bench test ``count_queue`` sends this sequence (and
the same with the third LOAD_CNT left out, so that exactly 64 counts are held
at each LOAD_CNT). On the design at 29fb757 it stopped:

::

    BENCH FAIL: [18230.0 ns] count_queue: count queue overrun: no completion after 20000 cycles
    BENCH FAIL: [12000.0 ns] count_queue: watchdog after 12000 ns        (+watchdog_ns=12000)

The interface specification (section 3.2) now gives the rule exactly: at each
LOAD_CNT, the counts of the executed LOAD_CNT operations up to it, less the N
of every earlier COMPUTE, must not exceed 64. op_input keeps that figure in a
7-bit register beside the decode. A LOAD_CNT that would pass 64 goes to the
fill as a drop announcement (kind 0), whose beats are taken with the usual
tlast checks and written nowhere, and sets the new flag STATUS.COUNT_ERR (bit
11, write one to clear) through two registers, as OP_ERR does. RTL change
c3c85b0 (closure item 1.4) touches op_input.v, fill_step.v, reg_file.v,
reg_block.v and stack_vpu.v. The test then passes, with the flag read as set,
cleared and read as clear, and the results of both blocks checked by the
reference model, which drops the same LOAD_CNT.

A block whose counts pass 256 entries in a lane is not detected. The lane's
8-bit bank address wraps to 0, so the lane finishes its COMPUTE with undefined
results and nothing stops. A flag would need a new output of the partition,
which this change leaves out, and the specification says so.

2 AHB host rules
================

The slave already answered a wrong size and an unaligned address
(ahb_haddr[1:0] not 0) with ERROR, but no bench test made such an access. The
run ``regs`` now ends with ``ahb_rules``: unaligned writes of CONTROL and
reads of ID at offsets 1 to 3, and halfword and byte writes, each must end
with ERROR, and CONTROL and ID must read unchanged. With the address check
taken out of a copy of ahb_slave.v, the run fails:

::

    BENCH FAIL: [5737.0 ns] regs: unaligned write: access to 005 gave no ERROR

The specification (section 6.1) now derives the wait states. With
k = ceil(3 Tcore / Thclk), which is 2 at 1.1 GHz and 400 MHz, an access has at
most 3 + k = 5 wait states once the previous acknowledge has fallen, and
3 + 2k = 7 when its address phase follows the previous transfer directly. A
bench monitor follows every transfer on the bus and fails one with more than
7. The runs ``regs``, ``core_reset``, ``fabric_reset`` and ``workload``, run
with a build that printed each new maximum, gave 7, 6, 5 and 5. A build with
the limit set to 6 fails ``regs``:

::

    BENCH FAIL: [501.0 ns] regs: AHB transfer takes more than 6 wait states

3 Allocation order
==================

The scoreboard matched words to a packet as a multiset and did not look at
beat order. The reference model now numbers each expected word within its
lane. A line is allocated no later than the grant of any of its words, and a
lane's requests are granted in order, so when every word of an earlier beat
of a packet comes after a word of the same lane in a later beat, the later
beat's line was allocated first and has left out of order. The check runs on
every beat of every run. It cannot see the case of the model's variant 1 (a
younger full line ahead of an older partial one), because the full line
always holds a word that the partial one lacks. The run ``wbuf`` therefore
ends with that case in three placements (the lane without a word in the
older line has a 32-entry row in the younger), with the beats expected in
order: line 5000 with 15 words, then line 5001 with 16.

``make bench-bad-order`` builds the bench on a drain that sends the newer of
two lines in its skid buffer first (tests/cases/bench). Its backpressure run
fails on the new check, and so does the first random run:

::

    BENCH FAIL: [1848.0 ns] backpressure: packet 0: line 1 (beat 2) was allocated before line 2 (beat 1) and left after it
    BENCH FAIL: [6173.0 ns] random: packet 0: line 256 (beat 896) was allocated before line 257 (beat 895) and left after it

The bench of commit 9a7637b, without the check, passes both random runs and
wbuf on the same drain, and fails backpressure only at 2794 ns, where a
res_tlast beat overtakes a line of its packet and the word count of the
packet comes out 2 short.

The design passes both checks in every run, so it keeps allocation order and
was not changed for this item.

4 Results
=========

The runs before and after are given in the following table, where before is
the design of 29fb757 with the bench of that commit (with the count_queue test
of 9a7637b for the first row). ``make bench THREADS=2`` runs the 12 runs on
both simulators of the flow include.

==========================================  ==========================  ===========================
Run                                         Before                      After
==========================================  ==========================  ===========================
count_queue                                 no completion, stopped      PASS
regs, most wait states seen                 not measured                7 (limit 7)
regs, slave without the address check       not tested                  fails, no ERROR at 005
drain patch, backpressure                   fails at 2794 ns, count     fails at 1848 ns, order
drain patch, random seed 1                  PASS                        fails at 6173 ns, order
make bench, 12 runs                         PASS                        PASS
==========================================  ==========================  ===========================

Not run for this record: synthesis and timing of the changed top logic (the
count figure and its compare lie between registers of op_input, and the drop
kind adds one term to the fill's ready decode ahead of the fill_tvalid
select), gate-level runs, coverage and mutants.
