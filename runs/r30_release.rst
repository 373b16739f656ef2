Run r30: clean checkout of d17a83c
==================================

r30 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean clone
of commit ``d17a83c``, started at 15:08 UTC on 2026-12-23, on a new machine
of the same kind (15 cores, Xeon at 2.6 GHz), in
``/var/cache/hornet_hex/rel30_build``. Its RTL differs from r29's in the
ring node alone: a response no longer waits for a cycle with no beat in or
out, which runs one idle cycle apart never leave (``d17a83c``). Its flow is
r29's with the global-route stage's port clock trades (``c3a24ea``) and the
judge that counts antennas (``aa4189d``). Its testbench is that of
``d17a83c``, without the test of a read among runs (``b956c7e``).

Synthesis gave ``221cb840920b...``: 52,014 cells, 43,007 logic cells and
flops with buffers and ties aside (size check bound 48,000), 7,712 flops.

Stages
------

The stage times are those of the logs. This machine ran global routing in
207 s, where r29's took 3,265 s, with no overflow against r29's 40 gcells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns unless stated)
   * - synthesis, floorplan, global placement, placement
     - 52, 8, 165, 74 s
     - placement: setup +0.275 ns
   * - clock tree
     - 98 s
     - setup -0.080 ns (one endpoint, ``rast_ready`` to ``B_REN``), hold
       +0.100 ns (fast), 1,542 hold cells
   * - global routing
     - 207 s
     - overflow 0; setup +0.020 ns, hold +0.044 ns (fast), 0 slew pins;
       port registers -0.025 to +0.282 ns of the mean
       (``u_reset_core.second_stage``, no trade); -0.142 ns at 7.2 ns
   * - detailed routing
     - 822 s
     - 0 violations
   * - routed, extracted
     -
     - setup +0.124 ns, hold -0.003 ns slow and -0.023 ns fast, 179 slew
       pins, 121 antenna nets
   * - routed round
     - 1,254 s and 53 s to judge
     - 1,472 nets routed again, one route repeater; ``round kept``,
       extracted: setup +0.143 ns, hold +0.230 ns slow and +0.090 ns fast,
       0 slew pins, 1 capacitance pin, 0 antenna nets
   * - final, GDS, views
     - 10 s, then about 2 min
     -

Base sign-off
-------------

``SIGNOFF FAIL hornet_hex (not signed off): 29 passed; failed: electrical``.
The one miss is a macro output over its capacitance limit at every corner
of both modes::

  u_bank0.u_lo/B_DOUT[24]   64.000000   94.538147  -30.538147 (VIOLATED)   slow
  u_bank0.u_lo/B_DOUT[24]   64.000000   84.866684  -20.866684 (VIOLATED)   typical
  u_bank0.u_lo/B_DOUT[24]   64.000000   75.230263  -11.230261 (VIOLATED)   fast

The pin drives ``bank_b_read_data[24]`` to its only load, the merger's
capture register ``u_merge.capture_data[24]``. The routed round repairs
slew and capacitance with ``repair_design``, which cannot size a macro, and
the round does not look at its extracted result again.

Every other check passed: setup +0.148 ns, hold +0.052 ns (fast), port skew
0.336 ns, clock-pin slew 49.4 ps, DRC 0, LVS, antenna, IR drop 0.55%,
69.3 mW, 65,052 placed cells, mutants 96.7% and 90.0% (control), lines
99.75% and branches 99.63%.

ECO revision
------------

Three ECO rounds at 7.2 ns took setup from +0.038 to +0.192 ns (flow,
extracted; 1 added, 1 moved, 3 resized, 2 of a budget of 1,301) and kept
the base's capacitance miss, which the rounds do not repair.
Its sign-off: ``SIGNOFF FAIL hornet_hex_eco (not signed off): 30 passed;
failed: electrical``, on the same pin alone (setup +0.195 ns at 7.2 ns,
hold +0.052 ns, port skew 0.336 ns, 0.0030% of instances changed, IR drop
0.57%, 72.2 mW). The whole run took 1 h 27 min.

Fix
---

``4179976`` adds a stage after the routed round, judged like it
(``flow/slew_round.tcl``, ``5_3_slew``). It takes only the pins that the
round left over their slew or capacitance limit. A long route gets a
repeater at its middle, another driver the next stronger cell of its
family, and a macro output a repeater at its pin that drives every load.
Unchanged cells are held, and only the nets of new and resized cells are
routed again.

Trial r30a ran the stage on a copy of r30's kept round (4 threads, router
on 4, 25 minutes with two antenna passes): one repeater at
``u_bank0.u_lo/B_DOUT[24]``, 2 nets routed again, 0 router violations and
0 antenna nets. Extracted and judged (``round kept``): setup +0.142 ns,
hold +0.227 ns slow and +0.090 ns fast, 0 slew and 0 capacitance pins.
Its sign-off was not run. The same stage on r30's unrepaired detailed
route (179 slew pins) added 62 route repeaters, resized 33 drivers and
routed 157 nets again; it was a test of the script only, and its result
was not extracted.
