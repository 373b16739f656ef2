Run r28: clean checkout of eb2ef8c, and trials on its tree stage
=================================================================

r28 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean clone
of commit ``eb2ef8c``, started at 21:30 UTC on 2026-12-22 on the machine of
r27, in ``/var/cache/hornet_hex/rel28_build`` (the clone's ``build``). That
commit adds the tree stage's move of clock buffers across a macro
(``flow/clock_sides.tcl``, trial r27c) to the flow of r27. A CI run of the
same commit ran beside it.

Stages
------

Synthesis gave ``1_synth.v`` SHA-256 ``88c6bcd02285...``, a netlist not
seen before (r27: ``b13cde4badf8...``; the CI run of the same commit:
``97c0dbcc0d97...``). Times are those of the stage logs; global routing and
the routed round ran beside the diagnosis runs below (6 or 3 threads) and
took longer than in r27 (42 and 50 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns unless stated)
   * - synthesis, floorplan, global placement, placement
     - 144, 20, 381, 170 s
     -
   * - clock tree
     - 264 s
     - 21 registers on trunk nets given a leaf buffer; 25 clock buffers
       moved across a macro (wires across a macro from buffers at its
       edges 154 before, 83 after); setup +0.207 ns, hold +0.075 ns
       (fast), 1,791 hold cells; +0.102 ns at 7.2 ns
   * - global routing
     - 4,669 s
     - overflow 128 (largest 5 horizontal, 4 vertical in one gcell);
       clock pins' largest rise from the tree stage's estimate +0.469 ns;
       setup -2.373 ns before repair (65 endpoints, ``trap_ready[3]``),
       -0.276 ns after (1 endpoint: ``rast_ready`` to
       ``u_bank0.u_lo/B_REN``, through the hold cell ``hold31564``, an
       ``sg13g2_dlygate4sd3_1`` of 0.75 ns); hold -0.025 ns (fast); 18
       slew pins; 2,257 hold cells; -0.576 ns at 7.2 ns (41 endpoints)
   * - detailed routing
     - 1,668 s
     - 0 violations
   * - routed, extracted
     -
     - setup +0.106 ns, hold +0.124 ns slow and 0.000 ns fast, 71 slew
       pins, 0 capacitance; +0.001 ns at 7.2 ns
   * - routed round (candidate)
     - 4,585 s and 152 s to judge
     - 14 buffers in 56 nets, 15 SRAM-input hold cells, 39 hold buffers
       (6,775 nets spanning over 200 um held), 7 route repeaters, 852
       nets routed again; antennas 160, 5, 1, 0 nets in four rounds
       (262, 6 and 1 diodes); extracted: setup +0.112 ns, hold -0.006 ns
       (fast), 0 slew, 0 capacitance
   * - judge
     -
     - ``round not kept, worse in: hold wns fast 0.000 to -0.006``; the
       final database is the detailed route, with its 71 slew pins and
       160 antenna nets

The candidate's hold miss (extracted, fast corner)::

  piece_data[81]$_DFF_P_/CLK   0.958   (clkbuf_7_62_0 -> clkbuf_leaf_265)
  u_bucket.channel_data[1][17]$_DFF_P_/D   arrival 1.213
  capture clock 1.383 (clkbuf_7_62_0 -> clkbuf_leaf_241, 0.397 ns)
  slack -0.006

``clkbuf_7_62_0`` stands below ``u_bank1.u_lo`` and drives three leaf
buffers below it and three above it, in the channel between
``u_bank1.u_lo`` and ``u_bank1.u_hi``; the net reads 0.415 to 0.470 pF. The
capture register's leaf is fed round the macro and its clock is 0.43 ns
later than the launch register's at the fast corner, on a path with no
logic between the two flops. The data net spans more than 200 um, so the
routed round's hold repair left it alone (``REPAIR_HOLD_MAX_SPAN``, since
``45a9ea2``).

