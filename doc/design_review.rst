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
one, R25 and R26 from probes of the RTL, R27 to R47 from a read of the
implementation (RTL, bench, specification, constraints, flow and records)
after the first sign-off runs, and R48 to R55 from a review of the tag unit's
next-cycle decision (runs record R14, resident tail), whose cases were worked
through the RTL cycle by cycle. Cases of that review that hold have the
severity none. R56 and R57 came from a read of the AHB slave's handling of
both resets against the AHB-Lite rules, R58 from short core resets worked
against a register write at several clock ratios, and R59 from reads of ID
timed against the wait-state bound at other clock ratios. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument, the Murphi models and the
throughput model are described in the model document, and "open" marks a
cover that has not passed yet.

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
       507 entries and the write buffer's tail after its last retire set the
       figure (runs record R07)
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
       the same cycle is never the victim (the last two cycles until runs
       record R14, resident tail).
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
       picks until it is granted. A request waits at most 62 cycles while
       the drain has room (interface specification, section 5.4), since a
       refused request is decided again in the next cycle (runs record
       R14, resident tail; 78 cycles before). A same-cycle retry was tried
       earlier and lowered sharing.
     - result-path unit bench (grant wait checked at its ports in every
       run, with lanes 14 lines apart and with lanes on lines of their
       own; a tag unit without the reservation and turn and with a fixed
       pick fails, ``make bench-bad-grant``); tag_pipeline (the reserved lane is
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
   * - R27
     - The AHB slave leaves reset two hclk edges after hresetn rises while
       ahb_hreadyout is already high, so an address phase at the first edge
       is taken by nobody and completes OKAY with stale read data.
     - serious
     - Fixed as given under R56: the slave takes the address phase at the
       first hclk edge after hresetn rises and serves it (interface
       specification, section 7.2).
     - bench ``fabric_reset`` (a CONTROL write and read back offered at hclk
       edges 1 to 3 after the release; five failures before the fix,
       runs record R11, resets)
   * - R28
     - The error response follows a synchronized copy of the core reset, so
       an access in the two cycles after core_rst_n falls gets OKAY with
       reset-state data, and ERROR lasts about four cycles after the release.
     - serious
     - Fixed: the slave takes core_rst_n on hclk, through the reset's
       synchronizer and two more stages (R57), and the core side refuses an
       access during the reset (R58). The windows are stated in section 7.1
       of the interface specification.
     - bench ``core_reset`` (the reset's fall and rise swept against a read
       and a write in 224 cases with the exact response checked; 78
       mismatches before the fix)
   * - R29
     - A refused lane can wait behind a full write buffer for as long as
       other lanes have work (R25).
     - serious
     - Fixed as given under R25, with a grant-wait bound of 62 cycles.
     - as R25
   * - R30
     - LOAD_CNT 32, LOAD_CNT 32, LOAD_CNT 1, LOAD_PAIR, COMPUTE hangs: the
       65th count waits for room that only the COMPUTE frees.
     - serious
     - Fixed: the host rule is stated (section 3.2), and a LOAD_CNT that
       breaks it is dropped with STATUS.COUNT_ERR set. An unaligned AHB
       address ends with ERROR, and the wait-state bounds (5 and 7) are
       derived in section 6.1. Open: a block whose counts exceed 256
       entries is stated as undefined and is not detected.
     - bench ``fill_err`` (its count-queue part hung before the fix),
       ``regs`` (unaligned and narrow accesses), every run (wait-state
       monitor); unit benches of the operation input and register block
   * - R31
     - Lines must leave in allocation order, but the scoreboard did not
       check beat order.
     - moderate
     - No design change: the scoreboard now checks every beat against
       allocation order, and the design passes.
     - every bench run; ``wbuf`` (younger full line behind an older partial
       one, in three placements); ``make bench-bad-order`` (a drain that
       sends the newer line first fails ``backpressure``)
   * - R32
     - The unit benches were run by no make target.
     - moderate
     - ``make unit`` builds and runs each unit bench, and CI runs them.
     - CI steps ``unit-*``; ``unit-run-faults`` (the judge fails three bad
       logs)
   * - R33
     - Blocks of whole rows fill the lanes' banks unequally, which caps the
       resident figure, and the stream figure counted padding slots.
     - serious
     - The figures are measured on packed blocks of 256 entries per lane,
       counting real entries; the whole-row runs keep their own names.
       Open: the resident figure is 15.46 against 15.5 (padding counts at
       the block change, the write buffer's tail and the FLUSH inside the
       bench's window).
     - bench ``workload``; runs record R11, throughput
   * - R34
     - No bound was stated for rows of one and two entries.
     - minor
     - The bound min(16, r w) is derived in section 5.5 and compared with
       the measured figures.
     - bench ``workload`` (rows-of-one and rows-of-two figures)
   * - R35
     - A zero-count row's token dies in the gather stages, the slot count
       would underflow, and STATUS bit 10's flops are gone, so the late
       changes would not fit 30 spare gates.
     - serious
     - Fixed in revision A: the row end is carried as its own token and the
       nets the changes tap are kept. The changes need 24 gates in the
       partition and 15 gates and two flops at the top.
     - ``make rev-b`` (both patches applied and benched); spare reach check;
       runs record R11, late-change readiness
   * - R36
     - The reset bounds applied in every mode, and in capture and shift the
       resets reached the control registers as untimed data.
     - serious
     - Fixed: both resets are held high in capture and shift, and in func
       the bounds end at the synchronizers and the gated outputs, with a
       minimum pulse of four cycles of the reset's clock.
     - sign-off slack and crossing checks; runs record R11, constraints
   * - R37
     - The crossing bounds were written clock to clock, so a new path
       between the domains would be bounded quietly.
     - moderate
     - Fixed: the bounds run from the handshake's held registers to the
       first synchronizer stages and the capturing registers only.
     - sign-off slack check (every inter-clock endpoint under a scoped
       bound); runs record R11, constraints
   * - R38
     - The partition's port budgets assumed 60 ps of skew and no minimum
       delays.
     - moderate
     - Partly fixed: the budgets are measured on the routed top at both
       corners, with hold budgets. Open: three groups exceed their budget by
       13 to 20 ps on the rebuilt top, and budgets from the 120 ps skew
       limit are not met by the partition.
     - ``make partition-boundary``; runs record R11, constraints
   * - R39
     - The partition's timing views carried the func arcs alone.
     - moderate
     - Fixed: repair and the views read merged constraints with scan_mode
       and scan_en free, so post-route hold repair and the top's capture and
       shift sign-off see every mode.
     - sign-off slack check at both levels
   * - R40
     - The partition's mutant bar was met only with an extra bench, which a
       release does not count.
     - serious
     - Fixed: the partition bench is the partition's own bench, and it
       catches 26 of 30 mutants with 100% of lines and 99.2% of branches.
       Mutants 20 and 29 are proved equivalent on the fused-add pair;
       mutants 5 and 14 survive with their reasons stated. Of the top's
       survivors, 24 is caught by the bench's count_room part, and 20, 95
       and 99 are argued equivalent at the ports, not proved.
     - sign-off mutant and coverage checks; ``make formal-mutants``; runs
       records R11, mutants, and R13, top mutants
   * - R41
     - Neither level had passed a whole run and a release run on one build.
     - serious
     - Partly fixed: both levels were rebuilt and run in turn on one build.
       The partition passes; the top fails its VSS drop (1.68% against
       1.5%) and keeps its resident goal open. Open: the drop, and the
       release runs of both levels.
     - sign-off, both levels, and the project's scripts on the same
       layouts (runs record R11, sign-off)
   * - R42
     - The records claimed DRC and LVS without their limits and did not mark
       estimates.
     - moderate
     - Fixed: the sampled DRC windows, the LVS extent and the estimates are
       stated, and the R10 top power figure is explained.
     - README, runs records
   * - R43
     - R13, R14, R21 and R22 named wrong runs or stale states, and the
       ACTIVE_CYCLES check allowed a wider lag than the specification's.
     - minor
     - Fixed: the rows are corrected, section 2 gives the reset exception of
       res_tvalid, and the check allows four cycles.
     - bench ``regs`` (ACTIVE_CYCLES)
   * - R44
     - A record named a tool outside the tools folder, and the router hook
       held the repair margins.
     - minor
     - Fixed: the margins stand in the flow settings.
     - review of the tools folder
   * - R45
     - The flow document stopped at placement and the scan stitching script
       was hard to read.
     - minor
     - Fixed: the stage table, clock-tree targets and repair margins are in
       the flow document, and the stitching script is a sequence of
       commands giving the same layout. Open: the grid's 7.58 um strap
       inset is not derived.
     - identical layouts before and after the rewrite
   * - R46
     - The top's own logic was 50,883 cells against a plan of 20,000, and
       its spares 6.75% of its area.
     - moderate
     - The split by unit is given in the architecture document as the
       corrected planned size, and the spare count is derived from the
       25 um rule.
     - ``make synth-units``
   * - R47
     - CI took 51 minutes against an aim of 30.
     - minor
     - CI runs in three lanes side by side, with every step kept.
     - a clean clone ran 49 of 49 steps in 30.8 minutes (runs record R11,
       sign-off)
   * - R48
     - Eight lanes hold the eight lines, and two lanes ask together for one
       new line index. The first eviction frees a line that is reserved for
       one of them. In the next cycle that lane takes the line and the other
       is granted with it, but the other still counts as short of a line, so
       a second line leaves although none is needed. In the unit bench's
       stage ``drift`` (400 lines shared by all lanes) the design sent 531,
       433 and 578 beats with seeds 1 to 3, of which 262, 64 and 354
       partial. The fault predates the next-cycle decision, because the tag
       unit before it fails the same test.
     - moderate
     - Fixed (commit 4109545): a lane that shares the line of an enabled
       miss is not short. The mask is taken from the pair compares of the
       lines in decision, not from the pick, so the pick stays off the
       eviction path. Stage ``drift`` now sends 507, 402 and 402 beats with
       seeds 1 to 3, of which 212, 0 and 0 partial. The tag pipeline model
       takes the same rule.
     - result-path unit bench, test ``shared`` (two lines evicted before
       the FLUSH, one expected, before the fix; passes since)
   * - R49
     - As R48 with a third lane on another line index, the three lanes
       started when the turn is at lane 11, so that the two lanes of one
       line index come first in the picks. In the cycle in which the reserved
       line is taken, the third lane is short and the oldest line leaves for
       it, but the reservation pick chooses the lane granted with the
       allocation and is then cleared, so no lane holds the freed line
       (interface specification, section 5.4). The pick starts at the lane
       on turn, so that lane is never passed over and the grant-wait bound
       stands.
     - minor
     - Fixed with R48 (commit 4109545), since a lane granted with the
       allocation is no longer a candidate of the reservation pick.
     - result-path unit bench, test ``other`` (no lane holds the
       reservation after lane 10 is refused at an eviction, before the fix;
       passes since)
   * - R50
     - A grant into the oldest line in one cycle and its eviction in the
       next, now that only a grant in the same cycle holds an eviction back.
     - none
     - Holds. The grant and the eviction pass the same two registers, the
       tag unit's output and the partition's input. The lane writes the word
       at the edge at which the grant arrives and reads the line at the
       next edge, and the beat's mask is the line mask that the grant set at
       its own edge.
     - bench ``wbuf`` (last word meets its eviction); tag_pipeline (kept
       counterexample with the same-cycle guard off); the unit bench's lane
       model, which reads before it writes at one edge as the lanes do
   * - R51
     - A refused head held in decision while its line is evicted, or while a
       line with its index is allocated.
     - none
     - Holds. The held hit vector is masked by the valid bits, which the
       eviction clears before the next decision, so a freed line that is
       allocated again is never taken as a hit. A line allocated in the
       refusing cycle with the head's index grants the head with the
       allocation, so the held vector misses no line.
     - tag unit assertions (one tag per line, no grant into a valid word)
       and the unit bench's check that every decision is of the lane's
       oldest request, in all stages
   * - R52
     - FLUSH while a refused head is held.
     - none
     - Cannot occur. The FLUSH starts only when every lane reports
       flush_idle, which needs all its results granted, and the lanes send
       nothing more until flush_done.
     - bench ``flush``; unit bench stages ``random`` and ``flush``
   * - R53
     - Core reset while refused heads are held and a line is reserved.
     - none
     - Holds. The refused flags, the queues' held flags, the reservation and
       the fresh flags reset synchronously, and the held hit vectors and pair
       compares, which have no reset, are read only through them.
     - bench ``core_reset`` (passed on the change, runs record R14)
   * - R54
     - Allocation order with the last-line eviction.
     - none
     - Holds. The last-line eviction takes the oldest line as every eviction
       does, at most one a cycle, and its condition (two misses of different
       line indices, one of them refused in the cycle before) is the one
       that section 5.1 states.
     - scoreboard of every bench run (beat order, R31)
   * - R55
     - The grant-wait bound of 62 cycles.
     - none
     - Holds for a lane's oldest request. The lane on turn decides within a
       cycle, is refused with a reservation at most once, is granted in the
       next cycle, and keeps the turn one cycle more, so four cycles a lane.
       A request queued behind others of its lane is not covered by that
       derivation, although section 5.4 counts from its arrival. In stage
       ``apart`` such requests waited at most 64 cycles from their arrival
       at the ports in seeds 1 to 3, which is exactly the check's limit.
     - result-path unit bench (grant wait in every stage, and the longest
       wait from arrival that each stage prints)
   * - R56
     - On a bus with a second slave, ahb_hready is high from that slave when
       hresetn rises, so an address phase of this block at the first or
       second hclk edge after the rise completes on the bus while the slave
       is still held in reset by its two-stage synchronizer. The slave drops
       it: a CONTROL write is lost, and a read of ID ends OKAY with stale
       ahb_hrdata. With this slave alone on the bus, the IDLE transfers at
       those edges get two wait states, although AHB-Lite requires OKAY
       with no wait state for IDLE.
     - serious
     - Fixed: the slave's registers have no reset, and a one-stage release
       on hclk, set while hresetn is low, makes the slave read as idle and
       ready until the first hclk edge after hresetn rises, so it takes the
       address phase at that edge. The release clears the request to the
       core side at once, so a request cut by a reset in which hclk stopped
       is not run a second time. The bus must release hresetn
       synchronously to hclk, and the constraints time that release with
       the AHB input budget (interface specification, section 7.2).
     - bench ``fabric_reset``, its part ``fabric_reset_first`` (a CONTROL
       write at hclk edges 1 to 3 after the release, each read back, a read
       of ID and IDLE with ahb_hsel high at edges 1 and 2, on a bus with a
       second slave, also with hclk stopped through the reset)
   * - R57
     - The hclk-side core reset falls asynchronously with core_rst_n, and
       the slave samples it as data in several flip-flops at one edge
       (state, hresp, req, ready and core_lost). A fall close to that edge
       can split them into a state with no exit, for example the wait for
       an acknowledge with no request sent, and ahb_hreadyout then stays low
       until the next fabric reset, which stalls the whole fabric.
     - serious
     - Fixed: the slave takes it through a two-stage synchronizer on hclk,
       and only that synchronizer's output reaches its state, sampled at the
       edge that decides the response (R58). Each asynchronous signal is
       taken by one flip-flop in each clock domain.
     - bench ``core_reset`` (the windows swept against a read and a write);
       the register block's unit bench (u_regs.u_up_hsync's first stage given
       the other value at the edge of the reset's fall, with every access
       ending within the wait-state bound); sign-off crossing check
   * - R58
     - After the R57 fix the slave found a short core reset two hclk edges
       later than before, at any edge of the access. A reset that ended on
       the core side before the request arrived was still found there, so
       the core side wrote and the slave answered ERROR: CONTROL read 0
       after an ERROR write at 400 MHz and at 100 MHz hclk, and at the first
       edge after hclk had been stopped through the reset.
     - serious
     - Fixed: the core side takes the hclk-side synchronizer's output on
       core_clk as well as its own reset and refuses an access while either
       shows the reset. The slave samples the core reset only at the edge
       that decides the response. The windows of section 7.1 of the
       interface specification now start at the address phase, and the
       power-up rule of section 7.3 on hclk is gone.
     - the register block's unit bench (a write of 0 to CONTROL against a
       core reset of four core_clk cycles, its fall swept in 100 ps steps
       over two hclk periods either side of the address phase at 400 MHz
       and 100 MHz hclk and at other ratios, each read back; core resets
       with hclk stopped and the write at edges 1 to 5; 453 failed checks before
       the fix); bench ``core_reset``
   * - R59
     - The R58 fix first raised the acknowledge one core_clk cycle after
       the access. Where that cycle crossed an hclk edge it added a wait
       state beyond the bound of section 6.1 of the interface
       specification: 7 and 10 wait states at core_clk and hclk both at
       400 MHz against 6 and 9, 8 and 12 at core_clk 333 MHz against 7
       and 11.
     - moderate
     - Fixed: the core side acknowledges at the edge of the access. A reset
       that reaches the registers before the access without showing on the
       core side still holds the hclk side when the slave takes the
       acknowledge, or falls after the edge two cycles before the decision.
     - the register block's unit bench (reads of ID at a random core_clk
       phase at core_clk 400, 500 and 333 MHz against hclk 400 MHz and at
       the rated clocks, single and three back to back, each held to
       3 + k or 3 + 2k wait states; 417 failed checks before the fix)
