Run r20: stack read copies at the stack, leaf buffers for stray registers
=========================================================================

r20 is the frozen RTL (``4dba3d4``) with the flow of commit ``fb79346`` up
to the clock tree and of ``544b780`` from global routing on, in
``build/r20``, on 6 threads (detailed routing 12). Synthesis and floorplan
are r19's, whose inputs are the same. The reference is r19.

Causes
------

r19's sign-off missed setup on 6 endpoints (-0.131 ns), all of them the
walker's staged orientation and its two per-axis copies. Each bit of the
stack's read data ``A_DOUT[26:24]`` is captured by three registers, and
``flow/channels.tcl`` held only a register that is the one load of a macro
output, so these were placed with the walker and the read data crossed the
die through seven ``sg13g2_buf_16`` repeaters.

r19 also missed the sign-off's clock-pin slew of 150 ps at the typical
corner once, at ``stack_enable`` (155.26 ps). The tree builder had left that
register on a level-7 trunk net, beside five leaf buffers, and the trunk
wire ran round the stack's upper macro to it. r19's tree had 27 such
registers, some up to 530 um from their driver.

Fixes
-----

``flow/channels.tcl`` now holds every register that is an only load of a
macro output, up to ``CHANNEL_CAPTURE_MAX`` (4) of them a pin::

    channel u_stack   114 registers in 19 rows       (r19: 105)

``flow/cts.tcl`` gives each register on a trunk net a leaf buffer of its
own (``sg13g2_buf_4``, beside the register) before legalization. Clock
gates on trunk nets stay where the builder put them::

    cts: 21 registers on trunk nets given a leaf buffer (sg13g2_buf_4)

Every stage report now gives the worst clock-pin slew of the standard-cell
registers. From global routing on, the constraints are read again once the
clock nets have parasitics, because the port budgets take the mean clock
arrival when the SDC is read (``544b780``). On r19's final database this
moved the flow's fast-corner hold from +0.100 to +0.054 ns, against the
sign-off's +0.034 ns.

Results
-------

Slow corner, OpenSTA with the scaled estimates, 7.5 ns (7.2 ns in
brackets). r20's figures from global routing on use the budgets read with
parasitics, r19's those read without.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - Placement WNS
     - +0.341 (+0.137)
     - +0.273 (+0.168)
   * - After the tree
     - +0.263 (+0.071)
     - +0.141 (+0.036)
   * - Global route WNS, after its repairs
     - -0.454 (-0.754)
     - -0.223 (-0.523)
   * - Global route TNS
     - -5.88 (-11.9)
     - -1.10 (-7.06)
   * - Failing endpoints at global route
     - 27 (63)
     - 7 (61)
   * - Hold WNS fast at global route, after repair
     - -0.213
     - -0.208
   * - Hold buffers (under 0.5 ns of setup slack)
     - 2,318 (16)
     - 2,978 (91)
   * - Worst register clock-pin slew, global route
     -
     - 0.083 ns
   * - Overflow after global route's repairs
     - 27
     - 117

No path from the stack's read data is among the failing ones. The worst
path at global route runs from ``u_clip.stage1_height[1]`` to
``trap_ready[3]`` through four hold buffers (``sg13g2_dlygate4sd3_1``, 2.96
ns), whose capture clock arrives 0.32 ns before its launch clock::

    3.03    3.03   clock network delay (propagated)
    0.75    4.24 v hold31325/X (sg13g2_dlygate4sd3_1)
    0.81    5.06 v hold31289/X (sg13g2_dlygate4sd3_1)
    ...
    -0.22   slack (VIOLATED)

Hold repair at global route started from -0.758 ns on 993 endpoints (r19:
-0.461 ns on 678) and took about 45 minutes of the stage's 98. The worst, into
``u_clip.g_column[1].left_x[13]``, has its capture clock 1.1 ns late at the
fast corner: the level-7 net ``clknet_7_73_0_clk_regs`` runs from its
driver in bank 2's channel to a leaf buffer north of ``u_bank2.u_hi``, 0.39
pF, and that leaf takes 0.54 ns. The tree builder clusters sinks on both
sides of a macro, and the wire runs round it. This skew, and the hold
buffers that it brings onto setup paths, is the next cause to take on at
the tree; r20 goes on to routing with it.

The overflow lies where r19's did, at the ends of the bank channels of the
west column and a few gcells of the centre channels (``r20_congestion.png``
from 95% up, ``r20_placement.png`` the placement density). Detailed routing
was started with it.