Port-path registers on the detailed route (a diagnosis script, not kept,
with the route's extracted parasitics, slow corner, no derates): -0.165
to +0.540 ns of the mean of all 7,614 ``clk`` register pins (2.443 ns);
the latest ``u_clip.win_shift[0]``, whose leaf ``clkbuf_leaf_240`` is
another load of ``clkbuf_7_62_0`` across ``u_bank1.u_lo`` (0.704 ns for
the leaf with its wire), then four ``u_merge`` registers at +0.338 ns.

Sign-off
--------

The base revision's checks of the project passed: floorplan and chains
(10 passed), scan shift, the four-state reset simulation of the final
netlist (0 unknown samples), the view check (748 slacks of 404 ports
within 0.0006 ns, at ``rast_data[12]`` setup) and the self-tests.
``signoff run signoff/hornet_hex.toml -D build=build/flow -j 7 --record``
on the final database (the detailed route, since the round was not kept)
gave, in 26 minutes::

  FAIL  antenna      0 of 1 items passed
  FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 76 pins over; worst _63993_/B1
          1.297 ns (at most 1), _70755_/A 1.27 ns (at most 1)
          fail slew/func/typ_1p20V_25C: 3 pins over
  FAIL  slack        34 of 36 items passed
          fail hold/func/fast_1p32V_m40C: -0.001797 ns (at least 0),
          scan_in[13] to u_bucket.chunk_next[1][248]$_DFFE_PP_/SCD;
          1 of 15983 endpoints miss
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL hornet_hex (not signed off): 27 passed; failed: antenna,
  slack, electrical; not applicable: frozen, levels, faults, record

Its figures: setup +0.112 ns (slow), hold -0.0018 ns (fast) and +0.137 ns
(slow), port skew 0.487 ns against the limit of 0.5 ns (r27 0.543, r27b
0.546), clock skew 0.800 ns, mean clock arrival 2.307 ns, clock-pin slew
48.3 ps, IR drop 0.59%, 0 DRC violations, LVS passed, 64,941 placed cells,
69.5 mW. Everything that failed is what the unrepaired detailed route
holds: the round that the judge set aside had cleared the slew pins and
the antennas. ``runs/signoff.csv`` holds these figures for
``hornet_hex``.

The ECO rounds had reached the detailed routing of their first round when
they were stopped at 01:31 UTC, after the base sign-off had failed, to
free the machine; the ECO revision has no result from r28.

Trial r28d: hold at the register input
--------------------------------------

The flow since this record's commit ends the routed round's hold repair
with a step like the SRAM inputs' (``repair_endpoint_hold`` in
``flow/macro_hold.tcl``): each register input that hold repair left under
its margin (0.1 ns) at either corner gets a delay cell at the pin. A trial
script (not kept) ran that step alone on r28's round candidate, with the
candidate's extracted parasitics, then legalized only the new cells,
routed the changed nets again and extracted the result as the round does.

It ran on 6 threads (the router on 8), in a build folder of its own, and
its databases were read in the judge's order (parasitics before the
constraints):

.. list-table:: Trial r28d, extracted, 7.5 ns
   :header-rows: 1

   * - Figure
     - r28's candidate (the judge's figures)
     - after the step
   * - setup, slow
     - +0.112 ns
     - +0.113 ns
   * - hold, slow / fast
     - +0.190 / -0.006 ns
     - +0.192 / +0.096 ns
   * - slew and capacitance pins
     - 0, 0
     - 0, 0

The step placed 14 delay cells in two passes (13 pins under the 0.1 ns
margin, then 1), none held back by setup; 27 nets were routed again, with
0 router violations after the router's rounds. The check of antennas
after routing found 3 nets, which the round's antenna repair, left out of
the trial script, would have taken on. With these figures the judge keeps
a round; sign-off was not run on the trial's database.

Trials on r28's tree stage
--------------------------

