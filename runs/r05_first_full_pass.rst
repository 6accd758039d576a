.. ============================================================================
.. r05_first_full_pass.rst : first pass of both levels to GDS
.. ============================================================================

=================================
R05 First full pass to GDS
=================================

1 Runs
======

Both levels were taken from synthesis through scan stitching, spares, clock
trees, routing, post-route repair, fill, extraction and GDS at commit
540da8a, with ``make -f tools/tools.mk finish-lane_group views-lane_group
finish-stack_vpu`` at eight threads. The whole flow of both levels took 8.6
minutes. The flow's own figures after extraction are given in the following
table, with both corners loaded and the SPEF read for each.

=========================  ==================  ==================
Figure                     lane_group          stack_vpu
=========================  ==================  ==================
Setup WNS, TNS (func)      +19.1 ps, 0         +16.1 ps, 0
Hold WNS (func)            +12.5 ps            +13.0 ps
Global route overflow      0                   0
Router violations          0                   0
Antenna violations         0                   0
Cells (fill aside)         105,377             73,198
Utilization                61.7% (limit 62%)   10.9% (no limit)
SLVT share                 5.6%                6.4%
Spares                     2.12%, 12.3 um      6.88%, 15.2 um
core_clk tree              241 to 254 ps       see flat figures
Hold buffers (tree, route) 1,853 and 473       2,366 and 3,610
=========================  ==================  ==================

The flat timing script read both routed netlists with their SPEF, the top
and each of the four partition copies, and gave the figures of the following
table. Insertion delay and skew are counted at the slow corner from the
core_clk port to all 92,020 register and SRAM clock pins.

===========  ========  ==============  ==============
Corner       Mode      Setup WNS       Hold WNS
===========  ========  ==============  ==============
slow         func      +5.2 ps         +36.9 ps
slow         capture   +5.2 ps         +36.9 ps
slow         shift     +180.0 ps       +36.9 ps
fast         func      +175.2 ps       +13.0 ps
fast         capture   +175.2 ps       +13.0 ps
fast         shift     +324.7 ps       +13.0 ps
===========  ========  ==============  ==============

The flat insertion delay is 375.0 to 446.3 ps, so the skew is 71.3 ps, against
650 ps and 120 ps. The scan shift runs passed every chain at both levels
(partition chains of 2,507 and 2,508 flops and 88 on hclk, top chains of
11,490 to 11,494 cycles and 702 on hclk), and the equivalence checker
proved both routed netlists equal to the RTL.

2 Diagnosis
===========

The first clock tree of the partition, of RVT buffers with the SRAM clock
pins held off the tree and hung on the nearest leaf afterwards, had 480 ps
of insertion delay to the registers and brought the SRAMs up to 661 ps. A
tree of SLVT buffers with each lane's clock gate sized from x1 to x4 took
the registers to 250 ps. Left on the tree, the SRAM clock pins were balanced
within 16 ps of the registers and the hold buffers fell from 2,576 to 1,313,
so they stay on it.

Detailed routing of the partition left eight spacing faults at the seam
where lane 1's SRAMs stood on lane 2's: each SRAM's lowest pin lies 0.048 um
above its bottom edge. Lane 1 now stands 0.192 um higher, and the partition
routes clean.

The top's first global route overflowed over the drain SRAMs. The drain's
way pairs faced their read logic, but both ways take the same write data and
the read select chooses between them bit by bit, so 512 write-data nets
crossed the tag unit over the SRAMs. The SRAMs now pair by half of the line.

The top's detailed route then left 7,600 faults along the partitions' edges,
where the abstract blocked every layer whole and 23 nm past the edge, over
the pins. With the layers kept as drawn within 1 um of the edge, 21 to 315
faults remained where cells crowded the pin edges; a soft band of 5.4 um
free of cells along those edges, pins four tracks long and an abstract that
does not grow the shapes near the edge left none.

The partition's utilization was 62.2% with spares at 2.5% of the cell area;
at 2.2% it is 61.7% and the spares end at 2.12%. The top's scan ports took
the 450 ps result budget in the functional modes, where the chains leave
the last partition 600 um from the west-edge pins (setup -145.9 ps); they
are used only in shift mode and now take no budget in the other modes.
Sign-off's electrical check found 420 partition ports without a buffer, so
placement now buffers the ports of both levels.

3 Not met or not run
====================

The top needs 5,976 hold buffers, most of them on the fill and result ports,
whose minimum delay of 0 counts from the mean clock arrival. The partition's
mutant count and the resident throughput stay open, as the pending list says.
