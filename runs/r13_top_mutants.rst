.. ============================================================================
.. r13_top_mutants.rst : survivors of the top's mutant check
.. ============================================================================

===========================
R13 Top mutant survivors
===========================

1 Survivors
===========

The top's mutant check in the R11 sign-off run left four survivors, given in
the following table. The design was not changed for any of them.

======  =======  ======================================================  ==================
Number  Draw     Mutation                                                Outcome
======  =======  ======================================================  ==================
20      all      count RAM write enable stuck at 1 at the macro's        equivalent, argued
                 we_in (``u_group2.g_lane[0]``, rtl/sram_64x28.v:14)
24      all      bit 1 of the sum in lane 9's ``lane_ok_written``        caught by the new
                 inverted (rtl/fill_lane_state.v:68)                     count_room part
95      control  arrival write of ``prefetch_zero[0]`` stuck off         equivalent, argued
                 (``u_group0.g_lane[1]``, rtl/lane_sequencer.v:178)
99      control  ``ram_read_pending`` stuck at 0 in the sequencer's      equivalent, argued
                 ``active`` (``u_group1.g_lane[2]``, line 286)
======  =======  ======================================================  ==================

Each mutation was applied by hand to a scratch copy of rtl/ in the build
folder, to the one instance that the check mutated (selected by the
instance's path), and with the assertions of the copy removed, as the
check's mutated netlist has none. The bench was built from that copy with
the same Verilator command as ``make bench``. A module bound into
``stack_vpu`` wrote every change of the outputs with its core_clk or hclk
edge, so that each run could be compared with the same run on the design.

2 Survivor 24, count room after a count write
==============================================

2.1 Cause
---------

A count beat is taken only while every lane has room in its count queue
(interface specification, section 4.2). The fill registers that room one
cycle ahead, for both outcomes of the count write, from the thresholds of
each lane's free count. For a cycle with a write, ``room_left`` forms the
entries needed as written + 1 + taken - given, which is 2 when the previous
cycle took no count and the lane returned none. With bit 1 of the sum
inverted the mutant needs 0 entries, so the flag stays high when the write
takes the lane's last free entry.

The fill then takes a further count beat with lane 9's queue full. As read
from the RTL, the lane's 7-bit free count then wraps from 0 to 127, the rest
of the block's counts go in at once, and the lane's count RAM, which has no
full check of its own, overwrites counts that it still holds. The mutant
acts only when lane 9 alone runs out of room. In every run of the bench the queues either stayed below 64 counts or, in the
count_queue part of the fill_err run, all 16 lanes held 64 at once, so the
correct flag of another lane held the fill off. The port traces of the 11
listed runs other than fill_err are the same on the mutant as on the design.

2.2 Test
--------

The new part ``count_room`` follows count_queue in the fill_err run, and
runs alone with ``+test=count_room``. It is made of 16 rounds, one for each
lane. In round k lane k has 32 rows of eight entries per block, and every
other lane 32 rows of one. The round sends LOAD_CNT 32 twice, the first
block's pairs and its COMPUTE, then the third LOAD_CNT 32, which rule 3 of
section 3.2 allows (exactly 64 counts held). The fast lanes finish the
first block in about 32 cycles, so lane k alone holds 64 counts, and the
third block's counts enter one at a time as it frees an entry every eight
cycles. The reference model checks every result as in the other runs.

2.3 Runs
--------

On the mutant, fill_tready stays high for three core_clk cycles from edge
19,459 of the count_room run, where the design gives one cycle followed by
seven low, and the run fails on lane 9's results:

::

    test=count_room  BENCH FAIL: [17872.0 ns] count_room: packet 0: unexpected word line 940 lane 9 value c8632bc5
    test=fill_err    BENCH FAIL: [22911.0 ns] fill_err: packet 7: unexpected word line 1209 lane 9 value 47dfd763

On the design the fill_err run passes in Verilator and in the simulator
(``make bench THREADS=2``, all 12 listed runs PASS in each), and count_room
passes alone in Verilator:

::

    test count_room, seed 1, core_clk 0.909 ns
    33433 core_clk cycles, 2977 result beats, 1 packets, 35328 model entries
    BENCH PASS

The bench list is unchanged, so the part adds to the fill_err run alone.
Its times in Verilator are given in the following table.

==============================  =============  ============
Run (Verilator, one thread)     Before         After
==============================  =============  ============
fill_err                        0.5 s          3.8 s
count_room alone                none           4.3 s
12 listed runs together         6.9 s          10.2 s
==============================  =============  ============

The whole list before the change is the figure after it less the growth of
fill_err, and was not run on its own.

3 Survivor 20, count RAM write enable
======================================

The count RAM's port is shared. A read uses it when the prefetch has room or
pops, and the write buffer writes only in cycles in which no read is
possible, so ce is ram_read or buffer_write and the address is the read
pointer whenever ram_read is high. With we_in stuck at 1 every read becomes
a read and a write at the read pointer. The macro returns the old word on
a write (models/fakeram7_64x28.v), so the read data are unchanged. The
word written over is the one just read, and the read pointer moves past it
at the same edge. That slot is read again only after the write pointer has
reached it and written a new count, because a read needs ram_nonempty, so
the corrupted word is never read. A core reset clears both pointers, and no
slot is read before it is written again. Nothing else reads the RAM, so the
mutant changes no output of the sequencer in any cycle.

The port traces of the 12 listed runs and count_room on the mutant are the
same as on the design, cycle for cycle. The argument rests on the macro
model's read-before-write behaviour. It is argued, not proved.

4 Survivor 95, zero-count flag of the prefetch
===============================================

With the arrival write of ``prefetch_zero[0]`` stuck off, slot 0's flag is
set only when slot 1 moves into it, so a count that arrives straight into
slot 0 keeps the flag of an earlier count. The flag reaches
``current_zero``, which is read in one place, the row token, and the token
only decides row_hold, a wait for a free result slot. The outcomes are:

* A zero count with its flag clear does not wait for a slot. In revision A
  such a row reserves no slot and writes nothing, so it is consumed earlier.
* A row with entries and its flag set holds its later entries, as well as
  its first, while no result slot is free. Its entries keep their order,
  the count is decremented only at an issue, and lane_math takes the row
  end and the partial-sum parity from the entries that it is given, so the
  row's result is unchanged and later.
* Padding with its flag set waits for a free slot before it is dropped.

The mutant therefore changes only the cycle in which a row is consumed or
an entry issues. The interface specification does not fix those cycles, the
order of results over beats is free apart from allocation order (section
5.1), and the counters that see the timing (ACTIVE_CYCLES, PARTIAL_EVICTIONS,
LINES_DRAINED) depend on the same freedom, so no check of the bench can
fail on it. The lane-level rule that a zero row waits for a slot is the
partition's (partition document, section 2), where survivors 4 and 22 of
the same kind are caught by the partition bench.

A shadow of the correct flag in the mutant copy counted the cycles in which
the mutant's flag was wrong while a count was current, and those in which
row_hold differed. The flag was wrong in the runs given in the following
table, and row_hold never differed, because no result slot was short in
those cycles. The port traces are the same as on the design.

A scratch run (``excite``, in a copy of the bench that is not committed)
then sent eight blocks of rows of 1 to 4 entries, 30% of them zero counts,
while res_tready was high in 3% of the cycles. There the mutant's row_hold
differed in 57 cycles, the run passed, and its port trace was again the
same as the design's, cycle for cycle.

==============  ==============  =========================  ===============
Run             Flag wrong      Of which on rows with      row_hold
                (cycles)        entries                    differed
==============  ==============  =========================  ===============
backpressure    3               1                          0
wbuf            78              76                         0
regs            56              53                         0
random seed 1   61              54                         0
random seed 2   919             46                         0
other 8 runs    0               0                          0
excite          1,205           1,189                      57
==============  ==============  =========================  ===============

This is argued, not proved.

5 Survivor 99, sequencer activity term
=======================================

``active`` keeps the lane's clock gate open. With ram_read_pending left out
of it, the edge at which a read count arrives is gated off when nothing
else in the lane is active (issue register empty, no math or result in
flight, no fill, grant or operation for the lane, count buffer empty, no
further read and no current load). At a gated edge no register of the lane
moves, ram_read_pending stays high and the macro, on the same gated clock,
holds its read data. The next edge that any other term opens (an operation,
a fill beat, a grant) captures the count as the skipped edge would have,
and the macro's ce is then low, so its output turns unknown only after the
capture. The mutant delays the count's arrival in the prefetch to the lane's
next clocked edge, and every lane action that depends on it (a COMPUTE
needs an operation, which opens the gate) comes later by at most the two
edges of the capture and the current load.
As for survivor 95, the specification fixes none of those cycles.

A probe on the design counted the cycles in which ram_read_pending was high
and every other enable term low, in any of the 16 lanes. There were none in
the 12 listed runs and count_room, so no run reaches the mutant, and their
port traces are the same on it. The first part of the scratch run
``excite`` sends one count per lane to idle lanes and the COMPUTE 300
cycles later. The probe found the condition there once in each of the 16
lanes, ``u_group1.g_lane[2]`` among them, and the mutant passed that run
with a port trace the same as the design's. This is argued, not proved.

6 Not run
=========

The sign-off mutant check was not run again, so the new figures of the
all and control draws are not measured. Coverage was not measured again.
No proof was attempted for survivors 20, 95 and 99, and the scratch run
``excite`` is not part of the bench, because it cannot fail on any of them. The mutation of
survivor 24 was also applied to lane 3 alone, where both runs fail in that
lane's round (``count_room: packet 0: unexpected word line 364 lane 3``).
The other 14 lanes were not tried.
