r13: delay mapping and setup margin for the ECO period
======================================================

r13 took the RTL of commit ``4dba3d4`` through placement (``make place``,
4 threads) three times to find why 7.2 ns stayed about 0.3 ns out of reach
after every RTL change. The paths that were left run through the walker's
24-bit coordinate adds. ABC had mapped them against a 7.2 ns target with
area recovery, which left the adds at about 3.5 ns before any wire, and the
placement repair stopped as soon as 7.5 ns was met, so it never worked on
the 7.2 ns paths.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Setup margin
     - Cells at synthesis
     - Placed cells, area
     - WNS 7.5 ns
     - WNS 7.2 ns
   * - base (RTL of the last trial before the freeze)
     - ``map`` with a 7.2 ns target, then sizing to it
     - 0
     - 48,162
     - 55,442, 896,522 um2
     - -0.033 ns
     - -0.333 ns
   * - t2
     - as base with a 5.5 ns target
     - 0
     - 48,154
     - 
     - -0.038 ns
     - -0.338 ns
   * - t1
     - ``map -B 0.9``, then buffering and sizing for delay
     - 0
     - 51,736
     - 
     - +0.018 ns
     - -0.282 ns
   * - t1b
     - as t1
     - 0.3 ns
     - 51,736
     - 59,130, 933,044 um2
     - +0.297 ns
     - -0.003 ns

A tighter target alone changed nothing, because ABC's own delay estimate
already met it. The delay-oriented mapping gained 0.05 ns for 7% more cells,
and the setup margin of 0.3 ns gained the rest: with it the placement
repair works every path to within 0.3 ns of 7.5 ns, which is the 7.2 ns
period, for another 4% of area. Hold and slew were unchanged (hold +0.031
ns at the fast corner, no slew violation).

The flow now maps with ``map -B 0.9`` and repairs at placement and after the
clock tree with a 0.3 ns setup margin. The t2 and t1 databases were
overwritten by the next trial, so their placed areas are not given. Timing
driven global placement was started as a fourth trial and stopped, to give
its cores to the routed runs.
