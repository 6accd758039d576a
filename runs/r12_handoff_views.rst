.. ============================================================================
.. r12_handoff_views.rst : hand-off views of revision A
.. ============================================================================

===================================
R12 Hand-off views of revision A
===================================

1 Cause
=======

The flow made views of the partition alone: its abstract and its Liberty
view at each corner, which the top reads. The top had no abstract and no
Liberty view, and no target gathered the views that chip integration needs.
The constraints could not be handed off as they stand, because they source
each other and a helper of the sign-off command, and place the port delays
on the clock tree's mean arrival while they are read.

2 Fix
=====

The abstract and Liberty scripts now serve both levels. The top's supply
pins are its M7 straps, which stop at the core's edge and break at each
partition, so its M7 blockage bands are cut between the strap shapes that
run up the die. The top's Liberty views read the fourth SRAM kind and the
partition's view of the same corner. A third script reads each mode's
constraints on the routed layout and writes them back flat, one session a
mode. ``make handoff-rev_a`` gathers both levels' GDS, LEF, Liberty and SPEF
for each corner, netlist and SDC for each mode into
``build/handoff/rev_a/LEVEL/``, with a checksum file. The build folder of
each revision is a parameter, so that revision B can be added by naming its
own.

3 Runs
======

The views were made from the final databases of commit 6cd7470, copied into
a second build folder with their file times kept, so that make rebuilt no
layout. ``make handoff-rev_a THREADS=4 -j 2`` built every view from there in
one call. The partition's abstract and its three Liberty views came out byte
for byte the same as those of the main build, made by the scripts before the
change. The abstracts' pins match the routed DEFs' pins, 808 in the
partition and 1,323 at the top. The script's own lines for the two levels
read as follows.

::

    abstract: 765 blockage pieces moved into the signal pins they overlap
    abstract: 154 M6 supply straps, 155 M6 blockage bands
    abstract: 1293 blockage pieces moved into the signal pins they overlap
    abstract: 476 M7 supply straps, 253 M7 blockage bands

At the top the count is of strap shapes, since a strap that crosses a
partition comes in pieces. Each Liberty session reports the worst slack of
the merged constraints at its corner, given in the following table (ps).

==========  ========  ========  ========  ========  ========  ========
Level       SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
==========  ========  ========  ========  ========  ========  ========
lane_group  +31.7     +31.1     +145.7    +19.0     +191.9    +6.6
stack_vpu   +16.1     +36.7     +150.4    +24.4     +218.4    +7.8
==========  ========  ========  ========  ========  ========  ========

The top's sessions warn that the timing model leaves out the exceptions
given with -to or -through, which at the top are the reset and crossing
bounds:

::

    [WARNING LPN-...] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

The flat SDC of each level's func mode was read back on its routed layout
at the slow corner, with the parasitics, beside the constraints it came
from. The worst slacks are given in the following table (ps).

==========  ==================  ==================  ==================  ==================
Level       Setup, constraints  Setup, hand-off     Hold, constraints   Hold, hand-off
==========  ==================  ==================  ==================  ==================
lane_group  +30.1               +30.1               +36.5               +36.5
stack_vpu   +5.4                +5.4                +36.7               +36.7
==========  ==================  ==================  ==================  ==================

``make flat-timing`` on the same layouts passed at both corners in every
mode, with setup +9.2 ps and hold +36.5 ps at the slow corner and setup
+204.1 ps and hold +13.2 ps at the fast corner (func). The lines of the slow
corner for the clocks are:

::

    FLAT slow core_clk reference u_result.u_drain.read_meta[23]$_DFF_P_/CLK at 522.2 ps, mean of 11776 top registers 522.2 ps
    FLAT slow hclk reference spare_179_ff_hclk/CLK at 419.7 ps, mean of 362 top registers 419.9 ps
    FLAT slow core_clk insertion_max 529.9 insertion_min 497.2 skew 32.7 pins 92072

These figures feed the integration notes. The core_clk insertion and skew
before and after are given in the following table.

=======================  =====================  =====================
Figure                   R09 (16fcd2c)          R12 (6cd7470)
=======================  =====================  =====================
core_clk insertion, SS   388.4 to 464.5 ps      497.2 to 529.9 ps
core_clk skew, SS        76.2 ps                32.7 ps
Flat setup, SS           +9.1 ps                +9.2 ps
Flat hold, FF            +7.5 ps                +13.2 ps
=======================  =====================  =====================

4 Not checked
=============

No router or sign-off check has read the top's abstract or Liberty views,
and no whole sign-off run is recorded on the layouts of 6cd7470. The three
SPEF files of a level are one extraction, since the kit has one set of
rules. The GDS leaves the SRAMs as empty cells. Revision B has no hand-off
views yet, because its layouts do not exist.