r28's global-route stage reported the clock arrivals' rise from the tree
stage's estimate only (largest +0.469 ns). To see the port-path registers
before the routed stage, a diagnosis script (not kept) routed r28's
``4_cts.odb`` globally as ``flow/grt.tcl`` does, without any repair, and
read the clock arrivals with global-route parasitics at the slow corner,
without derates: the 7,614 ``clk`` register pins from 2.302 to 3.065 ns
(mean 2.551), the 372 port-path registers from -0.085 to +0.514 ns of the
mean, the latest ``u_walker.window_y1[2]``, ``u_walker.band_height[10]``
and their neighbours, in the channel between ``u_bank1.u_lo`` and
``u_bank1.u_hi``. Their leaf buffer ``clkbuf_leaf_244`` (y 1062 um) is
driven by ``clkbuf_7_58_0`` (y 877 um, below ``u_bank1.u_lo``), whose
five other loads lie below that macro, so the move of r27c kept it there.

A second diagnosis script (not kept) counted, for every register, the
wires of its clock path whose ends lie on opposite sides of a macro, and
set them against the arrivals above:

.. list-table:: Clock path crossings and arrival against the mean, r28's tree at global routing
   :header-rows: 1

   * - Crossings
     - Registers
     - Median
     - Latest
   * - 0
     - 4,516
     - -0.053 ns
     - +0.130 ns
   * - 1
     - 2,583
     - +0.068 ns
     - +0.514 ns
   * - 2
     - 499
     - +0.151 ns
     - +0.256 ns
   * - 3
     - 16
     - +0.196 ns
     - +0.196 ns

The largest crossings are trunk wires of the tree's upper levels: in the
tree below, ``clkbuf_2_3_1`` (y 784 um) drives ``clkbuf_2_3_2`` (y 1030 um)
across ``u_bank3.u_lo`` with 1,287 registers below it, and ``clkbuf_2_2_2``
drives ``clkbuf_3_4_0`` across ``u_bank2.u_hi`` with 698. The bank macros'
Metal4 obstructions are full-height bars 3.9 um wide every 8.84 um, joined
by horizontal bars (read from the macro's LEF), so no clock wire can cross
a bank upright on Metal4, and Metal5 runs across. Every such wire is
routed round the macro's end.

Three changes were tried on r28's placement (``3_place.odb``) or tree
stage, each judged at global routing as above, on 6 threads (r28c on 3):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - All registers, least to largest (mean)
     - Port-path registers against the mean
   * - r28's tree
     - (``eb2ef8c``)
     - 2.302 to 3.065 ns (2.551)
     - -0.085 to +0.514 ns
   * - r28a
     - tree stage with a further step: a load whose wire from its buffer
       crosses a macro moves to the nearest buffer of the same tree and
       level on its side (within 200 um, fewer than 8 loads, fewer
       crossings above it); 71 crossing wires, 16 loads moved
     - 2.262 to 3.102 ns (2.553)
     - -0.089 to +0.549 ns
   * - r28b
     - at global routing, chains of ``sg13g2_buf_4`` at the inputs of
       branches of the register tree that were early against their latest
       sibling by more than 0.1 ns (0.1 ns a buffer, three passes, 99
       buffers)
     - 2.302 to 3.998 ns (3.422); the register tree alone 3.549 to
       3.998 ns
     - +0.228 to +0.576 ns
   * - r28c
     - clock nets on Metal4 to TopMetal1 (diagnosis only: the
       specification's ``top_layer`` is Metal5)
     - 2.256 to 2.590 ns (2.454)
     - -0.021 to +0.134 ns

r28a moved too few loads, since the buffers of the same level on a
load's side were full or far, and the arrivals did not improve. r28b
raised the register tree's latency by 1.2 ns: the first pass put 49
buffers at 25 inputs, the incremental route of their nets moved the
latest register from 3.065 to 3.738 ns, and the later passes followed it;
the 2,080 registers behind the clock gates, which hang on the macros'
tree, were not moved, so the mean fell behind. Neither was kept, and
neither is in the flow. r28c shows the cause: with a layer that crosses
the macros upright, the same tree's registers spread over 0.33 ns instead
of 0.76 ns, and the port-path registers over 0.16 ns. Within Metal5, the
tree must bring the clock into each channel between macros from a
corridor (the west strip, the 140 um gap between the bank columns, or the
east strip) rather than across a bank; the tree builder places its
branch points by the sinks alone.
