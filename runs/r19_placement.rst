Run r19: merger beside its port, timing-driven placement
=========================================================

Runs r19 and r19b are the frozen RTL (``4dba3d4``) with the flow of commit
``d3e2cae``, on 6 threads, in ``build/r19`` and ``build/r19b``. They differ
in one setting: r19 places timing-driven and routability-driven, r19b
(``PLACE_TIMING_DRIVEN=0 PLACE_ROUTABILITY_DRIVEN=0`` on the command line)
does not. r19b was stopped after global routing. Both have the die of 3:2
(2376.00 x 1583.82 um), the merger's registers held beside the ``rast_``
pins through global placement, the branch buffers at the SRAM inputs and the
hold margin of 0.1 ns. The reference is r17, which had the same scaled wire
estimates but none of these changes.

Cause
-----

In r17 every path that failed at placement and after the tree started at
``rast_ready``, whose input delay is 65% of the period. The worst reached
``u_merge.read_room[1]`` through nine wire buffers, because the placer had put
some of the merger's registers west of the east bank column.

Fix
---

``flow/regions.tcl`` finds by query the 382 registers of ``u_merge`` that are
not held in the bank channels and the 77 registers at the end of any path
from ``rast_ready`` (the ``rast_*`` output registers and ``drain_done``),
29,148 um\ :sup:`2` in all, and spreads them over the 49 rows of the centre
channel's east end, over an area that they fill to 30% (x 1857.46 to 2364.96
um, y 692.85 to 884.30 um), as the channel registers are held::

    regions: merger area 1857.46 692.85 2364.96 884.30 um, 382 cells of u_merge
    and 77 registers reached from rast_ready, 29148 um2, in 49 rows of 10

A placement region was tried first. The global placer counted more fixed
cell area inside it than the region holds, and stopped::

    [INFO GPL-0015] Region area:                 58296.716 um^2
    [INFO GPL-0017] Fixed instances area:        59697.389 um^2
    [INFO GPL-0019] Utilization:                 -1877.602 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Results
-------

Slow corner, OpenSTA with the scaled estimates, 7.5 ns (7.2 ns in brackets).

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r19b, merger held
     - r19, and timing-driven
   * - Placement WNS
     - -0.490 (-0.595)
     - +0.226 (+0.002)
     - +0.341 (+0.137)
   * - After the tree WNS
     - -0.701 (-0.806)
     - +0.019 (-0.126, 13 endpoints)
     - +0.263 (+0.071)
   * - ``rast_ready`` to ``B_REN`` after the tree
     -
     - +0.199
     - +0.263
   * - Global route WNS, after its repairs
     - -0.596
     - -0.982 (-0.996)
     - -0.454 (-0.754)
   * - Global route TNS
     - -38.1
     - -5.96 (-24.1)
     - -5.88 (-11.9)
   * - Failing endpoints at global route
     -
     - 22 (170)
     - 27 (63)
   * - Slew misses at global route
     - 24
     - 36
     - 11
   * - Overflow after global route's repairs
     - 0
     - 11
     - 27
   * - Global placement time
     - 204 s
     - 
     - 631 s

Holding the merger beside its port took placement from -0.490 to +0.226 ns.
Timing-driven placement added 0.115 ns at placement, 0.244 ns after the tree
and 0.528 ns at global route, with fewer slew misses and a third of r19b's
total negative slack at 7.2 ns. r19 goes on to routing.

At global route the worst path of r19 still starts at ``rast_ready``, but
through a hold buffer: ``hold31558``, an ``sg13g2_dlygate4sd3_1`` with three
loads, adds 0.78 ns on the way to the output register ``rast_data[60]``
(-0.418 ns). The output registers now sit beside the pin, so their paths
from ``rast_ready`` are short and need hold delay against the input's minimum
delay of zero, and hold repair put it on a net shared by three of them. Of
2,318 hold buffers, 16 lie on paths with less than 0.5 ns of setup slack
(``reports/grt_7.5_ns_hold_buffers.rpt``). Hold repair at global route also
left one fast-corner miss of -0.213 ns (RSZ-0064), a direct register to
register path from ``piece_data[75]`` to ``u_bucket.channel_data[1][11]``
whose capture clock arrives 0.6 ns after its launch clock.

The 27 overflowing gcells lie at the ends of the bank channels, 1 to 5 tracks
each, on Metal3 and Metal5. Detailed routing was started with them, and is
expected to resolve them.

``r19_placement.png`` is the placement density of r19 after global routing,
and ``r19_congestion.png`` its routing congestion from 95% up: the hot spots
are the ends of the north bank channel of the west column and a few gcells
at the other channel ends.
