r12: first pass through scan, clock tree and global route
=========================================================

r12 took the RTL of commit ``8eacfd4`` through the new back-end stages
(``make BUILD=build/flow_a route``, 6 threads) to try them before the RTL
freeze. It was stopped in the repairs after global routing, once r14 on the
frozen RTL had caught up with it, and it has no detailed route.

Scan stitching gave 15 ``clk`` chains of 498 or 499 flops and a ``ring_clk``
chain of 97, with no chain ending on a synchronizer's first stage, and the
scan shift simulation passed on the placed netlist. The first clock tree run
stopped at CTS-0118 (no physical master for the dummy load cell) and ran with
``-dont_use_dummy_load``. The tree has an insertion delay of 2.1 to 2.4 ns and
up to 17 buffer levels, because trunk buffers are spaced at 100 um.

::

   cts 7.5 ns
   setup wns slow                        -0.028
   hold wns fast                          0.030
   cts 7.2 ns
   setup wns slow                        -0.328

Global route with Metal2 derated by 65% (the setting of r10 and r11) ran
21 rounds of congestion repair in 20 minutes without converging and was
stopped. A trial on the same database with Metal2 and Metal3 at 30% and
Metal4 and Metal5 at 10% ended with one overflow in under 6 minutes, and
the flow now uses those figures:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          450223        147273           32.71%             0 /  0 /  0
   Metal3          518321        225455           43.50%             1 /  0 /  1
   Metal4          590418         78312           13.26%             0 /  0 /  0
   Metal5          717919        141284           19.68%             0 /  0 /  0
   Total          2276881        592324           26.01%             1 /  0 /  1

With global-route parasitics, hold at the fast corner read -1.196 ns on 858
endpoints, against +0.030 ns after the tree. The worst paths end at flops
whose leaf buffer takes 1.42 ns, because the branch net that feeds it (from
a buffer in the column gap at y = 612 um to leaves at y = 960 to 1040 um)
was routed to 0.64 pF. The column gap's vertical tracks were full, so the
branch was routed round a bank macro. In r14 the column gap is 140 um wide
and the east strip 100 um, against 80 and 60 um before.

The repairs after global routing did not get through in r12:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``global_route -start_incremental``, repairs,
       ``-end_incremental -allow_congestion``
     - ``repair_design`` inserted 741 buffers for 536 slew and 8
       capacitance violations in about 3 minutes, and the incremental
       route then stopped with GRT-0232 (congestion too high)
   * - ``-allow_congestion`` on both, hold reports ahead of the repairs
     - ``repair_design`` had not finished after 30 minutes
   * - ``repair_design`` outside the incremental route, as the stock flow
       runs it, then legalization and an incremental route of the touched
       nets
     - ``repair_design`` had not finished after 10 minutes

The third form is the flow's now. On r14's database it finished in a few
minutes (390 buffers for 335 slew and 3 capacitance violations), so the
stall in r12 is tied to that database, whose clock branches were routed
round the macros; the cause was not found. The clock tree, global route and
repair figures of this run are from the RTL before the freeze and are not
carried into the README.
