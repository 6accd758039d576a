.. ============================================================================
.. r01_first_synthesis.rst : first full synthesis and the lane count
.. ============================================================================

======================================
R01 First synthesis and LANES_PER_GROUP
======================================

1 Run
=====

Both levels were synthesized at the slow corner from commit 0880dbf with the
project's synthesis script, with LANES_PER_GROUP at its planned value of 4
(``make -f tools/tools.mk synth-lane_group synth-stack_vpu``). The top was
built with the partition as a black box. The counts are given in the following
table.

==========  ======  =========  ==========  ============  =====
Level       Cells   Registers  SRAMs       Area (um2)    SLVT
==========  ======  =========  ==========  ============  =====
lane_group  83,030  17,371     16          11,690        8.8%
stack_vpu   45,427  10,806     4, 4 boxes  6,560         3.9%
==========  ======  =========  ==========  ============  =====

2 Choice of LANES_PER_GROUP
===========================

The requirements estimate 70,000 cells a partition, and LANES_PER_GROUP may be
4 or 2. With 4 lanes the partition has 83,030 cells, 13,030 above the
estimate. A lane costs about 18,500 cells and the partition's shared logic
about 9,000, so 2 lanes would give about 46,000, 24,000 below. LANES_PER_GROUP
stays at 4, which is nearest to the estimate, keeps 16 lanes and the fill
mapping of the plan, and lies within the sign-off limit of 140,000 cells and
the 110,000 that sign-off fits on the build machine.

3 Notes
=======

The top's own logic is 45,427 cells against the plan's estimate of about
30,000. The write buffer's tag unit and the drain take about 38,000 of them,
15,000 of which are the 128 buffered lines' masks, indices and last flags in
flip-flops with their read multiplexer. The figure lies within the limit's
ceiling of 40,000 times 1.5 that sign-off allows for a synthesized netlist.
The partition grew to 91,804 cells once the arithmetic unit gained its third
multiply stage (run R02).
