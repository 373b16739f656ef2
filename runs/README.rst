Runs
====

Every run below is of the full RTL through ``make``, on 6 threads (r13 on
4, and detailed routing on 12). From r15 on, routed timing is the
sign-off's, with extracted parasitics (r17's is OpenSTA's on its own
extraction, before any routed repair). The RTL
was still being completed while these runs were made, so the netlist grew
between some of them (40,165 cells at synthesis in r05 and r06, 46,864 in
r07, 44,584 in r08 and r08b, 45,348 in r09, 45,309 in r10). Timing
is at the slow corner and 7.5 ns unless the column says otherwise, with
ideal clocks and placement parasitics. Hold is the worst of the slow and
fast corners. From r12 on, timing after the tree is with propagated clocks. Area is the standard-cell area of the placed database, macros
excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - floorplan
     -
     -
     -
     -
     -
     -
   * - r02
     - place, stopped (EST-0104 after tie repair)
     -
     -
     -
     -
     -
     -
   * - r03
     - place, stopped by hand in setup repair
     - -8.79 ns before repair
     - -1669.5 ns before repair
     -
     -
     -
     -
   * - r04
     - place, stopped (DPL-0033)
     - -0.907 ns
     - -178.7 ns
     - +0.031 ns
     -
     -
     -
   * - r05
     - global route
     - -1.221 ns (7.2 ns: -1.521)
     - -310.9 ns (7.2 ns: -543.9)
     - +0.034 ns
     - 2434
     -
     - 759,827 um2
   * - r06
     - place
     - -1.841 ns (7.2 ns: -2.141)
     - -217.7 ns (7.2 ns: -348.7)
     - +0.034 ns
     -
     -
     - 762,311 um2
   * - r07
     - global route
     - -2.098 ns (7.2 ns: -2.398)
     - -363.0 ns (7.2 ns: -636.4)
     - +0.032 ns
     - 5922
     -
     - 843,173 um2
   * - r08
     - global route
     - -0.527 ns (7.2 ns: -0.827)
     - -1.6 ns (7.2 ns: -71.9)
     - +0.030 ns
     - 3916
     -
     - 815,892 um2
   * - r08b
     - place
     - -0.093 ns (7.2 ns: -0.393)
     - -0.1 ns (7.2 ns: -67.2)
     - +0.030 ns
     -
     -
     -
   * - r09
     - global route
     - -0.031 ns (7.2 ns: -0.326)
     - -0.1 ns (7.2 ns: -60.5)
     - +0.029 ns
     - 5658
     -
     - 833,492 um2
   * - r09b
     - global route, Metal2 at 0.3
     - as r09
     - as r09
     - as r09
     - 2733
     -
     - as r09
   * - r10
     - global route
     - -0.036 ns (7.2 ns: -0.332)
     - -0.4 ns (7.2 ns: -81.1)
     - +0.027 ns
     - 5656
     -
     - 834,156 um2
   * - r11
     - global route
     - +0.004 ns (7.2 ns: -0.296)
     - 0 (7.2 ns: -17.1)
     - +0.034 ns
     - 1325
     -
     - 876,342 um2
   * - r12
     - global-route repairs, stopped
     - after the tree -0.028 ns (7.2 ns: -0.328)
     - 
     - +0.030 ns after the tree, -1.196 ns at global route
     - 1
     -
     - 978,453 um2 after the tree
   * - r13
     - place, mapping trials
     - +0.297 ns (7.2 ns: -0.003)
     - 0 (7.2 ns: -0.005)
     - +0.031 ns
     -
     -
     - 933,044 um2
   * - r14
     - GDS and sign-off, route stopped after four rounds
     - after the tree +0.133 ns (7.2 ns: -0.047); sign-off -3.469 ns
     - sign-off -108.1 ns
     - after the tree +0.028 ns; sign-off -0.255 ns
     - 2 (5 after repair)
     - 500 router violations
     - 1,047,346 um2 routed
   * - r15
     - GDS after one repair round on the routed database, whole sign-off
     - after the tree -0.243 ns (7.2 ns: -0.348); sign-off -0.875 ns
     - sign-off -16.29 ns
     - sign-off passes
     - 0 (0 after repair)
     - 0 router violations, 1 antenna net
     - 1,041,357 um2 routed
   * - r16
     - GDS after two repair rounds on the routed database, whole sign-off
     - after the tree -0.459 ns (7.2 ns: -0.564); sign-off -1.258 ns
     - sign-off -25.39 ns
     - sign-off passes
     - 0 (0 after repair)
     - 0 router violations, DRC and LVS pass
     - 1,045,764 um2 routed
   * - r17
     - detailed route and extraction (trial; wire estimates scaled to the extraction)
     - after the tree -0.701 ns (7.2 ns: -0.806); routed -0.465 ns before repair
     - routed -2.54 ns before repair
     - routed -0.055 ns before repair
     - 0
     - 0 router violations
     -
   * - r18
     - one routed repair round on r17's routed database that sized cells
       only (trial, stopped during its antenna rounds, never extracted)
     - its own estimate -0.390 ns after the round
     -
     -
     - 0
     - 0 router violations after the round
     -
   * - r19b
     - global route (r19 without timing-driven placement)
     - placed +0.226 ns, after the tree +0.019 ns (7.2 ns: -0.126),
       global route -0.982 ns (7.2 ns: -0.996)
     - global route -5.96 ns
     - global route -0.092 ns (fast)
     - 11
     -
     - 1,080,352 um2 at global route
   * - r19
     - GDS after one judged repair round on the routed database, whole
       sign-off (``r19_placement.rst``, ``r19_closure.rst``)
     - placed +0.341 ns (7.2 ns: +0.137), after the tree +0.263 ns (7.2 ns:
       +0.071), global route -0.454 ns (7.2 ns: -0.754), routed -0.291 ns
       before repair; sign-off -0.131 ns (flow at 7.2 ns: -0.445)
     - sign-off -0.714 ns
     - sign-off +0.034 ns
     - 27 (0 router violations after detailed routing)
     - 0 router violations, DRC and LVS pass
     - 1,069,070 um2 routed
   * - eco_r1
     - first ECO round at 7.2 ns on r19's final database, the ECO
       revision's final database and views (``eco_r1.rst``)
     - 7.2 ns: -0.444 ns (flow)
     - 7.2 ns: -2.739 ns (flow)
     - flow +0.054 ns (fast)
     -
     - 0 router violations
     - 3 cells resized, 2 moved
   * - r20
     - GDS without a kept routed repair round (both rejected by their
       judge), whole sign-off (``r20_placement.rst``, ``r20_closure.rst``)
     - placed +0.273 ns (7.2 ns: +0.168), after the tree +0.141 ns (7.2 ns:
       +0.036), global route -0.223 ns (7.2 ns: -0.523), routed +0.091 ns
       (7.2 ns: -0.028)
     - global route -1.10 ns, routed 0
     - routed -0.076 ns (slow), -0.046 ns (fast)
     - 117 (0 router violations after detailed routing)
     - 0 router violations
     - 1,079,983 um2 routed
   * - r21
     - global route, stopped (SRAM-input hold delay at the pins from
       placement on; ``r21_placement.rst``)
     - placed +0.273 ns, after the tree +0.141 ns, global route -2.184 ns
     - global route -106.88 ns, 178 endpoints
     - global route -0.407 ns (slow), -0.410 ns (fast)
     - 691
     -
     -
   * - r20b
     - r20's routed database with one routed round of commit ``f0c5b32``,
       GDS, whole sign-off: SIGNOFF PASS (``r20b_closure.rst``)
     - routed +0.058 ns (7.2 ns: -0.058); sign-off +0.042 ns
     - routed 0
     - routed +0.172 ns (slow), +0.086 ns (fast); sign-off +0.051 ns (fast)
     - r20's (117)
     - 0 router violations, 0 antenna, 0 DRC
     - 1,083,843 um2 routed
   * - r22
     - clean-checkout ``make signoff`` of ``7c0ee31``, both revisions to
       GDS; base SIGNOFF PASS, ECO sign-off stopped with the machine
       (``r22_release.rst``)
     - as r20b (every stage output equal by SHA-256)
     - as r20b
     - as r20b
     - as r20 (117)
     - as r20b
     - as r20b
   * - r23
     - clean-checkout ``make signoff`` of ``0ea73e3``, both revisions to
       GDS, the release run (release 1.0 not marked): base SIGNOFF FAIL on ``electrical`` (7 slew pins, 1 capacitance pin), ECO SIGNOFF FAIL on ``electrical`` (setup +0.036 ns at 7.2 ns) (``r23_release.rst``)
     - routed +0.085 ns before repair, +0.074 ns after (7.2 ns: -0.049); sign-off +0.050 ns
     - routed 0
     - routed +0.172 ns (slow), +0.082 ns (fast); sign-off +0.044 ns (fast)
     - 117 (detailed routing departs from r20's in its first pass)
     - 0 router violations, 0 antenna, 0 DRC
     - 1,084,119 um2 routed
   * - r23b
     - a second routed round on a copy of r23's build, by hand (trial,
       ``r23_release.rst``)
     - routed +0.116 ns
     - routed 0
     - routed +0.161 ns (slow), +0.096 ns (fast)
     - r23's
     - 3 slew pins, 0 capacitance; 0 router violations, 0 antenna
     -
   * - r24
     - ``make signoff-base`` and ``make signoff-eco`` of ``55c5a01`` on a
       copy of r23's build: r23's stages to detailed routing, then the
       routed round with the route handling of ``flow/routes.tcl`` (one
       net kept on its last route, two repeaters on long routes); base
       SIGNOFF PASS (``r24_routes.rst``)
     - routed +0.124 ns after the round; sign-off +0.103 ns
     - routed 0
     - routed +0.178 ns (slow), +0.087 ns (fast); sign-off +0.051 ns (fast)
     - r23's (117)
     - 0 slew, 0 capacitance; 0 router violations, 0 antenna, 0 DRC
     - 1,084,117 um2 routed
   * - r25
     - clean-checkout ``make -j2 signoff`` of ``55c5a01``, to GDS; base
       SIGNOFF FAIL on ``electrical`` (one SRAM input, 0.6205 ns against
       0.5952 ns) and ``rebuilt`` (pin view); machine shut down during the
       ECO rounds (``r25_release.rst``)
     - global route -0.165 ns; routed +0.109 ns after the round; sign-off
       +0.101 ns
     - global route -3.080 ns
     - routed +0.152 ns (slow), +0.075 ns (fast); sign-off +0.0505 ns (fast)
     - 26
     - 1 slew; 0 router violations, 0 DRC
     -
   * - r25b
     - trial: the routed round of ``78bf17c`` (unchanged cells held) on a
       copy of r25's stages; stopped with the machine before extraction
       (``r25_release.rst``)
     -
     -
     -
     - r25's (26)
     - 693 nets routed again (r25: 1,591); no extracted figure
     -
   * - r26
     - clean-checkout ``make -j2 signoff`` of ``88b6f9a``, to GDS and both
       sign-offs: base SIGNOFF FAIL (setup, slew, port skew), ECO SIGNOFF
       FAIL (slew, port skew) (``r26_release.rst``)
     - global route -2.501 ns; routed -0.568 ns after the round; sign-off
       -0.575 ns; ECO +0.016 ns at 7.2 ns
     - global route -54.868 ns
     - global route -1.112 ns before repair; sign-off +0.049 ns (fast)
     - 105
     - 10 slew, 1 capacitance; 0 router violations, 0 DRC
     - 1,083,551 um2 routed
   * - r27a
     - clean-checkout ``make -j2 signoff`` of ``20ebd1a`` (clock nets on
       Metal4 and Metal5), stopped at global routing by the clock arrival
       check (``r27a_clock_layers.rst``)
     - tree +0.141 ns
     - 
     - tree +0.091 ns (fast)
     - 105
     -
     -
   * - r27
     - clean-checkout ``make -j2 signoff`` of ``77c3c9f``: routed round not
       kept; base sign-off stopped after four failed checks (antenna,
       slew, hold, port skew) (``r27_release.rst``)
     - global route +0.118 ns; routed +0.095 ns; round -0.489 ns (not kept)
     - 0.000
     - global route -0.141 ns before repair (231 endpoints); routed -0.105 ns (fast);
       sign-off -0.118 ns (fast)
     - 11
     - 72 slew pins routed; 0 router violations; 156 antenna nets
     -
   * - r27b
     - the routed round of ``45a9ea2`` on r27's detailed route (long nets
       held during hold repair) (``r27_release.rst``)
     - routed round kept: +0.191 ns (flow, extracted)
     -
     - +0.135 ns slow, +0.018 ns fast (flow)
     -
     - 0 slew, 0 capacitance (flow); antennas 166, 5, 0 nets in three rounds
     -
   * - r28
     - clean-checkout ``make -j2 signoff`` of ``eb2ef8c`` (clock buffers
       moved across a macro): routed round not kept (hold 0.000 to
       -0.006 ns fast); base **SIGNOFF FAIL** on antenna, slew and hold;
       port skew 0.487 ns passed; ECO stopped (``r28_release.rst``)
     - global route -0.276 ns (1 endpoint); routed +0.106 ns; sign-off
       +0.112 ns
     - 0.000
     - global route -0.025 ns (fast); routed 0.000 ns (fast); sign-off
       -0.0018 ns (fast)
     - 128
     - 0 router violations; 71 slew pins routed (sign-off 76); 160
       antenna nets; 0 DRC
     - 1,069,041 um2 routed
   * - r29
     - clean-checkout ``make -j2 signoff`` of ``8b0920c`` (synthesis
       repeats; register-input hold step): routed round kept; base
       **SIGNOFF FAIL** on slew only (6 pins of one net); port skew
       0.294 ns; ECO rounds +0.042 ns at 7.2 ns, ECO **SIGNOFF FAIL**
       on the same 6 pins (``r29_release.rst``)
     - global route -0.050 ns (6 endpoints); routed -0.073 ns; round
       +0.091 ns; sign-off +0.098 ns
     - 0.000
     - global route +0.051 ns (fast); routed -0.001 ns (fast); round
       +0.095 ns (fast); sign-off +0.078 ns (fast)
     - 40
     - 0 router violations; slew pins 126 routed, 6 after the round
       (sign-off 6, 1.081 ns); antennas 164 to 0; 0 DRC
     - 1,066,938 um2 routed
   * - r30
     - clean-checkout ``make -j2 signoff`` of ``d17a83c`` (ring node
       response; new machine): routed round kept; base **SIGNOFF FAIL**
       on one capacitance pin only (``u_bank0.u_lo/B_DOUT[24]``, 94.5 fF
       against 64 fF); port skew 0.336 ns; ECO rounds +0.192 ns at
       7.2 ns, ECO **SIGNOFF FAIL** on the same pin (``r30_release.rst``)
     - global route +0.020 ns; routed +0.124 ns; round +0.143 ns;
       sign-off +0.148 ns
     - 0.000
     - global route +0.044 ns (fast); routed -0.023 ns (fast); round
       +0.090 ns (fast); sign-off +0.052 ns (fast)
     - 0
     - 0 router violations; slew pins 179 routed, 0 after the round;
       antennas 121 to 0; 0 DRC
     - 1,068,547 um2 routed
   * - r31
     - clean-checkout ``make -j2 signoff`` of ``4179976`` (slew round):
       r30 repeated to the routed round byte for byte; slew round one
       repeater at ``u_bank0.u_lo/B_DOUT[24]``; base **SIGNOFF PASS**;
       ECO rounds +0.191 ns at 7.2 ns, ECO **SIGNOFF PASS**
       (``r31_release.rst``)
     - global route +0.020 ns; slew round +0.142 ns; sign-off +0.148 ns
       (ECO +0.196 ns at 7.2 ns)
     - 0.000
     - sign-off +0.052 ns (fast)
     - 0
     - 0 router violations; 0 slew, capacitance and antenna pins; 0 DRC
     - 1,068,576 um2 routed
   * - r30a
     - the slew round of ``4179976`` (``flow/slew_round.tcl``) on r30's
       kept round (``r30_release.rst``)
     - +0.142 ns extracted
     -
     - +0.090 ns (fast)
     -
     - one repeater at the macro pin, 2 nets routed again, 0 router
       violations; 0 slew, capacitance and antenna pins
     -
   * - r29a
     - port clock trades at global routing (``flow/port_clocks.tcl``)
       on r28's tree stage, and on r29's (``r29_release.rst``)
     -
     -
     -
     -
     - r28's tree: port-path registers -0.085 to +0.520 ns of the mean
       before, -0.085 to +0.226 ns after one trade; r29's tree: -0.059
       to +0.197 ns, no trade
     -
   * - r28a, r28b, r28c
     - trials on r28's tree stage, judged at global routing
       (``r28_release.rst``): loads moved off macro crossings; delay
       chains on early branches; clock nets on TopMetal1 (diagnosis)
     -
     -
     -
     -
     - port-path registers up to +0.549, +0.576 and +0.134 ns against
       the mean (r28's tree: +0.514 ns)
     -
   * - r27c
     - the tree stage of ``e85385b`` (clock buffers moved across a macro)
       on r27's placement, judged at global routing without repair
       (``r27c_clock_sides.rst``)
     - tree +0.260 ns
     -
     - tree +0.098 ns (fast)
     -
     - port-path registers' clock within -0.04 to +0.22 ns of the mean
       at global routing (r27's tree: -0.13 to +0.37 ns)
     -

r11 is the flow of r10 on later RTL, whose bucket, clipper, merger and ring
were still changing (47,145 cells and 7,556 flops at synthesis). Its
overflow fell to 1325, of which 806 are vertical over the macros, and no
setup path fails at 7.5 ns. It decided nothing in the flow and has no
record of its own.

A second build of r10's RTL in ``build/flow`` gave the same timing and
overflow figures as r10 to the last digit, so a run repeats on 6 threads.

r02 stopped because the parasitics were estimated before the tie cells and
port buffers were added. Estimating them after both fixed it. r04's
figures are the last lines of its own repair steps, taken before its check
stopped the stage.

Records: ``r01_floorplan.rst`` (outline, channels and power grid),
``r03_scan_enable.rst``, ``r04_macro_rows.rst``,
``r06_rebuffer_chains.rst``, ``r07_place_route.rst``,
``r08_channel_registers.rst``, ``r09_place_route.rst``,
``r10_reference.rst``, ``r12_back_end.rst``, ``r13_mapping.rst``,
``r14_frozen.rst``, ``r15_routed.rst``, ``r16_routed.rst``,
``r17_correlation.rst``, ``r19_placement.rst`` (r19 and r19b to global
route), ``r19_closure.rst``, ``eco_r1.rst``, ``r20_placement.rst`` and
``r20_closure.rst``, ``r21_placement.rst``, ``r20b_closure.rst``,
``eco_r20b.rst``, ``r22_release.rst``, ``r23_release.rst``,
``r24_routes.rst``, ``r25_release.rst``, ``r26_release.rst``, ``r27a_clock_layers.rst``, ``r27_release.rst``, ``r27c_clock_sides.rst``, ``r28_release.rst``, ``r29_release.rst``, ``r30_release.rst`` and ``r31_release.rst``. r18 has no record: its database was not
extracted, and its sizing-only routed round became part of the flow of
r19. ``r10_placement.png`` and
``r10_congestion.png`` are of r10, ``r07_placement.png`` and
``r07_congestion.png`` of r07, and ``r14_layout.png``, ``r15_layout.png`` and
``r16_layout.png`` are the routed layouts of r14, r15 and r16.
``r19_placement.png`` and ``r19_congestion.png`` are of r19 after global
routing, and ``r19_layout.png`` is its routed layout; the same for r20.
``r21_congestion.png`` is r21's congestion after global routing, and
``r20b_layout.png`` the routed layout of r20b's final database,
``r23_layout.png`` that of r23's, ``r26_layout.png`` that of r26's, ``r27b_layout.png`` that of trial r27b's final database (r27's detailed route with r27b's round), ``r28_layout.png`` that of r28's final database, ``r29_layout.png`` that of r29's and ``r31_layout.png`` that of r31's. ``signoff.csv`` holds the figures of
whole sign-off runs, written by ``signoff run --record``: the ``hornet_hex`` and ``hornet_hex_eco`` rows are r31's.
