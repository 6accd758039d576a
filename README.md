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

The design is not signed off. Both levels are built at full size from
synthesis through scan stitching, spares, clock trees, routing, post-route
repair, fill and GDS, and the whole sign-off command was run on one build of
commit c9938f5, the partition first (record R14, resident tail). The
partition's verdict is SIGNOFF PASS (28 checks). The top's is FAIL with 27
checks passed: the resident throughput goal is met now (15.72 entries per
cycle), and the one item that stays open is an input buffer that the
layout lost on fill_tlast, which stands in `signoff/pending` (the other
failed item was the goal's pending row, removed since). On the same layouts
the project's scripts (flat timing at both corners in every mode, scan
shift, layout and floorplan checks and the IR sum) pass. Revision B is not
yet laid out on this build, because the layout lost three nets that its ECO
binds (record R14, resident tail). Its runs of record are on the previous
build (partition 9cb222e, top e4ab6bc): the partition's is OPEN on a fault
of the sign-off command alone (record R14, revision B partition), and the
top's whole run was not completed. No release run was made on this build,
and release 1.0 is not made.

## Targets and results

The targets of the specification and the results measured are given in the
following table. The figures come from the whole sign-off runs of both
levels on one build of commit c9938f5 (record R14, resident tail), and the
flat, scan and layout figures from the project's scripts on those two
layouts. Rows marked R08 or R09 were not measured again. Figures marked (e)
are estimates: timing reads the SRAMs by their typical view alone, derated by
10%, the top's own slack check times each partition by its timing view, and
power and IR drop count the specification's estimated SRAM powers. DRC runs
on the windows that the check draws, and LVS traces metal and vias to the
cells' pins with the SRAMs as black boxes, because the kit has no LVS deck.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, sign-off       | 909 ps               | (e) lane_group +27.5 ps; stack_vpu +4.4 ps; flat +0.6 ps; TNS 0 | R14 |
| Hold, sign-off, worst corner         | no violation         | (e) lane_group +7.9 ps (FF); stack_vpu +11.8 ps (FF); flat +9.6 ps (FF) | R14 |
| hclk and shift modes                 | 2.5 ns, 10 ns        | (e) met at both levels (top shift setup +225.1 ps, flat +217.1 ps at SS) | R14 |
| core_clk insertion delay, skew (flat)| 650 ps, 120 ps       | 453.0 ps, 55.4 ps (earliest pin a spare flop) | R14 |
| Partition clock latency, skew        | sign-off's bars      | 220 ps, 14 ps                             | R14 |
| Top clock latency, skew (sign-off)   | sign-off's bars      | 432 ps mean arrival, 34.8 ps; port skew 16.4 ps | R14 |
| SLVT share of cells                  | at most 35%          | lane_group 5.8%, stack_vpu 11.8% (layout check) | R14 |
| Die area                             | 34,100 um2, 244,600 um2 | 34,096 um2, 244,560 um2               | R14 |
| Partition utilization                | 62%                  | 61.8% (layout check)                      | R14 |
| Router violations, overflow, antennas| none                 | 0, 0 and 0 at both levels                 | R14 |
| Sign-off DRC                         | no violation         | none on the windows that the check draws: 73 of 364 (lane_group), 504 of 2,520 (stack_vpu) | R14 |
| Sign-off LVS                         | pins on their nets   | passed as far as the kit allows (metal and vias traced to the cells' pins, SRAMs as black boxes) | R14 |
| Port buffers (sign-off electrical)   | a buffer on every port | fill_tlast has none (open, `signoff/pending`) | R14 |
| Static IR drop                       | 1.5% per level and rail | (e) lane_group 0.82%; stack_vpu 1.05%  | R14 |
| Static IR drop, levels added         | 3% per rail          | (e) VDD 1.864%, VSS 1.783% (`make ir-sum`) | R14 |
| Power                                | none                 | (e) partition 137.3 mW with its own bench's workload; top 611.1 mW with the four partitions | R14 |
| Spare cells                          | 2% of area, 25 um    | lane_group 2.03%, 12.8 um; stack_vpu 6.67%, 16.2 um | R14 |
| Late changes in spares               | 30 gates per level   | on the previous build: lane_group 24 gates, stack_vpu 18 gates and 2 flops | R13, R14 ECO cones |
| Resident throughput, packed blocks   | 15.5 entries/cycle   | 15.72 (seed 1; 15.52 to 15.72 over seeds 1 to 8) | bench `workload`, R14 |
| Streamed throughput, packed blocks   | 7.5 entries/cycle    | 7.51 (seed 1; 7.46 to 7.53 over seeds 1 to 8) | bench `workload`, R14 |
| Whole-row blocks (not a target)      | none                 | resident 15.30, stream 7.24 (the lanes' banks fill unequally) | bench `workload` |
| Grant wait at the write buffer       | 62 cycles            | at most 48 in the result path's unit bench, seeds 1 to 3 (checked at 64 at its ports) | R14 |
| Cells, lane_group                    | 140,000              | 92,679 synthesized, 105,253 placed        | R14 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 52,942 synthesized, 75,691 placed | R14 |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Coverage, lines and branches         | 90%                  | 100% and 99.2% (partition bench), 99.9% and 99.3% (top bench) | R14 |
| Mutants caught                       | sign-off's bars      | partition 26 of 30, 16 of 20 in control logic; top 29 of 30, 18 of 20 | R14 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  integration notes (`doc/integration.rst`), review table
  (`doc/design_review.rst`, R1 to R55), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: every run passes in Verilator and in the four-state simulator,
  and the unit benches run in CI (`make unit`).
- The first AHB access after a fabric reset, the core-reset ERROR windows,
  the count-queue overrun flag and beat order (records R11).
- The resident throughput goal, after three attempts: the packed-block
  measurement (R11), the sequencer's padding runs (R13) and the tag unit's
  next-cycle decision (R14). The workload gives 15.52 to 15.72 over seeds 1
  to 8, and the top's sign-off goal reads 15.72.
- A refused lane is granted within 62 cycles while the drain has room, and
  the review faults R48 and R49 of the line reservation are fixed (R14).
- The partition's whole sign-off run on this build: SIGNOFF PASS, 28 checks.
- Both late changes as patches (`eco/`, `make rev-b`), specified as revision
  B and tested by directed tests that fail on revision A; their cones are cut
  from the patched RTL's synthesis (`scripts/eco_cones.py`, R14 ECO cones).
  The ECO stage, the XOR and spare-use scripts and the hand-off views of both
  revisions (`make handoff-rev_a`, `make handoff-rev_b`) are in place.

Open:

- The top's port buffer on fill_tlast (`signoff/pending`), lost in the
  layout of this build. The flow must keep the port buffers, and the top be
  rebuilt and signed off again.
- Revision B on this build. The layout lost the kept nets `row_end_token`
  of lanes 1 and 3 and `result_reserve` of lane 2, and the top's reset
  binding names a synthesis net (`_014536_`) that is now another gate's
  output, so the ECO stage stops. The flow must keep those nets and the
  reset be bound by its structure. On the previous build revision B is
  laid out at both levels with its XOR empty, and its partition's whole run
  is OPEN on the frozen M1 item alone, which the sign-off command gets wrong
  (a `tool:` row of `signoff/pending`, still failing under version 1.6d). The
  top's revision B whole run was not completed.
- The release runs and release 1.0. The partition's release run passed on
  the previous build (29 checks, record R13).
- The partition's control mutants 92, 94 and 98 in the sequencer's padding
  runs survive (16 of 20, bar 70%) and need better tests. Survivors 5, 14,
  20 and 29 and the top's 20, 95 and 99 are argued or proved as before
  (records R11 and R13).
- The stream figure is under 7.5 at seeds 5, 6 and 8 (7.46 to 7.48), while
  the goal reads seed 1.
- The tag pipeline model runs 569 s, past the five minutes that a model may
  take, and was not cut.
- A block whose counts exceed 256 entries is stated as undefined and is not
  detected (R11 host rules).
- The rebuilt top's arrivals exceed the partition's port budgets by 13 to 20
  ps (R11 constraints, on the previous build), and the grid's 7.58 um strap
  inset is not derived.
- The interface specification's short-row figures (section 5.5) and the
  architecture document's size table are from earlier builds.
- The integration notes (`doc/integration.rst`) give the figures of the
  previous build (partition R11, top R13), not of this one.
- `make signoff` has not been run as one target.

## RTL freeze

The RTL was frozen at commit 0f041de. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit and in
`runs/`. Three changes followed for misses of the sign-off runs of record
R06 (record R08), five for the closure read (records R11), and three for
the resident throughput goal and the review of the last (records R13 and
R14):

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
