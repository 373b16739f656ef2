Run r31: clean checkout of 4179976
==================================

r31 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean clone
of commit ``4179976``, started at 16:20 UTC on 2026-12-23 on r30's machine,
in ``/var/cache/hornet_hex/rel31_build``. Its RTL is r30's (``d17a83c``),
its testbench adds the read among runs one idle cycle apart
(``b956c7e``), and its flow adds the slew round after the routed round
(``flow/slew_round.tcl``). A CI run of the same commit (``.ci/run`` on a
clean clone with an empty ``HOME``) ran beside its first 25 minutes and
passed in about 10 minutes, and a by-hand DRC run of the extra rule decks
on r30's GDS ran beside the rest (below).

Stages
------

Synthesis gave r30's netlist (``221cb840920b...``), and the global route,
detailed route and routed round's database equal r30's byte for byte
(``cmp``), so up to the slew round the figures are r30's
(``r30_release.rst``). Times are those of the stage logs; they are longer
than r30's because the CI run and the DRC run shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns unless stated)
   * - synthesis, floorplan, global placement, placement, clock tree
     - 59, 10, 198, 82, 108 s
     - as r30
   * - global routing, detailed routing
     - 297, 929 s
     - overflow 0, setup +0.020 ns; 0 router violations
   * - routed round
     - 1,315 s and 54 s to judge
     - ``round kept``: setup +0.143 ns, hold +0.090 ns (fast), 0 slew, 1
       capacitance pin (``u_bank0.u_lo/B_DOUT[24]``), 0 antenna nets
   * - slew round
     - 785 s and 50 s to judge
     - one ``sg13g2_buf_8`` at ``u_bank0.u_lo/B_DOUT[24]``, at (1295.8,
       477.4) um above the macro's pin edge, driving the capture register;
       2 nets routed again, 0 router violations, 0 antenna nets;
       ``round kept``, extracted: setup +0.142 ns, hold +0.227 ns slow and
       +0.090 ns fast, 0 slew and 0 capacitance pins
   * - final, GDS, views
     - 10 s, then about 2 min
     - views check: 748 slacks of 404 signal ports within 0.0005 ns

The slew round's database equals trial r30a's (``r30_release.rst``), which
ran the same script with 4 threads.

Base sign-off
-------------

::

  SIGNOFF PASS hornet_hex: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r31
   * - setup
     - +0.148 ns (slow, ``rast_ready`` to ``u_merge.queue_read``)
   * - hold
     - +0.052 ns (fast, ``u_merge.queue_read`` to ``u_bank2.u_hi/B_ADDR[3]``),
       +0.223 ns (slow)
   * - clocks
     - clock-pin slew 49.4 ps; port skew on ``clk`` 0.336 ns (slow,
       ``u_merge.queue_count[0]``), 0.237 ns (typical), 0.181 ns (fast)
   * - electrical
     - 0 pins over; worst slew 0.925 ns (``ANTENNA_33/A``, limit 1 ns)
   * - routing, antenna
     - 0 violations, 0 antenna nets; 3,990,073 um of signal wire
   * - DRC, LVS
     - 0 violations on 590 rules; 534,162 instances, 65,727 nets, 408 ports
   * - IR drop, power
     - VDD 0.551%, VSS 0.375%; 69.3 mW
   * - size
     - 43,007 logic cells and flops (at most 48,000), 52,014 at synthesis,
       65,054 placed
   * - bench, coverage, mutants
     - 15 of 15; lines 100%, branches 99.88%; 96.7% and 90.0% caught

ECO revision
------------

Three ECO rounds at 7.2 ns (``make eco``, 6 threads, the router on 8):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at 7.2 ns, slow (flow, extracted)
     - Hold fast (flow)
     - Changes
     - Nets routed again
   * - 1
     - +0.037 to +0.045 ns
     - +0.090 ns
     - 1 resized, 1 moved
     - 2
   * - 2
     - +0.040 to +0.192 ns (2 endpoints sized)
     - -0.002 ns after sizing, then one delay cell at an SRAM input;
       +0.081 ns extracted
     - 2 resized, 1 added
     - 6
   * - 3
     - +0.191 ns, nothing to do
     - +0.081 ns
     - none
     - 0

No register that captures a macro output was swapped for the
shorter-setup flop. Against the base: 1 added, 1 moved, 3 resized
(2 of a budget of 1,301). The ECO sign-off::

  SIGNOFF PASS hornet_hex_eco: 31 passed; not applicable: levels, faults, record

Setup +0.196 ns (``rast_ready`` to ``rast_data[36]``), hold +0.052 ns
(fast), port skew 0.336 ns, 0 slew and capacitance pins, DRC 0, LVS
534,158 instances, IR drop VDD 0.573%, 72.2 mW, ``frozen`` 0 changes in
ports, logic, clock tree, pins, pin order and outline, 0.0030% of
instances changed. The ECO revision's slow view passes the views check
(748 slacks within 0.0005 ns).

The whole run took 1 h 41 min.

Release bars
------------

``signoff run signoff/hornet_hex.toml -D build=build/flow --release -j 6``
and ``signoff run signoff/hornet_hex_eco.toml -D build=build/flow/eco -D
base=build/flow --release -j 6`` in r31's clone, each with an ``--out`` of
its own, after the run::

  SIGNOFF PASS hornet_hex: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS hornet_hex_eco: 32 passed; not applicable: levels, faults

``record`` compared the figures with the rows that the run had written to
``runs/signoff.csv``.

Extra rule decks
----------------

``signoff run signoff/hornet_hex.toml --only drc -j 4`` with
``extra_rules = true`` in a scratch clone's configuration, on r30's GDS
(r31's differs by one repeater and two nets), was started at 16:37 UTC
and stopped at 19:04 UTC, so it gave no verdict. The kit's decks as the sign-off splits them:

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Markers
   * - main rules (front end, back end, wells)
     - as in every run
     - 0
   * - ``extra0`` (181 rules)
     - 5,849 s
     - 0
   * - ``extra1``, ``extra2``, ``extra3``, ``extra5``
     - 778, 672, 613 and 337 s
     - 0
   * - ``extra4`` (latch-up LU.c and LU.c1)
     - not ended after 2 h 19 min, stopped
     - none written

Stricter antenna deck
---------------------

The kit's antenna deck with diodes given no relaxed limit and a net counted
as protected only by a diode of more than 0.16 um2 (the recipe of r29's
record), run by hand with KLayout on r31's ``6_final.gds`` (13 min), found
three nets, each with two gate markers, over the cumulative limit of
Ant.b (200):

.. list-table::
   :header-rows: 1

   * - Gate marker (um)
     - Cumulative ratio
     - Largest layer ratio
   * - (428.2, 1161.1), (428.2, 1162.9)
     - 200.22 (Metal1 to Metal3)
     - Metal3 196.5
   * - (1248.2, 866.3), (1248.4, 868.1)
     - 200.38 (Metal1 to Metal3)
     - Metal3 176.1
   * - (1576.3, 1041.9), (1576.0, 1040.2)
     - 200.81 (Metal1 to Metal4)
     - Metal4 139.2

The sign-off's antenna check passed on r31's database; the kit's own
antenna deck was not run on this GDS by hand.
The sign-off tool's notes on this stricter deck allow ratios up to 220
to stand; these are within 0.5% of 200. r29's GDS had none. The nets
were not traced to their names.

Not run
-------

The kit's density rules were not run.
