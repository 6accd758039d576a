.. ============================================================================
.. r02_lane_group_placement.rst : partition placed at full size
.. ============================================================================

======================================
R02 lane_group placed at the real clock
======================================

1 Runs
======

The partition was synthesized, floorplanned and placed at full size with the
project's stages (``make -f tools/tools.mk check-lane_group``), at 909 ps with
scan flops swapped in, the lane clock gates kept, 5% OCV and 27 ps of setup
uncertainty at the slow corner, with ideal clocks. Three RTL states were
placed in turn. Their results are given in the following table.

=========  =======================================  ======  =======  ======  ==========
Commit     RTL                                      Cells   WNS ps   TNS ps  Util.
=========  =======================================  ======  =======  ======  ==========
0880dbf    first lane and arithmetic unit           85,431  -30.5    n/a     not kept
b44bdf7    third multiply stage, exponent           91,804  -7.2     -7.2    57.9%
           differences a cycle early
0469036    count port freed, padding dropped        92,183  -11.0    -11.0   58.0%
2bfddc5    setup repair after placement             91,787  +44.3    0       58.0%
0c11f55    reset registered at the pin, repeaters   92,464  +49.9    0       58.0%
           every 120 um
=========  =======================================  ======  =======  ======  ==========

Utilization is the floorplan check's figure: standard cells over the free core
that the 16 SRAMs and their halos leave, against a target of 62% at routing.

2 Diagnosis
===========

At the first placement the worst paths ran through the arithmetic unit's
accumulate loop and reduction, where the far-path alignment's big-or-small
select fanned out to about 40 loads ahead of the shifter, and through the
multiplier's second stage. The product was therefore normalized in a stage of
its own (M3), which also registers the exponent difference against each
possible addend a cycle before the loop, and the leading zeros of the near
path are counted before the late selects. The remaining worst path is one
near-path leading-zero count:

::

    Startpoint: g_lane[0].u_lane.u_math.m3_mantissa[1]$_DFF_P_
    Endpoint:   g_lane[0].u_lane.u_math.a1_near_leading_q[1]$_DFF_P_
                                 -11.0   slack (VIOLATED)
    Startpoint: g_lane[3].u_lane.u_math.rd_sum0[3]$_DFF_P_
    Endpoint:   g_lane[3].u_lane.u_math.r1_near_leading_q[1]$_DFF_P_
                                   5.7   slack (MET)

Setup repair after placement (``repair_timing``), added to the placement stage
for the top's reset paths (run R03), then took the partition to +44.3 ps with
no failing endpoint; the worst path is the same leading-zero count. The
floorplan check passes all its verdicts on this placement, with an SLVT share
of 3.1%.

3 Not checked
=============

The clocks are ideal, no clock tree or routing exists yet, and hold is not
judged. The outline was derived from the first synthesis; the RTL has grown
about 11% since, so utilization at routing will land above 62% and the
outline is re-derived at RTL freeze.

4 Picture
=========

The last placement is shown below, with rails and straps hidden.

.. image:: ../doc/images/lane_group_place.png
   :alt: lane_group placed
