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

The design is not signed off at the top. Both levels are built at full size
from synthesis through scan stitching, spares, clock trees, routing,
post-route repair, fill and GDS, and the whole sign-off command was run on
one build, the partition first. The partition's verdict is PASS (28 checks,
record R11), and the top's, after its drain channels were widened for its
VSS drop, is OPEN (28 passed, record R13 top drop): its one open item is the
resident throughput goal of `signoff/pending`, so it is not signed off. On
the same layouts the project's scripts (flat timing at both corners in every
mode, scan shift, layout and floorplan checks and the IR sum) pass. The
partition's release run passed (SIGNOFF PASS, 29 checks). Revision B is laid
out at both levels by the ECO stage, with its XOR at M1 and below empty at
both, and its partition run passed every check but one that the sign-off
command gets wrong (record R13, revision B sign-off). The figures come from
the layouts built from commits 9cb222e (partition) and e4ab6bc (top), whose
inputs the later commits do not change.

## Targets and results

The targets of the specification and the results measured are given in the
following table. The figures come from the whole sign-off runs of both
levels on one build (partition record R11, sign-off; top record R13, top
drop), and the flat, scan and layout figures from the project's scripts on
those two layouts. Rows marked R08 or R09 were not
measured again. Figures marked (e) are estimates: timing reads the SRAMs by
their typical view alone, derated by 10%, the top's own slack check times
each partition by its timing view, and power and IR drop count the
specification's estimated SRAM powers.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, sign-off       | 909 ps               | (e) lane_group +37.0 ps; stack_vpu +10.2 ps; flat +4.9 ps; TNS 0 | R11, R13 |
| Hold, sign-off, worst corner         | no violation         | (e) lane_group +8.9 ps (FF); stack_vpu +13.3 ps (FF); flat +13.2 ps (FF) | R11, R13 |
| hclk and shift modes                 | 2.5 ns, 10 ns        | (e) met at both levels (top shift setup +175.3 ps, flat +167.7 ps at SS) | R13 |
| core_clk insertion delay, skew (flat)| 650 ps, 120 ps       | 479.1 ps, 71.5 ps (earliest pin a lockup latch; R11 529.9 ps, 32.7 ps) | R13  |
| Partition clock latency, skew        | sign-off's bars      | 228 ps, 16 ps                             | R11  |
| SLVT share of cells                  | at most 35%          | lane_group 6.9%, stack_vpu 7.3%           | R08, R09 |
| Die area                             | 34,100 um2, 244,600 um2 | 34,096 um2, 244,560 um2               | R11  |
| Top clock latency, skew (sign-off)   | sign-off's bars      | 434 ps mean arrival, 40.9 ps; port skew 28.2 ps | R13  |
| Router violations, overflow, antennas| none                 | 0, 0 and 0 at both levels                 | R11, R13 |
| Sign-off DRC                         | no violation         | none on the windows that the check draws: 73 of 364 (lane_group), 504 of 2,520 (stack_vpu) | R11 |
| Sign-off LVS                         | pins on their nets   | passed as far as the kit allows: it has no LVS deck, so metal and vias are traced to the cells' pins, with the SRAMs as black boxes | R11 |
| Static IR drop                       | 1.5% per level and rail | (e) lane_group VDD 0.82%, VSS 0.76%; stack_vpu VDD 1.05%, VSS 1.04% (1.68% in R11) | R11, R13 |
| Static IR drop, levels added         | 3% per rail          | (e) VDD 1.871%, VSS 1.803% (`make ir-sum`) | R13  |
| Power                                | none                 | (e) partition 138.0 mW with its own bench's workload; top 613.4 mW with the four partitions | R11, R13 |
| Spare cells                          | 2% of area, 25 um    | lane_group 2.12%, 12.6 um; stack_vpu 6.75%, 14.9 um | R08, R09 |
| Late changes in spares               | 30 gates per level   | revision B by the ECO stage: lane_group 24 gates, stack_vpu 18 gates and 2 flops (20 of 30) | R13 revision B sign-off |
| Resident throughput, packed blocks   | 15.5 entries/cycle   | 15.46 (missed, see open items)            | bench `workload`, R11 throughput |
| Streamed throughput, packed blocks   | 7.5 entries/cycle    | 7.51                                      | bench `workload`, R11 throughput |
| Whole-row blocks (not a target)      | none                 | resident 15.18, stream 7.24 (the lanes' banks fill unequally) | bench `workload` |
| Grant wait at the write buffer       | 78 cycles            | at most 60 in the result path's unit bench | R11 tag unit |
| Cells, lane_group                    | 140,000              | 92,156 synthesized, 105,417 placed        | R11 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 51,193 synthesized, 74,517 placed | R11 |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion, every bench run)        | bench |
| Coverage, lines and branches         | 90%                  | 100% and 99.2% (partition bench), 100% and 99.6% (top bench) | R11 sign-off, R11 mutants |
| Mutants caught                       | sign-off's bars      | partition 26 of 30, 19 of 20 in control logic, by its own bench; top 28 of 30, 18 of 20 (R13 run, before the test that catches survivor 24) | R11, R13 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  review table (`doc/design_review.rst`, with a row for each item of the
  closure read, R27 to R47), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: all twelve runs pass in Verilator and in the four-state
  simulator, and the unit benches run in CI (`make unit`).
