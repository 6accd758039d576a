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
post-route repair, fill and GDS, and the whole sign-off command has been run
on them. The partition's verdict is PASS (record R10). The top's last whole
run (record R09) was OPEN on its levels check and the resident throughput
goal; its levels check, run alone after the partition's run passed, now
passes (R10), and the goal stays open. What the command and the project's
own scripts leave open stands in `signoff/pending` and below. The RTL was
frozen at commit 0f041de and has had three changes since, each for a
sign-off report (see RTL freeze). The figures below come from commits
cf774c7 to 15d563d, whose layouts are the same (same partition GDS, same
top DEF).

## Targets and results

The targets of the specification and the results measured are given in the
following table. The partition's figures come from its whole sign-off run
on the layout of commit cf774c7 (record R08), which its run on the same GDS
rebuilt from 15d563d repeated exactly (record R10). The top's figures come from
its whole sign-off run on the layout built from commit 16fcd2c (record R09),
whose partition is the same GDS, and the flat, IR-sum, scan and layout
figures from the project's scripts on those two layouts (R09). The
partition's flow figures are those of R08. Figures marked (e) are
estimates: timing reads the SRAMs by their typical view alone, derated by
10%, the top's own slack check times each partition by its timing view,
and the IR drop counts the specification's estimated SRAM powers.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, sign-off       | 909 ps               | (e) lane_group +42.4 ps; stack_vpu +14.4 ps; flat +9.1 ps; TNS 0 | R08, R09 |
| Hold, sign-off, worst corner         | no violation         | (e) lane_group +6.5 ps (FF); stack_vpu +9.5 ps (FF); flat +7.5 ps (FF) | R08, R09 |
| hclk and shift modes                 | 2.5 ns, 10 ns        | (e) met at both levels (flat shift setup +190.3 ps at SS) | R08, R09 |
| core_clk insertion delay, skew (flat)| 650 ps, 120 ps       | 464.5 ps, 76.2 ps                         | R09  |
| SLVT share of cells                  | at most 35%          | lane_group 6.9%, stack_vpu 7.3%           | R08, R09 |
| Partition utilization                | 62%                  | 61.7% routed                              | R08  |
| Plain channels                       | at most 12 um        | met (layout check)                        | R08  |
| Routing layers                       | M6 partition, M7 top | met, no wire above them (layout check)    | R08  |
| Router violations, overflow, antennas| none                 | 0, 0 and 0 at both levels | R08, R09 |
| Sign-off DRC                         | no violation         | none on the windows that the check draws: 73 of 364 (lane_group), 504 of 2,520 (stack_vpu) | R06, R09, R10 |
| Sign-off LVS                         | pins on their nets   | passed at both levels, as far as the kit allows: it has no LVS deck, so metal and vias are traced to the cells' pins, with the SRAMs as black boxes | R06, R09, R10 |
| Static IR drop                       | 1.5% per level and rail | (e) lane_group VDD 0.74%, VSS 0.67%; stack_vpu VDD 0.91%, VSS 1.10% | R08, R09 |
| Static IR drop, levels added         | 3% per rail          | (e) VDD 1.655%, VSS 1.767% (`make ir-sum`) | R09  |
| Spare cells                          | 2% of area, 25 um    | lane_group 2.12%, 12.6 um; stack_vpu 6.75%, 14.9 um | R08, R09 |
| Resident throughput                  | 15.5 entries/cycle   | 15.27 (missed, see open items)            | R07 |
| Streamed throughput                  | 7.5 entries/cycle    | 7.55                                      | bench `workload` |
| Cells, lane_group                    | 140,000              | 92,448 synthesized, 105,396 placed at routing | R08 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 50,883 synthesized, 84,519 placed with taps at routing (73,946 without) | R09 |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion)                         | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion)                         | bench |
| Coverage, lines and branches         | 90%                  | 100% and 99.2% (partition bench), 100% and 99.4% (top) | R11 mutants, CI |
| Mutants caught, partition            | sign-off's bars      | 26 of 30, 19 of 20 in control logic, by the partition's own bench | R11 mutants |

## Closed and open

Closed in this revision:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  review table (`doc/design_review.rst`), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: all twelve runs pass in Verilator and in the four-state simulator.
- Both levels routed with no router violation, overflow or antenna fault,
  the scan shift runs passing every chain, the routed netlists proved equal
  to the RTL, and flat timing met in every mode at both corners.
