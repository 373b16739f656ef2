Run r22: first clean-checkout ``make signoff`` (stopped in the ECO sign-off)
==========================================================================

r22 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` in a fresh clone
of commit ``7c0ee31``, with an empty build folder, started at 15:42 UTC on
2026-12-21. It rebuilt both revisions from the RTL. The machine was shut
down at about 21:00 UTC, while the ECO revision's ``signoff run`` was in
its first half hour; that run has no verdict, and the build folder was
lost with the machine. r23 (``r23_release.rst``) repeats the whole run.

Stages against the runs that first made them
--------------------------------------------

Every stage output was compared by SHA-256 with the run that first made
it:

- ``1_synth.v`` equals r19's;
- ``2_floorplan``, ``3_1_global_place``, ``3_place``, ``4_cts``,
  ``5_1_grt`` and ``5_route`` (``.odb``) equal r20's;
- ``5_2_repair_candidate.odb``, ``5_2_repair.odb``, ``6_final.odb``, its
  ``.v`` and ``.def``, the LEF abstract and the pin order equal r20b's;
- the GDS equals r20b's once its date records are set aside, and the SPEF
  and Liberty views of the three corners differ from r20b's in their date
  lines only;
- the ECO rounds' ``eco_1.odb`` to ``eco_3.odb``, ``eco/6_final.odb`` and
  its ``.v``, and the ECO pin order equal those of r20b's ECO rounds; the
  ECO GDS, SPEF, Liberty and LEF differ in dates only.

The layout picture drawn from r22's final database was byte-identical to
``r20b_layout.png``. The flow's routed timing matched r20b's: +0.058 ns at
7.5 ns, -0.058 ns on 4 endpoints (-0.199 ns total) at 7.2 ns before the
ECO rounds, and +0.049 ns at 7.2 ns after them.

Stage times (seconds, ``make -j2``)
-----------------------------------

Base revision: synthesis 174, floorplan 28, global placement 611,
placement 206, tree 363, global route 5,637, detailed route 3,130,
extraction 33 to 40 a corner, the routed round's candidate 4,365, its
extraction 42 and 52, the judge about 150, final 34, GDS 37, view
extraction 49 to 54, abstract 90, Liberty views 35 to 38 a corner, routed
timing 264. ECO revision: rounds 1,377, 240 and 271,
extraction about 40, final 40, GDS 38, view extraction 28 to 37, abstract
55, Liberty views 22 to 23, routed timing 163.

Checks
------

- Base revision, own checks: the floorplan check passed 10 of 10 (66,064
  cells, 52.94%), scan shift passed (17 chains, 7,711 flops, 957 cycles),
  the four-state reset simulation passed (425 and 79 samples, no unknown),
  the view check passed (748 slacks, worst difference 0.0007 ns); the
  self-tests' bad inputs failed as they should.
- Base revision, ``signoff run signoff/hornet_hex.toml``: **SIGNOFF PASS**,
  30 passed (frozen, levels, faults and record not applicable; ``record``
  wrote 19 figures to ``runs/signoff.csv`` of the clone). 99 of its 100
  report figures equal those of r20b's sign-off; the one that differs is
  ``rtl_simulation_s``, a run time. It took about 23 minutes.
- ECO revision, own checks: floorplan 10 of 10, scan shift, reset
  simulation and view check (0.0007 ns) passed.
- ECO revision, ``signoff run signoff/hornet_hex_eco.toml``: started at
  about 20:38 UTC, stopped with the machine; no verdict.

Found
-----

``flow/judge.tcl`` copies the kept candidate with ``file copy``, which
keeps the source's date, so ``5_2_repair.odb`` and its SPEF were older than
``5_2_repair.hash``, and each later sub-make that reads the final database
(``check-floorplan``, ``scan-shift``, ``views-check``) ran the judge again,
about 2.5 minutes each. It kept the same database every time and nothing
downstream ran again. Commit ``0ea73e3`` touches the judge's outputs after
it.