- The first AHB access after a fabric reset is taken at the third hclk edge,
  and every access that meets a core reset ends with ERROR in the windows of
  the interface specification, section 7.1 (R11 resets).
- A refused lane is granted within 78 cycles while the drain has room (R11
  tag unit). A count-queue overrun sets STATUS.COUNT_ERR instead of hanging
  (R11 host rules). Beats are checked against allocation order.
- Both levels routed with no router violation, overflow or antenna fault,
  the scan shift runs passing every chain, the routed netlists proved equal
  to the RTL, and flat timing met in every mode at both corners (R11).
- The top's whole sign-off run on the rebuilt top (drain channels of
  22.28 um with M5 strap pairs beside the SRAMs' pins) is OPEN with 28
  checks passed and the resident goal as its one open item; its VSS drop
  fell from 1.68% to 1.04% (R13 top drop).
- Revision B is laid out at both levels by the ECO stage on revision A's
  databases: 24 spare gates in the partition, 18 gates and 2 flops at the
  top, router DRC 0, and the XOR at M1 and below empty at both levels
  (`make xor-LEVEL`, 42 and 43 layers). Revision B has a sign-off
  configuration at each level (`signoff/LEVEL_rev_b.toml`) with revision
  A's layout frozen below V1, and equivalence with the patched RTL passes
  at both levels (R13 revision B sign-off).
- The partition's whole sign-off run passed on the rebuilt levels (R11
  sign-off, 28 checks): timing in every mode and corner, electrical limits,
  clocks, crossings, RTL and equivalence, gate-level runs, IR drop, DRC on
  73 of the 364 windows that the check draws, LVS to the cells' pins with
  the SRAMs as black boxes, and mutants among them. Its bench is its own
  (`tests/unit/lane`), which a release counts.
- Both late changes are written as patches (`eco/`, `make rev-b`), specified
  as revision B and tested by directed tests that fail on revision A
  (`make bench-rev-b`, `make check-rev-b-tests`). The XOR and spare-use
  scripts and the hand-off views (`make handoff-rev_a`) are in place.

Open:

- The resident throughput goal (the one row of `signoff/pending`): 15.46 on
  packed blocks against 15.5. Padding counts at the block change cost one
  lane six issue cycles, and the write buffer's tail (5 cycles) and the
  FLUSH of eight held lines (7) fall in the bench's window, which ends at
  the FLUSH's last beat because the last retire is not seen at the ports.
  From the first issue to the last retire the same run takes 528 cycles
  (15.52), and seeds 1 to 8 give 15.23 to 15.54 in the bench's window
  (R11 throughput). An RTL change that merges a block's padding counts in
  the count RAM removed the padding loss but left the bench's figure at
  15.26 to 15.63 over seeds 1 to 8, bound by the write buffer's tail, so it
  was kept on the branch `resident` and not merged (R13 resident
  throughput). It is the second attempt at this goal after the packed-block
  measurement of R11.
- The top's release run, which cannot pass while the resident goal is open.
  The partition's release run (`signoff run signoff/lane_group.toml -j 6
  --release`, on the R11 partition build at commit e9fa6b2) gave SIGNOFF
  PASS with 29 checks and its record compared, in 106 minutes.
- A block whose counts exceed 256 entries is stated as undefined and is not
  detected (R11 host rules).
- The partition's port budgets are measured on the routed top, but three
  groups exceed them by 13 to 20 ps on the rebuilt top, and budgets from the
  120 ps skew limit are not met by the partition (R11 constraints).
- The grid's 7.58 um strap inset is not derived (flow document).
- The three-lane tag pipeline model runs did not finish, so the grant-wait
  bound is shown by the unit bench alone (R11 tag unit).
- The partition's mutant survivors 5 and 14 are argued, not proved;
  survivors 20 and 29 are proved on the fused-add pair
  (`make formal-mutants`). Of the top's survivors, 24 (bit 1 of the fill's
  `lane_ok_written` sum inverted) is caught by the bench's new count_room
  part, and 20, 95 and 99 (the count RAM's write enable stuck at 1, and two
  sequencer faults that change only when a row or count moves) are argued
  equivalent at the ports, not proved. The mutant check was not run again
  (R13 top mutants).
- Revision B's sign-off is not complete. The partition's whole run failed
  only on the frozen M1 item, which counts the V1 vias on the rewired M1
  pins as M1 changes (a `tool:` row of `signoff/pending`, with the empty
  XOR in its place), and on its record check, since it was not run with
  `--record`. The top's whole run was ended by the machine's memory limit;
  its equivalence with the patched RTL, slack, electrical and crossing
  checks pass on its layout, and its frozen M1 item fails the same way
  (R13 revision B sign-off). The ECO's cones are now cut from the patched
  RTL's synthesis (R14 ECO cones), which gives the same partition layout and
  a top layout on the same spares that has not been signed off, and the
  top's reset binding names a synthesis net of revision A. Release 1.0 is
  not made.

## RTL freeze

The RTL was frozen at commit 0f041de. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit and in
`runs/`. Three changes followed for misses of the sign-off runs of record
R06 (record R08), and five for the closure read (records R11):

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
