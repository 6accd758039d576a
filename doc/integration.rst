.. ============================================================================
.. integration.rst : notes for placing Stack-VPU in the core
.. ============================================================================

============================
Stack-VPU integration notes
============================

1 Block
=======

``stack_vpu`` is a hard block of 625.5 x 391.0 um, 1.6 times as wide as tall,
with signal pins on three edges. Operation, AHB, reset and scan pins lie on the
west edge, with core_clk near the southwest corner. Fill pins lie on the north
edge and result pins on the south edge. The east edge abuts the next core and
carries no pins. Routing uses M1 to M7, and the grid's M7 straps are meant to
be fed from the core's M8 grid at its 40 um pitch.

2 Clocks and resets
===================

The clocks and resets are given in the following table.

============  ========  ================================================
Pin           Value     Notes
============  ========  ================================================
core_clk      909 ps    insertion delay budget 650 ps, matched to the
                        other cores' trees
hclk          2.5 ns    asynchronous to core_clk
core_rst_n    async     low at least four core_clk cycles, clock running
hresetn       async     low at least four hclk cycles, clock running
============  ========  ================================================

Both resets must be asserted at power-up, and may be released in either
order. Each reset alone behaves as the Stack-VPU interface document states in
its section 7.

3 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers. Each
port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF. The budgets are
given in the following table.

============  =========================  ===========
Ports         Clock                      Budget
============  =========================  ===========
op\_          core_clk                   360 ps
fill\_        core_clk                   450 ps
res\_         core_clk                   450 ps
ahb\_         hclk                       1.1 ns
scan\_        both, shift mode (10 ns)   2.0 ns
============  =========================  ===========

op_ready, fill_tready and res_tvalid also follow core_rst_n without a clock,
so that they fall as the reset asserts. The path from core_rst_n to them is
bounded in the constraints and is not a functional timing path.

4 Views
=======

The block's constraints are ``constraints/stack_vpu_func.sdc``,
``stack_vpu_capture.sdc`` and ``stack_vpu_shift.sdc``. Layout views (GDS,
LEF, Liberty per corner, netlist, SPEF) are built by the flow from the routed
database, which this revision does not reach yet.
