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
repair, fill and GDS, and the whole sign-off command has been run on them;
what it and the project's own scripts leave open stands in `signoff/pending`
and below. The RTL is frozen at commit 0f041de (see RTL freeze).

## Targets and results

The targets of the specification and the results measured are given in the
following table. Figures come from the layouts of commit 540da8a (record R05
in `runs/`), timed by the flow with extracted parasitics at both corners, and
by the flat timing script for the figures marked flat.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, routed         | 909 ps               | lane_group +19.1 ps, stack_vpu +16.1 ps, flat +5.2 ps WNS, TNS 0 | R05 |
| Hold at FF, routed                   | no violation         | lane_group +12.5 ps, stack_vpu +13.0 ps, flat +13.0 ps | R05 |
| Setup and hold, sign-off (2989fd8)   | 909 ps, no violation | lane_group +25.4 ps and +11.1 ps; stack_vpu -2.9 ps (5 endpoints) and +12.8 ps | R06 |
| hclk and shift modes                 | 2.5 ns, 10 ns        | met (flat shift setup +180.0 ps at SS)    | R05  |
| core_clk insertion delay, skew (flat)| 650 ps, 120 ps       | 446.3 ps, 71.3 ps                         | R05  |
| SLVT share of cells                  | at most 35%          | lane_group 5.6%, stack_vpu 6.4%           | R05  |
| Partition utilization                | 62%                  | 61.7% routed                              | R05  |
| Plain channels                       | at most 12 um        | met (layout check)                        | R05  |
| Routing layers                       | M6 partition, M7 top | met, no wire above them (layout check)    | R05  |
| Router violations, overflow          | none                 | 0 and 0 at both levels                    | R05  |
| Static IR drop, levels added         | 3% per rail (1.5% each) | partition 9.26% VDD, 1.73% VSS (missed); top and sum in R06 | R06 |
| Spare cells                          | 2% of area, 25 um    | lane_group 2.12%, 12.3 um; stack_vpu 6.88%, 15.2 um | R05 |
| Resident throughput                  | 15.5 entries/cycle   | 15.27 (missed, see open items)            | bench `workload` |
| Streamed throughput                  | 7.5 entries/cycle    | 7.55                                      | bench `workload` |
| Cells, lane_group                    | 140,000              | 92,464 synthesized, 105,377 routed        | R01, R05 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 50,782 synthesized, 73,198 routed   | R03, R05 |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion)                         | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion)                         | bench |
| Coverage, lines and branches         | 90%                  | 100% and 99.1% (partition), 100% and 99.4% (top) | CI |

## Closed and open

Closed in this revision:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  review table (`doc/design_review.rst`), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: all twelve runs pass in Verilator and in the four-state simulator.
- Both levels routed with no router violation and positive setup and hold
  slack, the scan shift runs passing every chain, and the routed netlists
  proved equal to the RTL. On the layouts of 540da8a flat timing met every
  mode at both corners.

The whole sign-off command ran at both levels (record R06). On the
partition it passed every check but the static IR drop and the mutant count,
both open in `signoff/pending`, and the run record, which is not written
yet. The top's run on the layouts of commit 2989fd8 is recorded in R06 as
far as it reached: its setup misses by 2.9 ps on five fill inputs, its RTL
check finds the partitions' scan pins fed through the lockup latches, and
its crossing entries for the raw resets need rework, its gate-level runs stop
at time 0 on a lane assertion, and the run was stopped before its IR, DRC
and clock checks.

Open, with their rows in `signoff/pending`:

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
- The partition's mutant check catches 24 or 25 of 30 against a bar of 26.
  None of the six survivors changes a port value; signoff/pending gives each.
- The partition's static IR drop misses its 1.5% share: 9.26% on VDD and
  1.73% on VSS on the layouts of 2989fd8, where the partition is fed as the
  top feeds u_group2, whose nearest M7 VDD strap stands 20 um from its east
  edge, and 2.21% and 2.79% on those of 540da8a. The worst point is a
  row-count SRAM by the east edge, so the sum of the levels misses 3% as
  well. The partition's grid and the top's feed over it need rework.
- The top's crossing entries for the raw resets do not yet match what the
  crossings check finds.
- On the layouts of 2989fd8, flat setup at the slow corner misses by 49.4 ps
  on the fill data inputs, whose budget flat timing counts from the mean
  clock arrival of all registers, partitions included.
- The top takes about 6,000 hold buffers, most of them on the fill and result
  ports.

## RTL freeze

The RTL is frozen at commit 0f041de, the last commit that changed `rtl/`.
From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit and in `runs/`.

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
| `make check-layout-LEVEL` | the layout targets on a routed level               |
| `make flat-timing`  | flat timing of the top with its four partitions          |
| `make ir-sum`       | the IR drop of both levels added, from the sign-off runs |
| `make signoff`      | both levels to GDS, the sign-off command and the scripts |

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
