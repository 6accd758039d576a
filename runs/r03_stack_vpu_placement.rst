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

In the last run every endpoint meets 909 ps. The worst are in the tag unit:

::

    Endpoint                                               Slack
    u_result.u_tag.fresh[8]$_DFF_P_/D                      59.6 (MET)
    u_result.u_tag.g_queue[9].u_queue.from_queue_fresh     65.3 (MET)
    u_result.u_drain.read_pointer[6]$_DFF_P_/D             68.9 (MET)

The floorplan check passes all its verdicts, with 9.2% placed utilization (the
partitions and the 1.6 ratio set the top's size) and an SLVT share of 3.7%.

3 Not checked
=============

The clocks are ideal, and the top is placed against the partition's LEF
without its timing views, so paths through partition pins are timed only to
and from the pins' budgets. No clock tree, routing or hold analysis exists.

4 Picture
=========

The last placement is shown below, with rails and straps hidden.

.. image:: ../doc/images/stack_vpu_place.png
   :alt: stack_vpu placed
