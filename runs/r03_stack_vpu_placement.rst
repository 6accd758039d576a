.. ============================================================================
.. r03_stack_vpu_placement.rst : top placed at full size
.. ============================================================================

=====================================
R03 stack_vpu placed at the real clock
=====================================

1 Runs
======

The top was synthesized with the partitions as black boxes, floorplanned with
the partition's abstract, and placed with the project's stages
(``make -f tools/tools.mk check-stack_vpu``) at 909 ps with scan flops, 5% OCV
and 27 ps of setup uncertainty at the slow corner, with ideal clocks. The
decisive runs are given in the following table.

=========  ==========================================  ======  =======  ======
Commit     Change                                      Cells   WNS ps   TNS ps
=========  ==========================================  ======  =======  ======
4b01ca4    first top                                   45,427  -78.5    -1,686
211d16b    counter events registered at both ends,     45,844  -138.2   -946
           fill ready terms from flops
ff58231    setup repair after placement, tag compare   51,746  +59.6    0
           a cycle ahead
ff58231    partition timing view read (slow corner,    51,746  -137.2   -686.6
           stage not yet committed), earlier pins
0c11f55    reset registered at the partition pin,      50,782  +22.6    0
           reset and result handshake pins moved
0f041de    request queue selects the right entry       50,782  +23.9    0
           after a grant
=========  ==========================================  ======  =======  ======

2 Diagnosis
===========

In the first run the worst paths ran from the partitions' and the result
path's events across the die into the 32-bit performance counters in the west
strip (``busy_seen`` to ``u_active.value[31]``, -78.5 ps), through the tag
unit's decision cycle (``last_alloc_tag`` to ``compare_select``, -66 ps), and
from core_rst_n to fill_tready (-5 ps). Events now pass a register at each end
of the die, are summed per partition on the way, and count into two 16-bit
halves with a registered carry, which cleared every counter path (+23.4 ps).

The second run then showed the raw core reset's gating of the three port
readies at -35 to -138 ps: the placer's electrical repair had strung 14 to 18
small buffers along the 290 um from the reset pin. The figure moved by
hundreds of picoseconds between placements of the same logic. Setup repair
after placement (``repair_timing``) now buffers that net on slack. The tag
unit's check of each lane's line against the line allocated in the previous
cycle was a 19-bit compare ahead of the pick; it now runs a cycle earlier, in
the compare cycle, and only a registered column enters the decision.

Until then the top was placed against the partition's LEF alone. Once the
partition's slow timing view was read, two paths failed. The synchronized
reset reached partition 3's pin at 615 ps against a required 478 ps, because
the partition fanned it out to its registers without a register of its own
(-137.2 ps); lane_group now registers it at the pin. The raw core_rst_n
reached res_tvalid at 568 ps against 459 ps, because the placer put the
shared reset inverter in the north strip and the wire to the south edge
crossed partition 0, where no repeater can stand (216 ps on one wire). The
result handshake pins now sit on the south edge under the west strip and the
reset pins lower on the west edge, so the wire runs down the free strip. In
the run at 0c11f55 every endpoint meets 909 ps:

::

    Endpoint                                   Required  Actual   Slack
    u_result.u_tag.fresh[9]$_DFF_P_/D             848.1   825.5    22.6 (MET)
    u_result.u_drain.used[6]$_DFF_P_/D            840.5   813.5    27.0 (MET)
    u_group3/fill_pair_valid (lane_group)         409.9   382.4    27.5 (MET)
    res_tvalid (output)                           459.0   381.6    77.4 (MET)

At 0f041de the worst endpoint is the request queue's compare_select[1] at
+23.9 ps, with TNS 0. The tag unit's fresh paths moved between -80 and +60 ps
across placements of
the same logic, so their margin is small. A registered copy of each lane's
next line, which took the fresh compare's own path to +16 ps in synthesis of
the result path alone, moved the critical path into the new register through
the grant (-71.6 ps there); placed at six threads that netlist gave -132.7 ps,
again on res_tvalid, and it was not kept. Placement repeats exactly at a
fixed thread count, and the figures here are at eight threads, as CI runs
it.

The floorplan check passes all its verdicts, with 9.5% placed utilization (the
partitions and the 1.6 ratio set the top's size) and an SLVT share of 3.1%.

3 Not checked
=============

The clocks are ideal, and the partition's view is written before its clock
tree. No clock tree, routing or hold analysis exists; the view's hold arcs
gave +19.5 ps at the top in a single check.

4 Picture
=========

The last placement is shown below, with rails and straps hidden.

.. image:: ../doc/images/stack_vpu_place.png
   :alt: stack_vpu placed
