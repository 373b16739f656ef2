Run r23: clean-checkout ``make signoff`` on a new machine (SIGNOFF FAIL, slew)
==============================================================================

r23 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` in a fresh clone
of commit ``0ea73e3`` (r22's commit ``7c0ee31`` with the judge's outputs
touched after it), with an empty build folder, started at 20:58 UTC on
2026-12-21. It ran on a machine that replaced r22's, with the same
OpenROAD version string (26Q2) and 15 cores. It rebuilt both revisions from
the RTL and ran the project's own checks and ``signoff run`` on both.

Verdicts
--------

- Base revision, 7.5 ns: **SIGNOFF FAIL**, 29 passed; failed: electrical; not applicable: frozen, levels, faults and record (``record`` wrote 19 figures to ``runs/signoff.csv`` of the clone, which are not committed, since the README's figures are r20b's). Only
  ``electrical`` failed: 7 of its 19 items passed. Setup, hold, clocks, DRC,
  LVS, IR drop, antennas, equivalence and the rest passed: setup +0.050
  ns (slow corner), hold +0.044 ns (fast corner), port skew 0.480 ns on
  ``clk``, clock-pin slew 44.1 ps at the typical corner, IR drop 0.573% at
  70.08 mW, 0 DRC violations, 66,100 placed cells at 52.95%. It took 32
  minutes.
- ECO revision, 7.2 ns: **SIGNOFF FAIL**, 30 passed; failed: electrical (the base's 7 slew pins and 1 capacitance pin); not applicable: levels, faults and record. Setup +0.036 ns and hold +0.045 ns at 7.2 ns, frozen ports, logic, clock tree, pins and outline held, 0 added, 2 moved, 9 resized, 190 nets rerouted, 0.0030% of instances against the 2% goal, IR drop 0.597% at 72.96 mW; DRC, LVS, equivalence and the rest passed. It took 24 minutes, and the whole run ended at 02:11 UTC, 5 h 12 min after its start.

The own checks passed on the base revision: floorplan 10 of 10 (66,100
placed cells, 52.95%), scan shift (17 chains, 7,711 flops, 957 shift
cycles), the four-state reset simulation (425 and 79 samples, no unknown),
and the view check (748 slacks of 404 ports, worst difference 0.0008 ns at
``scan_out[8]`` setup). Each self-test's bad inputs failed, as they should.
On the ECO revision the floorplan check passed 10 of 10 (66,100 cells,
52.95%), and so did the scan shift, the reset simulation and the view check
(worst 0.0008 ns).

Where r23 departs from r20b
---------------------------

Synthesis, floorplan, placement, the tree and global routing gave r20's
figures to the last digit. After the tree: +0.141 ns at 7.5 ns, +0.036 ns
at 7.2 ns. Global route: -0.223 ns and -1.104 ns total, 117 overflowing
gcells after repair. These are figures only; r20's databases are not on
this machine, so no hash was compared.

Detailed routing departs in its first pass. On the same number of threads
(12) it reports 28,693 violations where r20 reported 28,610, then 11,447
against 11,487. It reached 0 violations in eight rounds, as r20 did (2,183
s). The routed database that it left reads, before the routed round:

.. list-table::
   :header-rows: 1

   * - Figure (flow, OpenSTA with OpenRCX parasitics)
     - r20 routed
     - r23 routed
   * - Setup WNS, slow, 7.5 ns
     - +0.091
     - +0.085
   * - Hold WNS, slow / fast
     - -0.076 / -0.046
     - -0.085 / -0.047
   * - ``rast_ready`` to ``B_REN``, setup
     - +0.371
     - +0.370
   * - Slew misses, slow
     - 95
     - 98

The routed round then proceeded as follows:

- It resized 120 cells and put 11 buffers in 58 nets for slew. r20b's round
  resized 120 and put 11 buffers in 59 nets.
- It resized 3 cells for setup.
- It placed 86 delay cells at SRAM pins (r20b: 78) and 141 hold buffers
  elsewhere (r20b: 137).
- Antenna repair took 135 violations to 5, then to 0.

The judge kept the round. Flow figures on the final database:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r20b
     - r23
   * - Setup WNS, slow, 7.5 ns
     - +0.058
     - +0.074
   * - Hold WNS, slow / fast
     - +0.172 / +0.086
     - +0.172 / +0.082
   * - ``rast_ready`` to ``B_REN``, setup
     - +0.360
     - +0.195
   * - Slew / capacitance misses, slow
     - 0 / 0
     - 7 / 1
   * - 7.2 ns: setup WNS / TNS / failing endpoints
     - -0.058 / -0.199 / 4
     - -0.049 / -0.119 / 3

Sign-off's slew misses, ``func`` and ``shift`` alike::

    slow  _70195_/A2  2.866 ns   _70193_/Y  2.781   _70264_/A2  2.226
          place14770/X  1.691    _70275_/A2  1.485
          u_clip.window_top[10]$_DFF_PN0_/D  1.090        (limit 1.000)
    typ   _70195_/A2  1.724      _70193_/Y  1.606   _70264_/A2  1.586
          _70275_/A2  1.164
    fast  _70264_/A2  1.204      _70195_/A2  1.052

and one capacitance miss, ``_70193_/Y`` at 0.44 pF against 0.30 pF.

Cause
-----

Each of these nets is a single wire about 280 um long. They run from the
merger's region in the centre channel (y about 1,080 um) south to gates at y
790 to 810 um:

- ``_70193_``, an ``sg13g2_inv_1`` at (1377.6, 1084.9) whose input is
  ``u_merge.capture_data[124]``, drives ``_70195_/A2`` at (1395.8, 808.9);
- ``place14770``, an ``sg13g2_buf_2`` from placement repair at (1211.5,
  1077.3), drives ``_70264_/A2`` at (1210.6, 790.0);
- ``_70275_/A2`` at (1213.0, 790.0) is driven in the same way.

The same pins were among r20's 99 slew misses at sign-off
(``_70275_/A2`` 1.586 ns). r20b's round cleared them, and r23's round did
not.

A probe reran the round's slew step on r23's kept database
(``repair_design`` with the round's margins, after
``global_route -start_incremental``). It saw the misses:

- it resized ``_70193_`` to ``sg13g2_inv_4`` and ``place14770`` to
  ``sg13g2_buf_8``;
- three load pins were still over afterwards: ``_70275_/A2`` at 1.58 ns,
  ``_70264_/A2`` at 1.47 ns and ``_70195_/A2`` at 1.02 ns.

At the far end of these wires the slew is set by the wire's own resistance,
which a larger driver does not reduce. The routed round adds no repeaters
for wire length (``REPAIR_MAX_WIRE_LENGTH``). Whether such a net passes
therefore depends on the layers that detailed routing gives it, and these
differ between r20's routing and r23's.

The placement and global-route repairs, which may add repeaters, judged
these nets by the wire estimates. Those estimates scale the capacitance to
the extraction but keep the platform's resistance (``doc/plan.rst``, Wire
estimates). The nets' resistance was therefore underestimated, and no
repeater was put in.

Reading: the committed flow closed slew on r20's routing, and only just.
On another routing of the same placement it leaves 7 pins over. The fix
belongs before routing: repeaters on long single wires, from a resistance
estimate correlated with the extraction, or a wire-length bound in the
placement and global-route repairs. A second routed round of the present
kind only sizes. 

A second routed round of the same kind, run by hand after r23 on a copy of
its build (``r23b``), confirms this. It used the Makefile's round macro
with a second call (``5_2_repair`` to ``5_3_repair``) and the same thread
counts, in a scratch clone that is not committed. It:

- resized 13 cells, put 5 buffers in 21 nets for slew, resized 1 cell for
  setup, placed 3 delay cells at SRAM pins and 1 hold buffer;
- routed 285 nets again; antennas went 1 to 0;
- took 2,508 s.

The judge kept it. Extracted: setup +0.116 ns, hold +0.161 ns slow and
+0.096 ns fast, 3 slew misses, 0 capacitance misses. The three are the
far ends of the long wires: ``_70275_/A2`` at 1.53 ns, ``_70264_/A2`` at
1.45 ns and ``_70195_/A2`` at 1.08 ns. No sign-off was run on it.

ECO rounds
----------

The ECO rounds ran on r23's base database at 7.2 ns. They start from
-0.049 ns, -0.119 ns in total, on 3 endpoints, with 7 slew misses and 1
capacitance miss.

- Round 1 resized 4 cells for setup and gave the five bank-read capture
  registers ``sg13g2_sdfbbp_1``, as on r20b (``eco_r20b.rst``). The flow's
  estimate after it read +0.054 ns.
- Round 2 started at +0.028 ns once routed and extracted. Its one endpoint
  inside the 0.05 ns margin took one pin swap.
- Round 3 started at +0.041 ns and resized one cell.

Against the base: 0 added, 2 moved, 9 resized. The final database reads
+0.054 ns at 7.2 ns, with hold +0.171 ns at the slow corner and +0.082 ns
at the fast. The 7 slew misses and 1 capacitance miss remain: the rounds
size cells for setup and hold only. Rounds 2 and 3 were spent on the
margin, because each round's own estimate reads 13 to 26 ps more than the
extraction that follows it. On r20b, rounds 2 and 3 changed nothing.

Stage times (seconds)
---------------------

Base revision:

- synthesis 113, floorplan 16, global placement 316, placement 128, tree 215
- global route 5,874, detailed route 2,183, extraction 32 to 35 a corner
- the routed round's candidate 3,632, its extraction 34 and 36, the judge 128 (run once)
- final 23, GDS 25, view extraction 33 to 38, abstract 72, Liberty views 30 to 33 a corner
- routed timing 218

ECO revision: rounds 1,144, 1,272 and 1,100 s, their extraction 58 to 73 s,
final 24, GDS 41, view extraction 34 to 75, abstract 75, Liberty views 33
to 34, routed timing 238.

Output hashes
-------------

SHA-256 of r23's stage outputs, for comparison with a later build:

::

    88c6bcd022859c353a7eda5dfea6bdc4dc1acafd0468012f303b6e59c6ef8541  1_synth.v
    a78d078ad9b4dcb64ddb8ce276fbd53e1c9f7eec277f5588ceb118cdc2fad29c  4_cts.odb
    dd8b23579f8323ca7cee5728c3b251592d419201d65cfd000aac597aed5cdd17  5_1_grt.odb
    c44f0771e178606fb827dc065a406c5932a1b245620c7fca54ab4c38ee9927fe  5_route.odb
    2b534ab498faaedb7175bea1d10973a3795677b3e4e748ede8d8b9fbb3c35438  5_2_repair.odb
    95c206a16504ba58a9f305a6799a3830b1c254415f804b016785475c7724d64b  6_final.v
    5db2838f88809c3cc324adf20a888b609942a394bee9230b68cc21ed77c1072a  eco/eco_1.odb
    5ebdd5be287bf1dad28169e3d5b8824efed51237feb53cbe2970bef8495f4408  eco/eco_2.odb
    a1bcec1ff2352118955c3e9144f4afc9f7c73bd055f4e85cdd1a8151da9f2af9  eco/eco_3.odb
    fc8f490d9cbabbde41afb289c77c0148c2655537e5561a116d37ef1d68083286  eco/6_final.v

The rebuilt pin order equals the committed ``views/hornet_hex.pins``.

The layout picture of r23's final database is ``r23_layout.png``.
