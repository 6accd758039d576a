.. ============================================================================
.. r11_closure_constraints.rst : reset, crossing, budget and view constraints
.. ============================================================================

=====================================================
R11 Reset, crossing, port budget and view constraints
=====================================================

1 Cause
=======

The top's reset bounds (1,818 ps from core_rst_n, 2,500 ps from hresetn,
hold off) stood in the common file and so applied in every mode. In capture
and shift the synchronizers are bypassed, and the reset ports fed every
control register's synchronous reset as data with no hold check. check_setup
on the main build's routed top listed 34 unconstrained endpoints in capture
and shift, the four partitions' core_rst_n pins and u_up_sync.stage1 among
them:

::

    Warning: There are 34 unconstrained endpoints.
      u_group0/core_rst_n
      ...
      u_regs.u_up_sync.stage1$_SDFF_PP0_/D

The hclk and core_clk bounds were written clock to clock, so any later path
between the domains would have been bounded without notice. The partition's
port budgets were estimates from the floorplan with 60 ps of skew and no
hold budget, and the partition's timing views and all repair read the func
constraints alone.

2 Fix
=====

Both resets are held high by case analysis in capture and shift, as the
test program must hold them (interface specification, section 8). The reset
bounds now end at the synchronizers' RESETN and SETN pins and at the gated
port outputs, which are all that the assertion reaches in func. The
crossing bounds run from the handshake's held registers to the first
synchronizer stages and to the registers that take the held word. The flow
document (section 6) states the minimum reset pulse that the bounds assume.

``make partition-boundary`` measures each partition pin's share outside the
partition on the routed top, flat, at both corners. The budgets now follow
those shares, with hold budgets, and the north inputs are split by
interface (flow document, section 5). The constraints of a merged mode, with
scan_mode and scan_en free, are read by repair from the clock tree on and by
the partition's timing views. The views gained the arcs of scan_en, which
the func constraints had held constant. The router hook's margins moved to
flow/settings.tcl.

3 Runs
======

The top's constraints were timed on the main build's routed top, before and
after, in timing sessions of their own (the partition by its slow or fast
view). Worst slack in ps is given in the following table.

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup before     Setup after      Hold before      Hold after
=======  ======  ===============  ===============  ===============  ===============
func     slow    9.3              9.3              37.6             37.6
func     fast    197.1            197.1            12.1             12.1
capture  slow    9.3              9.3              37.6             37.6
capture  fast    197.1            197.1            12.1             12.1
shift    slow    190.3            223.3            37.6             37.6
shift    fast    309.2            573.7            12.1             12.1
=======  ======  ===============  ===============  ===============  ===============

After the change check_setup reports no unconstrained endpoint in capture
and shift, and in func only the two reset ports without an input delay,
which are asynchronous. All 330 hclk to core_clk endpoints and all 37
core_clk to hclk endpoints fall under the scoped bounds in every mode, and
none is timed for hold.

The measured shares exceed the old budgets on every north and south group,
by up to 253 ps (fill pair inputs, 503 ps against 250). With the 120 ps
skew limit in place of the measured skew (6 to 57 ps, top first), the
routed partition of the main build missed setup by 283 ps and hold by
114 ps. With the measured budgets it missed setup by 143 ps on
fill_pair_data, before the rebuild.

Both levels were then rebuilt from this branch (``make gds-lane_group``,
then ``make gds-stack_vpu``, four threads) and timed by ``signoff run
signoff/LEVEL.toml --only slack -j 4``. Worst slack in ps is given in the
following table. The partition's figures before are the same check on the
build before the change, and the top's are those of record R09.

==========  ========  ===========  ===========  ===========  ===========
Level       Mode      Setup SS     Setup FF     Hold SS      Hold FF
==========  ========  ===========  ===========  ===========  ===========
lane_group  func      42.4 / 23.4  339.3 / 186  35.9 / 30.4  6.5 / 12.5
lane_group  capture   42.4 / 23.4  339.3 / 186  35.9 / 30.4  6.5 / 12.5
lane_group  shift     7541 / 7535  7755 / 7756  35.9 / 30.4  6.5 / 12.5
stack_vpu   func      14.4 / 0.8   182.9 / 178  37.2 / 39.5  9.5 / 11.3
stack_vpu   capture   14.4 / 0.8   182.9 / 178  37.2 / 39.5  9.5 / 11.3
stack_vpu   shift     200.8 / 211  308.4 / 568  37.2 / 39.5  9.5 / 11.3
==========  ========  ===========  ===========  ===========  ===========

Both slack checks passed (54 of 54 and 57 of 57 items). The top's worst
setup path after the rebuild runs from fill_tdata[288] to
u_fill.wr_data[288], inside the top, with 0.8 ps to spare. On the rebuilt
partition check_setup finds no unconstrained endpoint in any mode, and its
timing views carry setup and hold arcs on scan_en against both clocks.

4 Open
======

The budgets were measured on the top before the rebuild. Measured again on
the rebuilt top they are exceeded by up to 20 ps: the fill bank and count
inputs take 467.9 ps (budget 450), the north outputs 469.8 ps (450) and
core_rst_n 443.3 ps (430), and the wb\_ inputs arrive 0.9 ps early of their
0 ps hold budget. Each rebuild of the top moves the shares by this much, so
the budgets need a margin or per-pin shares. The 120 ps skew limit in place
of the measured skew cannot be met by the partition as built (section 3).
The crossings, sdc, constrained and exceptions checks were not run on these
constraints, and the shift-mode chain budgets were not measured.
