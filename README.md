# Stack-VPU

Stack-VPU is the datapath of one vector core: 16 FP32 lanes that compute sparse
matrix-vector products from a banked scratchpad, in ASAP7 at 1.1 GHz. The lanes
are built in four identical `lane_group` partitions of four lanes each, placed
under the top `stack_vpu`, which holds the operation input, the fill
distribution, the write buffer's tag unit, the result drain and the AHB-Lite
registers. The design holds 68 SRAM macros. Matrices arrive in the
stride-combined, transposed row format, so lane k owns rows k, k+16, k+32 and
so on, and every lane holds its own copy of the x sub-vector.

![stack_vpu placed](doc/images/stack_vpu_place.png)

The top placed at full size (625.5 x 391.0 um) with the four partitions as
blocks; the partition alone is in `doc/images/lane_group_place.png`.

The design is not signed off. Both levels are synthesized and placed at full
size at the real clock; scan stitching, spares, clock trees, routing and the
full sign-off are the next pass.

## Targets and results

The targets of the specification and the results measured so far are given in
the following table. Figures come from commit 0f041de and the runs named
(records in `runs/`); placement figures are at the slow corner with 5% OCV,
27 ps uncertainty and ideal clocks, the top timed through the partition's slow
view.

| Target                               | Limit                | Measured                                  | Run  |
|--------------------------------------|----------------------|-------------------------------------------|------|
| core_clk setup at SS, placed         | 909 ps               | lane_group +49.9 ps, stack_vpu +23.9 ps WNS, TNS 0 | R02, R03 |
| Hold at FF                           | no violation         | not yet run (no clock tree)               |      |
| hclk                                 | 2.5 ns               | met at placement (within the WNS above)   | R03  |
| core_clk insertion delay, skew       | 650 ps, 120 ps       | not yet run (no clock tree)               |      |
| SLVT share of cells                  | at most 35%          | lane_group 8.9%, stack_vpu 3.1%           | R02, R03 |
| Partition utilization                | 62% at routing       | 58.0% placed                              | R02  |
| Plain channels                       | at most 12 um        | met (floorplan check)                     | R02, R03 |
| Routing layers                       | M6 partition, M7 top | grid and pins within them (floorplan check) | R02, R03 |
| Static IR drop                       | 1.5% each level      | not yet run                               |      |
| Spare cells                          | 2% of area, 25 um    | not yet placed                            |      |
| Resident throughput                  | 15.5 entries/cycle   | 15.27 (missed, see open items)            | bench `workload` |
| Streamed throughput                  | 7.5 entries/cycle    | 7.55                                      | bench `workload` |
| Cells, lane_group                    | 140,000              | 92,464 (LANES_PER_GROUP = 4)              | R01, R02 |
| Cells, stack_vpu own logic           | 40,000 (60,000 synthesized) | 50,782                             | R03  |
| Operation port to issue register     | 4 cycles             | 4 (RTL assertion)                         | bench |
| Bank address to multiplier operand   | 5 cycles             | 4 (RTL assertion)                         | bench |

## Closed and open

Closed in this revision:

- Specification (`doc/interface.rst`, `doc/architecture.rst`, `doc/partition.rst`),
  review table (`doc/design_review.rst`), Murphi models and throughput model
  (`doc/model.rst`, `make model`, outside CI).
- Full RTL with all 68 SRAMs, the reference model and the self-checking
  testbench: all twelve runs pass in Verilator and in the four-state simulator.
- Both levels synthesized, floorplanned and placed with positive setup slack at
  the slow corner; the floorplan check and the equivalence of both placed
  netlists against the RTL pass; no control output is unknown after either
  reset.

Open, with their rows in `signoff/pending`:

- The resident figure is 15.27 against 15.5. The bench's random blocks leave
  the busiest lane with about 507 of 512 entries, so the run ends with it;
  the bench measures to the FLUSH's last beat, which adds the final eviction
  of the buffered lines.
- Rows of one entry retire at 3.02 entries per cycle (rows of two at 5.99)
  when the lanes start a block up to 14 lines apart, and at 12.96 (16.00) when
  they start on one line. Behind a full write buffer a refused lane can wait
  over 100 cycles for a grant (review item R25), which is not fixed yet.
- The partition's mutant check catches 25 of 30 against a bar of 26. Of the
  five survivors, two are equivalent by argument and three change only timing
  or power; signoff/pending gives each.
- Scan chains, spares, clock trees, routing, GDS and the full sign-off in every
  mode are not run yet; the partition outline is re-derived at RTL freeze.

## Running

The test command is `make ci`. It lints the RTL, runs sign-off's lock, design,
bench and mutant checks at both levels, runs the bench in the four-state simulator and
the reset X check, synthesizes, floorplans and places both levels with the
floorplan check and its fault cases, runs sign-off's early checks on the placed
layouts, and proves the placed netlists equal to the RTL. `.ci/run` installs
what it needs and prints the count of passed and failed steps.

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
| `flow/`        | floorplan, power grid, scan swap, placement and views       |
| `scripts/`     | the floorplan check                                         |
| `signoff/`     | sign-off configurations, limits and the pending list        |
| `designs/`     | design files for sign-off                                   |
| `runs/`        | run table and records                                       |
| `doc/`         | specification, review table and model description           |
