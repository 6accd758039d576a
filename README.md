# Stack-VPU

Stack-VPU is the datapath of one vector core: 16 FP32 lanes that compute sparse
matrix-vector products from a banked scratchpad, in ASAP7 at 1.1 GHz. The lanes
are built in four identical `lane_group` partitions of four lanes each, placed
under the top `stack_vpu`, which holds the operation input, the fill
distribution, the write-buffer tags, the result drain and the AHB-Lite
registers. The design holds 68 SRAM macros. Matrices arrive in the
stride-combined, transposed row format, so lane k owns rows k, k+16, k+32 and
so on, and every lane holds its own copy of the x sub-vector.

The ports, operations and registers are specified in `doc/interface.rst`, and
the partition's ports and wrappers in `doc/partition.rst`.

The design is not signed off.

## Layout

The layout picture of the routed top will be placed here.

## Targets

The targets of the specification and the measured results are given in the
following table.

| Target                                   | Limit                 | Measured     |
|------------------------------------------|-----------------------|--------------|
| core_clk at SS, 0.63 V, 100 C, 5% OCV    | 909 ps                | not yet run  |
| hold at FF                               | no violation          | not yet run  |
| hclk                                     | 2.5 ns                | not yet run  |
| core_clk insertion delay                 | at most 650 ps        | not yet run  |
| core_clk skew                            | at most 120 ps        | not yet run  |
| SLVT share of cells, each level          | at most 35%           | not yet run  |
| Partition utilization                    | 62%                   | not yet run  |
| Static IR drop, partition and top        | 1.5% each             | not yet run  |
| Spare cell area, each level              | at least 2%           | not yet run  |
| Resident throughput                      | 15.5 entries a cycle  | not yet run  |
| Streamed throughput                      | 7.5 entries a cycle   | not yet run  |
| Cells, lane_group                        | at most 140,000       | not yet run  |
| Cells, stack_vpu own logic               | at most 40,000        | not yet run  |

## Running

The test command is `make ci`. It lints the RTL, runs the sign-off checks
of the sources (lock, design and bench) at both levels, and runs the flow
steps. Each step is reported as passed or failed, and `.ci/run` prints the
count.

Other targets are listed in the following table. Every output goes under
`build/`.

| Target        | Action                                                        |
|---------------|---------------------------------------------------------------|
| `lint`        | Verilator lint of the RTL with the macro and cell models      |
| `bench`       | builds the testbench and runs every bench run                 |
| `model`       | runs the write-buffer protocol models                         |
| `check-lock`  | sign-off checks of lock, design and bench at both levels      |
| `ci`          | every CI step                                                 |

The sign-off configurations are `signoff/lane_group.toml` and
`signoff/stack_vpu.toml`. Items that are not met yet are listed with their
reasons in `signoff/pending`.

## Tools

Synthesis, placement and routing, simulation and equivalence checking are run
by the tools named in `tools/README.rst`, which also gives their versions and
which tool runs each step. The bench also runs in Verilator, and the sign-off
checks use the open tools of the installed `signoff` command.

## Open items

- The bench does not yet build in the sign-off check, so no sign-off bench
  run has passed.
- The flow has not yet reached a routed layout at either level.
- Every item that is not met is listed in `signoff/pending`.