- The partition's whole sign-off run passed (record R10, 27 checks): timing
  in every mode and corner, electrical limits, clocks, crossings, RTL and
  equivalence, gate-level runs, IR drop, DRC on 73 of the 364 windows that
  the check draws, LVS to the cells' pins with the SRAMs as black boxes,
  and mutants among them.
  The partition has since been given its own bench (`tests/unit/lane`),
  whose runs a release counts: it catches 26 of 30 mutants and 19 of 20 in
  control logic, and covers 100% of lines and 99.2% of branches (record
  R11 mutants). The top's bench still runs the partition where it stands.
- The top's whole sign-off run (record R09, layout built from 16fcd2c)
  passed 27 checks, with only levels and goals open: timing in every mode
  and corner (63 of 63 items), electrical limits, routing against the
  partitions' abstracts, DRC on 504 of the die's 2,520 windows, LVS to the
  cells' pins, IR drop, clocks, crossings, RTL and
  equivalence, gate-level runs and mutants (28 of 30) among them. Its
  earlier run on the layout of cf774c7 (R08) had missed hold by 0.3 ps on
  one port path and found 3,000 end-of-line faults where the top's wires
  met the abstract's blockage at the partitions' pins; the abstract now
  gives those wire pieces to their pins. Its levels check, open in R09,
  passed when run alone after the partition's run (R10); the top's whole
  run has not been made again since.
- The IR drop of the two levels added passes on both rails (`make ir-sum`).

Open:

- The resident throughput goal (the one row of `signoff/pending`).
- The partition's four mutant survivors (5, 14, 20 and 29) are within the
  bar. Sign-off's proofs of them do not finish. Survivors 20 and 29 are
  proved equivalent on the fused-add pair (`make formal-mutants`), and
  record R11 mutants gives where survivor 5 acts. The partition's gate-level
  runs and power with its own bench have not been run yet.
- The top's whole run has not been repeated with the partition's run
  passing, so its verdict of record is OPEN (R09).
- The resident figure is 15.27 against 15.5, and no RTL change can reach it
  on the bench's blocks (record R07). The busiest lane holds 507 of the 7,881
  entries, against a mean of 492.6, and issues them in 507 cycles without a
  stall, and its last entry retires 10 cycles later. From the first issue to
  the last retire the run takes 517 cycles (15.24), where 15.5 allows 508.
  The write buffer holds no lane in this run. The bench's window ends at the
  FLUSH's last beat, so it differs from that span by a few cycles.
- Rows of one entry retire at 3.02 entries per cycle (rows of two at 5.99)
  when the lanes start a block up to 14 lines apart, and at 12.96 (16.00) when
  they start on one line. Behind a full write buffer a refused lane can wait
  over 100 cycles for a grant (review item R25), which is not fixed.

## RTL freeze

The RTL was frozen at commit 0f041de. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit and in
`runs/`. Three changes followed, each for a miss of the sign-off runs of
record R06 (record R08):

| Commit  | Change                                                    | Report |
|---------|-----------------------------------------------------------|--------|
| 59f4325 | lockup latches between partitions in the top's RTL        | top RTL and equivalence checks |
| 6d6ca61 | reset synchronizers' scan bypass from kit cells            | top crossings check |
| adead35 | partition checks armed only after a reset has been seen   | top gate-level runs |

## Running

The test command is `make ci`. It lints the RTL, runs sign-off's lock, design,
bench, coverage and mutant checks at both levels, runs the bench in the
four-state simulator and the reset X check, and builds both levels through
detailed routing, post-route repair, fill, extraction and GDS. It then runs the
floorplan, layout, route and GDS checks with their fault cases, the scan shift
runs, sign-off's early checks on the placed layouts, and proves the routed
netlists equal to the RTL. A router violation or negative slack that
`signoff/pending` does not list fails it. `.ci/run` installs what it needs and
prints the count of passed and failed steps. `make signoff` builds every level
from the checkout to GDS and runs the sign-off command on each, then the flat
timing, layout, route, scan and IR-sum scripts; it runs outside CI.

Other targets are listed in the following table, and the equivalence targets
in `tools/README.rst`. Every output goes under `build/`.

| Target              | What it does                                             |
|---------------------|----------------------------------------------------------|
| `make lint`         | lint of the RTL                                          |
| `make bench`        | the twelve bench runs in Verilator and the simulator     |
| `make model`        | the two Murphi models (needs the `rumur` package)         |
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
