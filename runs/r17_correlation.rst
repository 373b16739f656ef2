r17: wire estimates scaled to the extraction (trial, through detailed route)
=========================================================================

r17 is the frozen RTL of commit ``4dba3d4`` with the flow of commit
``37d47b9``: r16's flow, with the platform's layer and wire capacitances set
again for each corner in ``flow/common.tcl`` (``scale_wire_capacitance``).
On r15's routed database the nominal extraction had read 1.2 times the
placement estimate's wire capacitance over 624 sampled nets
(``WIRE_CAP_CORRELATION``), and the slow and fast extractions scale that by
1.11 and 0.89 (``RC_SCALE_SLOW``, ``RC_SCALE_FAST``). Resistance keeps the
platform's values: it was not compared.

Before the run, r16's tree database was timed both ways in one OpenSTA
session with placement parasitics: -0.43 ns with the platform's estimate and
-0.873 ns (total -138 ns, about 1,400 lines of slew and capacitance
violators) with the scaled one, so the placement-stage estimate had hidden
most of what the routed database later showed.

r17 was built in ``build/r17`` on 6 threads (detailed routing 12) while
r16's repair rounds ran on the same machine, so its stage times are longer
than a run alone. Its repair stage was stopped after the extraction, to
leave the machine to r16's repair and its whole sign-off run; the repair
rounds, the GDS and a sign-off run of this flow have not been made.

.. list-table::
   :header-rows: 1

   * - Stage (OpenSTA, slow corner)
     - r16, platform estimate
     - r17, scaled estimate
   * - place, 7.5 ns
     - -0.160
     - -0.490
   * - clock tree, 7.5 ns / 7.2 ns
     - -0.459 / -0.564
     - -0.701 / -0.806
   * - global route, after repairs (TNS; slew pins)
     - -0.785 (-21.7; 13)
     - -0.596 (-38.1; 24)
   * - global-route overflow
     - 0
     - 0
   * - detailed route rounds
     - 29,915, 11,718, 10,514, 383, 19, 9, 9, 0; stage 72 minutes
     - 30,191, 11,898, 11,007, 403, 13, 0; stage 61 minutes
   * - routed, extracted, 7.5 ns (TNS)
     - -1.437 (-106.8)
     - -0.465 (-2.54)
   * - routed slew pins over the limit
     - 1,754
     - 554
   * - routed hold, slow / fast
     - -0.112 / -0.032
     - -0.026 / -0.055

The routed figures are the first lines of each run's repair stage
(``reports/5_2_repair.rpt``, ``routed 7.5 ns``): OpenSTA with both corners'
parasitics extracted by OpenRCX, before any repair.

With estimates that match the wires, placement, tree and global-route repair
fix what r16 left to the routed rounds: the routed worst slack is 1 ns
better and the total 40 times smaller. The stages before routing now read
worse than r16's, because they see the real loads.

At placement and after the tree every path that misses starts at
``rast_ready``, whose budget leaves 35% of the period inside the block.
All reg-to-reg paths had at least +0.28 ns at placement. The worst,
``rast_ready`` to ``u_merge.read_room[1]`` at -0.490 ns, crosses from the
logic beside the pin on the east edge to the merger's flop through nine
wire buffers (1.3 ns); the placer is not timing-driven
(``PLACE_TIMING_DRIVEN = 0``) and put the flop with the merger, west of the
east bank column.
