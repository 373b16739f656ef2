r14: the frozen RTL to GDS
==========================

r14 is the frozen RTL of commit ``4dba3d4`` with the flow of commit
``a696f67``: ``make route`` in ``build/flow`` through the clock tree, then
from the same clock-tree database in ``build/flow_b3`` with
``ANTENNA_ITERATIONS=0``, which is now the committed setting. Stages run
on 6 threads and detailed routing on 12.

Synthesis gave 51,736 standard cells (42,729 logic cells, 8,932 ties, 7,711
flops). The floorplan is the frozen outline, 2353.92 x 1568.70 um, 47.0%
with the cells after scan replace. The chains hold 475 or 476 ``clk`` flops
and 97 ``ring_clk`` flops, and the scan shift simulation passed on the
placed netlist (17 chains, 957 shift cycles).

::

   place 7.5 ns                                  cts 7.5 ns
   setup wns slow                         0.299  setup wns slow                         0.133
   hold wns fast                          0.034  hold wns fast                          0.028
   rast_ready to B_REN setup slow         0.319  rast_ready to B_REN setup slow         0.317
   place 7.2 ns                                  cts 7.2 ns
   setup wns slow                         0.002  setup wns slow                        -0.047

After the tree the block had 61,621 cells and 1,034,330 um2 of cell area,
51.6% of the core with the macros.

Global route took 10 minutes and ended with 2 overflows on Metal3, against
1 in r12 on the narrower floorplan:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          537675        151415           28.16%             0 /  0 /  0
   Metal3          616048        226842           36.82%             1 /  0 /  2
   Metal4          703772         72704           10.33%             0 /  0 /  0
   Metal5          851427        116254           13.65%             0 /  0 /  0
   Total          2708922        567215           20.94%             1 /  0 /  2

With global-route parasitics ``repair_design`` inserted 390 buffers for 335
slew and 3 capacitance violations, and the hold repair 19 buffers for 367
endpoints (fast corner, -0.300 ns before). The first run of this stage in
``build/flow`` then spent over 25 minutes in the incremental route of its
first antenna round, and stopped with GRT-0232 (congestion too high) in the
second. Antennas are now repaired only in the detailed-route stage.

Detailed routing was stopped after four rounds for this first whole
sign-off run (``DETAIL_ROUTE_END_ITERATION=3``, ``ANTENNA_ROUTE_ROUNDS=0``, 46
minutes on 12 threads): the violations went 28,368, 11,480, 10,269 and 500,
nearly all shorts and spacing on Metal2. A full route of the same database
had reached 10,269 after three rounds and was stopped, because its later
rounds would not have ended in time for this run. The final stage and the
GDS took 32 seconds. On the routed database the floorplan check passes every
item, with 51.95% utilization (1,047,346 um2 of cells without fillers), and
the scan shift simulation (17 chains, 957 shift cycles) and the four-state
reset simulation pass on the final netlist.

::

   detailed route violations 500, antenna violations 176
   PASS utilization: 51.95% (1047346 um2 cells, 871111 um2 macros, core 2353.92 x 1568.70 um)
   17 chains, 7711 flops, 957 shift cycles: PASS
   build/flow_b3/6_final.v: 425 clk and 79 ring_clk samples, 0 unknown: PASS

The whole sign-off run of this database is in ``signoff/pending`` and the
README, check by check, with its causes.
