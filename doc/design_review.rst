.. ============================================================================
.. design_review.rst : findings against the plan and how each is covered
.. ============================================================================

=========================
Stack-VPU design review
=========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Findings R1 to R18 came from the first review, R19 to R24 from a later
one, and R25 and R26 from probes of the RTL. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument, the Murphi models and the throughput model are
described in the model document, and "open" marks a cover that has not passed
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In a second slice a hit overwrites a word that the first slice left
       valid in a resident partial line.
     - serious
     - A request for a valid word evicts that line first and then misses.
       Beats with equal line index are added by the receiver.
     - wb_messages and tag_pipeline (word never overwritten, kept
       counterexample without the rule); bench ``wbuf`` (two slices with a
       partial line)
   * - R2
     - A FLUSH that finds no valid line sends no res_tlast.
     - serious
     - Every FLUSH ends with res_tlast; with no line it sends one beat with
       res_tkeep all zero.
     - bench ``flush`` (FLUSH after full lines only, FLUSH after FLUSH)
   * - R3
     - One request in flight per lane caps rows of one entry at a third of
       the rate.
     - serious
     - A four-entry request queue per lane at the tag unit, answered in order,
       four requests in flight and a 16-entry result queue.
     - tag_pipeline (in-order grants with four in flight); bench
       ``workload`` (rows of one and two entries). Open: lanes that start a
       block of one-entry rows up to 14 lines apart retire 4.63 entries per
       cycle, and 12.96 when they start on one line, against bounds of 8
       and 16 (interface specification, section 5.5)
   * - R4
     - Lanes drift apart by more than eight lines and most lines leave
       partial.
     - serious
     - The plan's allocation limit was withdrawn because it deadlocks (R19).
       Lines leave when full, so drift costs partial lines and drain slots but
       never correctness. The throughput model shows the loss for short rows
       over many blocks; it remains a known limit of an eight-line buffer.
     - throughput model (queue depth and figures); bench ``workload``
       (resident figure, rows of 1 to 32). Open: 15.27 against 15.5. No
       lane is held by the write buffer in that run, and the busiest lane's
       507 entries and the 10 cycles from issue to retire set the figure
       (runs record R07)
   * - R5
     - x loads through the fill port cut the stream figure to about 5.3.
     - serious
     - x elements use their own 32-bit bus. Figures are defined within a
       slice.
     - bench ``workload`` (stream figure after the x load)
   * - R6
     - The fill overwrites banks, counts and x that a stalled lane still
       needs.
     - serious
     - Each lane returns bank, count and x pulses; fill_tready stays low until
       every targeted lane can take the beat.
     - bench ``backpressure`` (res_tready low across two blocks)
   * - R7
     - The tag unit's grant decision does not fit one cycle.
     - serious
     - Two cycles: compare, then allocate and grant; grant 4 cycles after the
       request.
     - placed timing of the tag unit at the slow corner (runs record)
   * - R8
     - An eviction reads a word before its last grant has written it.
     - serious
     - Eviction at least one cycle after the last grant; a line granted in
       the last two cycles is never the victim.
     - tag_pipeline (kept counterexample without the guard); bench ``wbuf``
       (last word meets its eviction)
   * - R9
     - Ports accept transfers after reset is asserted; synchronizers cannot be
       scan flops.
     - serious
     - Reset synchronizers of DFFASRHQNx1 outside the chains and bypassed in
       scan_mode; port readies gated by the raw reset.
     - bench ``core_reset`` and ``fabric_reset`` (valid held through reset,
       access in the first cycle after)
   * - R10
     - A core reset alone hangs the AHB bus.
     - serious
     - The core side of the handshake is not cleared by the core reset and
       answers with an error bit while the core is in reset.
     - bench ``core_reset`` (AHB access during and after the core reset)
   * - R11
     - The lane clock gate's enable leaves out reset and work in flight.
     - serious
     - The enable covers reset, tokens, queued results, outstanding requests
       and writes on their way; the reset term is in the wrapper.
     - four-state run after reset (``make xprop``); bench ``core_reset``
       (idle lanes)
   * - R12
     - The cell estimate and the outline leave out scan and repair growth.
     - serious
     - Outline sized from the first synthesis grown by 12% and 20%, plus taps
       and spares.
     - first synthesis and placed utilization (runs record)
   * - R13
     - Spares come to 0.4% of the cell area with a 30 um grid.
     - serious
     - A 20 um grid of clusters sized for 2% of the cell area.
     - layout check (spare share and distance); spares at 2.12% of the
       cell area with every cell within 12.6 um of one in the partition
       (runs record R08), 6.75% and 14.9 um at the top (R09)
   * - R14
     - The clock split uses the whole 650 ps.
     - minor
     - 320 ps top, 280 ps partition, 50 ps reserve.
     - flat-timing script (insertion delay and skew to every clock pin);
       partition tree 241 to 254 ps (runs record R05), flat 388.4 to
       464.5 ps with 76.2 ps of skew (R09)
   * - R15
     - Logic in channels under 14 um gets no taps.
     - minor
     - Logic channels at least 18 um, plain channels at most 12 um with hard
       blockages.
     - floorplan check; tap rule of the early sign-off run
   * - R16
     - Late change 1 exceeds 30 gates if row ends ride only on entries.
     - minor
     - The row end has its own token; a zero count makes a token that issue
       drops, after it has waited for a result slot.
     - partition bench (zero-count rows against a full result queue); the
       change itself is open
   * - R17
     - A fill whose length disagrees with its announcement puts later fills
       out of step.
     - minor
     - fill_tlast is checked, a sticky error is set and the fill realigns.
     - bench ``fill_err`` (short and long fills)
   * - R18
     - Two lanes per partition breaks the fill mapping.
     - minor
     - The mappings would be redesigned; the first synthesis decides.
     - first synthesis count (runs record)
   * - R19
     - The seven-line allocation limit deadlocks lanes whose rows differ in
       length: a stalled lane keeps its bank, so the fill of a later block
       waits forever.
     - serious
     - The limit is removed. A miss takes a free line or evicts the oldest,
       partial or not.
     - bench ``skew`` (one long row against many short rows over several
       blocks)
   * - R20
     - A lane may have four requests in flight but the tag unit holds one,
       so a request is lost or answered with the wrong word.
     - serious
     - A four-entry request queue per lane at the tag unit; only its head is
       processed.
     - tag_pipeline; bench ``wbuf``
   * - R21
     - Results of operations after a FLUSH can leave before its last beat.
     - serious
     - Each lane stops at a FLUSH until the FLUSH has left the write buffer.
     - wb_messages (no result passes a FLUSH); bench ``wbuf`` (two matrices
       with the same x, a FLUSH between them)
   * - R22
     - Rows of one entry keep the count RAM busy, so fill counts are lost.
     - serious
     - A four-entry count buffer per lane with credits at the top;
       fill_tready stays low without a credit.
     - bench ``skew`` (rows of one entry at full rate while the next
       block's counts arrive)
   * - R23
     - Requests one cycle apart can allocate one tag twice, or hit a line as
       it is chosen as victim.
     - serious
     - Allocations and evictions of the tag unit's second cycle are forwarded
       to the requests in its first.
     - tag_pipeline (kept counterexample without forwarding); bench ``wbuf``
       (same new line from lanes one cycle apart)
   * - R24
     - An early fill_tlast leaves a block short, so every lane hangs.
     - serious
     - The fill writes the rest of the announcement itself (zeros, padding
       counts) and flags the error.
     - bench ``fill_err`` (early fill_tlast with its COMPUTE queued)
   * - R25
     - Behind a full write buffer a refused lane is decided only every
       second cycle, and the free line of the other cycle goes to other
       lanes, so one lane can wait over 100 cycles for a grant. It is found
       with lanes whose line indices spread wider than the eight lines.
     - serious
     - Fixed: the freed line is reserved for a lane refused in that cycle,
       and a turn puts one lane first in the allocation and reservation
       picks until it is granted. A request waits at most 78 cycles while
       the drain has room (interface specification, section 5.4). A
       same-cycle retry was tried earlier and lowered sharing.
     - result-path unit bench (grant wait checked at its ports in every
       run, with lanes 14 lines apart; fails without the fix,
       ``make bench-bad-grant``); tag_pipeline (the reserved lane is
       granted at its next decision). Open: the three-lane model runs did
       not finish (runs record R11, write-buffer grant wait)
   * - R26
     - After a head is refused and then granted while the request behind it
       is compared from the queue, the request queue selects entry 1 for the
       next compare although the granted head still sits in entry 0 for a
       cycle, so the request just decided is compared a second time. It
       meets its own word already set and is refused as a conflict, which
       can evict the oldest line although no line is needed.
     - minor
     - Fixed: the select after a grant now takes entry 2. Nothing was ever
       granted twice. The spurious evictions had freed lines for lanes
       stuck behind a full buffer (R25), so the drifted rows-of-two figure
       fell from 8.13 to 5.99 entries per cycle with the fix.
     - result-path unit bench (every decision is of the lane's oldest
       ungranted request; fails on every seed without the fix); all top
       runs
