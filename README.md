# Stack-VPU

Stack-VPU is the datapath of one vector core: 16 FP32 lanes that compute sparse
matrix-vector products from a banked scratchpad, in ASAP7 at 1.1 GHz. The lanes
are built in four identical `lane_group` partitions of four lanes each, placed
under the top `stack_vpu`, which holds the operation input, the fill
distribution, the write buffer's tag unit, the result drain and the AHB-Lite
registers. The design holds 68 SRAM macros. Matrices arrive in the
stride-combined, transposed row format, so lane k owns rows k, k+16, k+32 and
so on, and every lane holds its own copy of the x sub-vector.

![stack_vpu routed](doc/images/stack_vpu_final.png)

The top routed at full size (625.5 x 391.0 um), with the four partitions as
their abstracts; the routed partition is in `doc/images/lane_group_final.png`.

Revision A is signed off at both levels: the whole sign-off command gives
SIGNOFF PASS for the partition (28 checks) and for the top (29 checks). Both
levels are built at full size from synthesis through scan stitching, spares,
clock trees, routing, post-route repair, fill and GDS. The top was rebuilt
after the register handshake's acknowledge was moved back to the edge of the
access (record R17, layout inputs of commit dcae3c7); the partition's layout
is that of record R15 (layout inputs of commit 53739ba), since no partition
input changed. A new whole run of the partition on this build repeated its
figures of record R15. On the same layouts the project's scripts (flat
timing at both corners in every mode, scan shift of every chain, layout and
route checks and the IR sum) pass, and CI's floorplan checks pass on its own
build of the same inputs.

Revision B is laid out on this build at both levels by the ECO stage, with
its XOR at M1 and below empty. Both levels' whole runs are OPEN on the frozen
M1 item alone, which the sign-off command gets wrong (a `tool:` row of
`signoff/pending` for each level), and the top's levels item reads the
partition's revision B run as open on that item. The partition's run passed
its other 28 checks (setup +17.3 ps, hold +6.6 ps) and so did the top's
(setup +19.6 ps, hold +1.9 ps), record R17. No release run was made on this
build, and release 1.0 is not made.

## Targets and results

The targets of the specification and the results measured are given in the
following table. The top's figures come from its whole sign-off run on the
build of record R17 (layout inputs of commit dcae3c7), the partition's from
its whole run on the same build (record R17, partition layout inputs of
commit 53739ba), and the flat, scan and layout figures from the project's
scripts on the two layouts. Rows marked R14 or earlier were not measured again. Figures marked (e)
are estimates: timing reads the SRAMs by their typical view alone, derated by
10%, the top's own slack check times each partition by its timing view, and
power and IR drop count the specification's estimated SRAM powers. DRC runs
on the windows that the check draws, and LVS traces metal and vias to the
cells' pins with the SRAMs as black boxes, because the kit has no LVS deck.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, sign-off       | 909 ps               | (e) lane_group +31.2 ps; stack_vpu +19.6 ps; flat +24.8 ps; TNS 0 | R17 |
| Hold, sign-off, worst corner         | no violation         | (e) lane_group +6.6 ps (FF); stack_vpu +1.9 ps (FF, fill_tdata input, every mode); flat +5.0 ps (FF) | R17 |
| hclk and shift modes                 | 2.5 ns, 10 ns        | (e) met at both levels (partition shift setup +7,184.6 ps, top +221.2 ps, flat +211.0 ps at SS) | R17 |
| core_clk insertion delay, skew (flat)| 650 ps, 120 ps       | 479.5 ps, 56.7 ps                         | R17 |
| Partition clock latency, skew        | sign-off's bars      | 224 ps, 19 ps                             | R17 |
| Top clock latency, skew (sign-off)   | sign-off's bars      | 444 ps mean arrival of core_clk at SS; port skew 18.1 ps | R17 |
| SLVT share of cells                  | at most 35%          | lane_group 5.9%, stack_vpu 11.5% (layout check) | R17 |
| Die area                             | 34,100 um2, 244,600 um2 | 34,096 um2, 244,560 um2               | R17 |
| Partition utilization                | 62%                  | 62.0% (layout check)                      | R17 |
| Router violations, overflow, antennas| none                 | 0, 0 and 0 at both levels                 | R17 |
| Sign-off DRC                         | no violation         | none on the windows that the check draws at both levels | R17 |
| Sign-off LVS                         | pins on their nets   | passed as far as the kit allows (metal and vias traced to the cells' pins, SRAMs as black boxes) | R17 |
| Port buffers (sign-off electrical)   | a buffer on every port | a buffer on every port that switches, kept through repair | R17 |
| Static IR drop                       | 1.5% per level and rail | (e) lane_group 0.82%; stack_vpu 1.15% (VSS) | R17 |
| Static IR drop, levels added         | 3% per rail          | (e) VDD 1.864%, VSS 1.886% (`make ir-sum`) | R17 |
| Power                                | none                 | (e) partition 137.3 mW with its own bench's workload; top 611.9 mW with the four partitions | R17 |
| Spare cells                          | 2% of area, 25 um    | lane_group 2.02%, 13.0 um; stack_vpu 6.50%, 14.0 um | R17 |
| Late changes in spares               | 30 gates per level   | lane_group 24 gates; stack_vpu 21 gates and 2 flops (ECO stage) | R17 |
| Resident throughput, packed blocks   | 15.5 entries/cycle   | 15.72 (seed 1; 15.52 to 15.72 over seeds 1 to 8) | bench `workload`, R14 |
| Streamed throughput, packed blocks   | 7.5 entries/cycle    | 7.51 (seed 1; 7.46 to 7.53 over seeds 1 to 8) | bench `workload`, R14 |
| Whole-row blocks (not a target)      | none                 | resident 15.30, stream 7.24 (the lanes' banks fill unequally) | bench `workload` |
| Grant wait at the write buffer       | 62 cycles            | at most 48 in the result path's unit bench, seeds 1 to 3 (checked at 64 at its ports) | R14 |
| Cells, lane_group                    | 140,000              | 92,679 synthesized, 105,848 placed        | R17 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 52,948 synthesized, 74,641 placed | R17 |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Coverage, lines and branches         | 90%                  | 100% and 99.2% (partition bench), 99.86% and 99.30% (top bench) | R17 |
| Mutants caught                       | sign-off's bars      | partition 26 of 30, 16 of 20 in control logic; top 29 of 30, 19 of 20 | R17 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  integration notes (`doc/integration.rst`), review table
  (`doc/design_review.rst`, R1 to R59), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: every run passes in Verilator and in the four-state simulator,
  and the unit benches run in CI (`make unit`).
- The AHB slave after each reset (review items R56 and R57, records R15): an
  address phase at the first hclk edge after hresetn rises is taken and
  served, IDLE transfers get OKAY with no wait state, hclk may stop in a
  fabric reset, and the hclk-side core reset reaches the slave through a
  two-stage synchronizer alone.
  The bench's `fabric_reset` run (on a bus with a second slave) and the
  register unit bench's late-flop test fail on the RTL of b1577c1 and pass.
- The register response against a core reset (review item R58, record R16):
  the core side refuses an access while its own or the slave's view of the
  core reset shows it, and the slave reads the core reset only at the edge
  that decides the response, so an ERROR write never lands after a core reset
  and an OKAY write has landed, at any clock ratio and with hclk stopped in a
  fabric reset. The register unit bench sweeps a four-cycle core reset's fall
  in 100 ps steps over two hclk periods either side of a write's address
  phase at 400 MHz and 100 MHz hclk and at four other ratios, and writes at
  edges 1 to 5 after a stopped hclk, each read back; it fails 453 checks on
  the RTL of commit 24470db and passes.
- The wait-state bound of the interface specification, section 6.1, with
  k = ceil(3 Tcore / Thclk) (review item R59, record R17): the core side
  acknowledges at the edge of the access. The register unit bench reads ID
  at a random core_clk phase at core_clk 400, 500 and 333 MHz against hclk
  400 MHz and at the rated clocks, singly and three back to back, and holds
  each read to 3 + k or 3 + 2k wait states; it fails 417 checks on the RTL
  of commit a082f23 and passes.
- scan_en is timed in shift at both levels against the 2.0 ns budget, and the
  integration notes give the tester's gap before a capture (section 5.1).
- The count-queue overrun flag and beat order (records R11).
- The resident throughput goal, after three attempts: the packed-block
  measurement (R11), the sequencer's padding runs (R13) and the tag unit's
  next-cycle decision (R14). The workload gives 15.52 to 15.72 over seeds 1
  to 8, and the top's sign-off goal reads 15.72 and the stream goal 7.51.
- A refused lane is granted within 62 cycles while the drain has room, and
  the review faults R48 and R49 of the line reservation are fixed (R14).
- The whole sign-off runs of revision A on this build: SIGNOFF PASS at both
  levels (28 and 29 checks).
- Port buffers and the nets that the late changes bind are kept through
  repair, and the late changes' ECO stage runs on this build at both levels;
  it repeats a bound input whose driver is far from its cone by spare
  buffers (the top's core reset into the flag cone, R17).
- Both late changes as patches (`eco/`, `make rev-b`), specified as revision
  B and tested by directed tests that fail on revision A; their cones are cut
  from the patched RTL's synthesis (`scripts/eco_cones.py`, R14 ECO cones).
  The ECO stage, the XOR and spare-use scripts and the hand-off views of both
  revisions (`make handoff-rev_a`, `make handoff-rev_b`) are in place.

Open:

- Revision B's sign-off: both levels' whole runs are OPEN on the frozen M1
  item alone, which the sign-off command gets wrong (it counts the V1 vias on
  the rewired M1 pins as M1 changes; a `tool:` row of `signoff/pending` for
  each level, still failing under version 1.6d), with the XOR of every layer
  under V1 standing in, empty at both levels (R17).
- The release runs and release 1.0.
- Mutant survivors need better tests: the partition's control mutants 92,
  94 and 98 (the sequencer's padding runs) and 105 (the x RAM's chip enable),
  caught 16 of 20 against a bar of 14 (R15 resets sign-off), and the top's
  control mutant 97 (the sequencer's skip condition), caught 19 of 20 (R17).
  The partition's survivors 4, 14, 20 and 29 and the top's 20 are not caught
  either. The top's draw on the RTL of R16 also held mutant 110 (the
  sequencer's active term with ram_read_pending stuck at 0), which survived
  there and is not in the draw on the RTL of R17; no test was added for it.
- The stream figure is under 7.5 at seeds 5, 6 and 8 (7.46 to 7.48), while
  the goal reads seed 1.
- The tag pipeline model runs 569 s, past the five minutes that a model may
  take, and was not cut.
- A block whose counts exceed 256 entries is stated as undefined and is not
  detected (R11 host rules).
- The rebuilt top's arrivals exceed the partition's port budgets by 13 to 20
  ps (R11 constraints, on an earlier build, not measured again), and the
  grid's 7.58 um strap inset is not derived.
- The wait-state bound of the interface specification, section 6.1, is not
  checked for the first access after a fabric reset at clock ratios other
  than the bench's (R15 resets sign-off).
- u_hrst_release, the slave's one-stage release, is taken by the crossing
  check on its reason (scheme other), since the check judges reset chains
  of two stages or more; the constraints time its release instead.
- The crossing check judges the hclk-side core reset's chain at two stages
  again, since its output now feeds one first stage in each clock, so it no
  longer fails a further hclk flip-flop that would take that output as data
  (R16); the register unit bench's late-flop test covers u_up_hsync alone.
- The register response's agreement with the core side is argued from the
  RTL and tested by the unit bench's sweeps in RTL simulation, and not proved
  (R16, R17). That the hclk-side core reset reaches the slave's first stage
  within one hclk period is argued, and only its path to the synchronizer is
  bounded by the constraints (R17). In simulation the stopped-hclk writes all ended with OKAY, so the
  refusal at the first edge after hclk starts is not exercised there.
- The interface specification's short-row figures (section 5.5) and the
  architecture document's size table are from earlier builds, and the
  integration notes give this build's figures only in sections 1, 4 and 5.
- `make signoff` has not been run as one target.

Outside CI, `tests/cases/bench/reg_block_late_flop_names.patch` gives the RTL
of commit b1577c1 the names that the register unit bench's late-flop test
drives, and runs at that commit only (record R15, AHB resets).

## RTL freeze

The RTL was frozen at commit 0f041de. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit and in
`runs/`. Three changes followed for misses of the sign-off runs of record
R06 (record R08), five for the closure read (records R11), three for the
resident throughput goal and the review of the last (records R13 and R14),
four for the AHB slave's handling of both resets (records R15), one for the
register response against a short core reset (record R16), and one for the
wait-state bound that it had loosened (record R17):

| Commit  | Change                                                    | Report |
|---------|-----------------------------------------------------------|--------|
| 59f4325 | lockup latches between partitions in the top's RTL        | top RTL and equivalence checks |
| 6d6ca61 | reset synchronizers' scan bypass from kit cells            | top crossings check |
| adead35 | partition checks armed only after a reset has been seen   | top gate-level runs |
| c3c85b0 | count-queue overrun dropped with STATUS.COUNT_ERR         | closure item 1.4, bench `fill_err` hang |
| 8baf03b | AHB slave: first access after hresetn, core-reset ERROR on hclk | closure items 1.1 and 1.2, bench `fabric_reset` and `core_reset` |
| bf6b98a | tag unit: freed line reserved for a refused lane, with a turn | closure item 1.3 (review item R25) |
| fce407a | row end carried as its own token; nets of the late changes kept | closure item 3.9 |
| 4ae79ea | tag unit assertion moved to the result path's unit bench   | closure item 1.3 |
| 9d6851a | sequencer: padding runs merged in the count RAM            | closure item 2.7, R11 throughput record's padding loss |
| c384b07 | tag unit: a refused request decided again in the next cycle | closure item 2.7, R13 resident throughput record's tail |
| 4109545 | tag unit: a lane granted with the allocation is not short  | review items R48 and R49, unit bench tests `shared` and `other` |
| 19421bb | AHB slave: address phase taken at the first hclk edge after hresetn rises; core reset through two more stages on hclk | review items R56 and R57, bench `fabric_reset` (its `fabric_reset_first` part) and the register unit bench's late-flop test |
| 7c28cde | AHB slave: the request cleared as the fabric reset asserts  | a cut request run twice with hclk stopped (R15 resets sign-off) |
| 687bd32 | AHB slave: that request register as a kit flip-flop        | synthesis maps no flip-flop with a clear |
| d7d5520 | top: assertion that the release of hresetn changes no AHB output | the false path of that release in the constraints |
| 6cbb172 | register handshake: the core side refuses an access during either view of the core reset; the slave samples it only at its decision | review item R58, the register unit bench's short-reset sweeps and stopped-hclk writes |
| dcae3c7 | register handshake: the acknowledge at the edge of the access again | review item R59, the register unit bench's wait-state reads |

## Running

The test command is `make ci`. It lints the RTL, runs sign-off's lock, design,
bench, coverage and mutant checks at both levels, the unit benches and the
bench's bad-input cases, runs the bench in the four-state simulator and the
reset X check, applies the late changes to a copy and runs revision B's
benches there, and builds both levels through
detailed routing, post-route repair, fill, extraction and GDS. It then runs the
floorplan, layout, route and GDS checks with their fault cases, the scan shift
runs, sign-off's early checks on the placed layouts, and proves the routed
netlists equal to the RTL, and runs the XOR, spare-use and spare-reach
scripts with their fault cases. A router violation or negative slack that
`signoff/pending` does not list fails it. The steps run in three lanes side
by side (two for the sources at four threads, one for the layouts at eight),
and each step's log and time go to `build/ci/logs/`. `.ci/run` installs what
it needs and prints the count of passed and failed steps. `make signoff` builds every level
from the checkout to GDS and runs the sign-off command on each, then the flat
timing, layout, route, scan and IR-sum scripts, and then revision B of each
level by the ECO stage on that build with its sign-off run and XOR; it runs
outside CI and has not yet been run as one target.

Other targets are listed in the following table, and the equivalence targets
in `tools/README.rst`. Every output goes under `build/`.

| Target              | What it does                                             |
|---------------------|----------------------------------------------------------|
| `make lint`         | lint of the RTL                                          |
| `make bench`        | the twelve bench runs in Verilator and the simulator     |
| `make model`        | the two Murphi models (needs the `rumur` package)         |
| `make unit`         | the unit benches, each on its own                        |
| `make rev-b`        | revision B's copy with both late changes, in `build/rev_b` |
| `make bench-rev-b`  | the top and partition benches on revision B              |
| `make formal-mutants` | the proofs of partition mutants 20 and 29 (outside CI) |
| `make partition-boundary` | the partition's port shares measured on the routed levels |
| `make check-lock`   | sign-off's lock, design, bench and mutant checks, both levels |
| `make place-LEVEL`  | synthesis, floorplan and placement of one level          |
| `make check-LEVEL`  | the floorplan check on a placed level                    |
| `make early-LEVEL`  | sign-off's early checks on a placed level                |
| `make finish-LEVEL` | the whole flow of one level to its final layout          |
| `make gds-LEVEL`    | the GDS of one level                                     |
| `make xor-LEVEL REVISION_B=FILE` | XOR of revision B's GDS against revision A's at M1 and below |
| `make spares-LEVEL REVISION_B=FILE` | the spares that revision B's routed DEF uses, and those left |
| `make check-layout-LEVEL` | the layout targets on a routed level               |
| `make flat-timing`  | flat timing of the top with its four partitions          |
| `make flat-timing-faults` | the flat-timing script's six bad-input cases, each of which must fail |
| `make ir-sum`       | the IR drop of both levels added, from the sign-off runs |
| `make signoff`      | both levels to GDS, the sign-off command and the scripts |
| `make signoff-rev_b-LEVEL REVISION_A_BUILD=DIR` | revision B of one level: the patched copy's synthesis, the ECO stage on revision A's layout in DIR, its GDS and sign-off run (outside CI) |
| `make handoff-rev_a` | the hand-off views of both levels in `build/handoff/rev_a/` (`doc/integration.rst`) |
| `make handoff-rev_b` | the same for revision B, from the ECO stage's layouts, in `build/handoff/rev_b/` |

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`, with
the specification's limits in `signoff/*.limits.toml`. Synthesis, placement,
simulation and equivalence run on the tools described in `tools/README.rst`,
which also says which tool runs each step. Verilator, OpenROAD (pictures) and
rumur (models) are used as installed.

## Layout of the repository

| Folder         | Contents                                                    |
|----------------|-------------------------------------------------------------|
| `rtl/`         | the RTL, one module per file                                |
| `models/`      | simulation models of the SRAM macros and two kit cells      |
| `tb/`          | reference model, testbench and protocol checker             |
| `tests/`       | unit benches, generated vectors and bad inputs for checks   |
| `model/`       | Murphi models and the throughput model                      |
| `constraints/` | one SDC per mode and level                                  |
| `flow/`        | floorplan, grid, scan, spares, placement, clock tree, routing, GDS and views |
| `scripts/`     | floorplan, layout, route, flat timing, scan shift and IR checks |
| `signoff/`     | sign-off configurations, limits and the pending list        |
| `designs/`     | design files for sign-off                                   |
| `runs/`        | run table and records                                       |
| `doc/`         | specification, review table and model description           |
