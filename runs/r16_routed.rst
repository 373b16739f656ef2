r16: no row under a macro edge, two repair rounds, whole sign-off
=================================================================

r16 is the frozen RTL of commit ``4dba3d4`` with the flow of commit
``be085aa``, built in ``build/r16`` on 6 threads (detailed routing 12).
Synthesis through detailed routing ran with the flow of ``6d4cea8``, whose
files for those stages ``be085aa`` leaves unchanged; only the repair stage
changed after them. Against r15 the floorplan cuts the row that abuts each
macro's lower edge (``MACRO_ROW_HALO``), whose rail had run 0.22 um into five
macros (r15's LVS edge faults and its M1.b, M1.e and NW.b1 results), the
flow runs two repair rounds on the routed database with three antenna rounds
each, and each round's ``repair_design`` and ``repair_timing -setup`` work to
margins (20% slew and capacitance, 0.1 ns setup).

Before routing
--------------

.. list-table::
   :header-rows: 1

   * - Stage (OpenSTA, slow corner, estimated parasitics)
     - 7.5 ns
     - 7.2 ns
     - Hold slow / fast
   * - place
     - -0.160
     - -0.265
     - +0.076 / +0.036
   * - clock tree
     - -0.459
     - -0.564
     - +0.054 / +0.027
   * - global route, after repairs
     - -0.785 (TNS -21.7)
     -
     - +0.068 / +0.022

Global route ended with no overflow. Detailed routing converged in eight
rounds (29,915, 11,718, 10,514, 383, 19, 9, 9, 0 violations); the stage took
72 minutes.

Extracted after routing (OpenRCX, each corner in its own session): 7.5 ns
setup -1.437 ns (TNS -106.8 ns), 1,754 slow-corner slew pins, hold -0.112 ns
(slow) and -0.032 ns (fast). The worst path runs from ``rast_ready`` through a
hold buffer (``sg13g2_dlygate4sd3_1``, inserted at global route) that drives
0.20 pF with 1.26 ns of slew into a bank's ``B_REN``.

Repair rounds
-------------

The first round was made three times:

1. Its routing converged (17,081, 2,755, 2,327, 75, 3, 3, 0), but its first
   antenna round stopped with DRT-0352 (input route guides are congested):
   the incremental global route of the 5,128 changed nets had ended
   congested, which detailed routing resolves, but ``repair_antennas``
   without ``-allow_congestion`` saves the guides it writes as congested.
   The antenna rounds now pass ``-allow_congestion``.
2. With unchanged cells locked around ``detailed_placement`` (commit
   ``dcaecd7``), 3,212 nets were routed again, but detailed routing stalled
   for ten rounds at 560 to 630 violations, nearly all Metal4 shorts. It was
   stopped; the cause was not found, and the locking was taken out again
   (``be085aa``).
3. The round of ``be085aa`` repeated the first one's counts and finished:
   ``repair_design`` resized 741 cells and inserted 205 buffers on 608
   nets, setup repair resized 98 cells, hold repair inserted 51 buffers,
   5,128 nets were routed again (17,081 ... 0 in seven rounds), and the
   antenna rounds took 167 nets to 3 and then 0. The stage took 79
   minutes.

By its own estimate the round ended at -0.243 ns with 157 slew pins. The
second round's extraction read -3.857 ns (TNS -155.4 ns), 281 slew pins and
40 capacitance violations. The worst path goes through repeaters that the
round's ``repair_design`` inserted on long nets (``wire*``): it judges each
new net with wire-load estimates (EST-0027), so it chose ``sg13g2_buf_1``,
which drives 0.525 pF once routed (3.3 ns slew, 2.2 ns of delay):

::

   _43910_/Y (sg13g2_nand4_1)              cap 0.020  slew 0.184
   wire17639/X (sg13g2_buf_1)              cap 0.525  slew 3.316  delay 2.187
   wire17112/X (sg13g2_buf_2)              cap 0.052  slew 0.235  delay 1.471
   ...
   trap_ready[0]$_DFF_PN1_/D                                      slack -3.857

A routed round can size cells against the extracted wires, which stay in
place, but it cannot judge a buffer that splits a net; the margins made it
insert more of them (205 against r15's 55).

The second round read the first round's extraction, sized 117 cells and
inserted 45 buffers on 180 nets (``repair_design``), resized 68 cells and
swapped 26 pins (setup), and inserted 4 hold buffers; by its estimate it
ended at -0.421 ns with 113 slew pins. 1,140 nets were routed again (6,248,
888, 761, 12, 0), one antenna round took 9 nets to none with 11 diodes
(425, 18, 7, 0), and the stage took 30 minutes.

Final database
--------------

OpenSTA on the final database with the views' parasitics
(``make routed-timing``, ``reports/6_timing.rpt``):

::

   routed 7.5 ns                          routed 7.2 ns
   setup wns slow      -1.244             setup wns slow      -1.544
   setup tns slow     -23.252             setup tns slow     -60.451
   hold wns slow       +0.124             rast_ready to B_REN -0.063
   hold wns fast       +0.033
   rast_ready to B_REN +0.230
   max slew violations    211
   max capacitance violations 1

The floorplan check passes on the final database: 51.91% utilization
(1,045,764 um2 of cells without fillers, 871,111 um2 of macros), aspect
1.5006, 63,034 placed cells clear of the macros' halos, 406 signal pins on
their planned edges, 17 chains of at most 476 flops.

Every own check passes on the final database and netlist (``make signoff``):
the floorplan check above, the scan shift simulation (17 chains, 7,711
flops, 957 shift cycles) and the four-state reset simulation (425 ``clk``
and 79 ``ring_clk`` samples, none unknown), and each of their self-tests
fails on its bad inputs as expected.

Sign-off
--------

The first whole run (``make signoff SIGNOFF_ARGS="-j 12 --record"`` with
``BUILD=build/r16``; the kit's extra rule decks left out, see the README)
ended ``SIGNOFF FAIL``, only because four rows of the pending list had
nothing left to hold: antenna, clocks, DRC and LVS now pass.

::

   FAIL  antenna      1 of 2 items passed, 336 s
           fail pending/*: nothing fails under the pending row hornet_hex:antenna: remove the row
   OPEN  electrical   9 of 19 items passed, 371 s
           fail slew/func/slow_1p08V_125C: 206 pins over; worst wire17569/A 5.671 ns (at most 1), _76674_/Y 5.633 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _76674_/Y 379.2 fF (at most 300)
   OPEN  slack        35 of 36 items passed, 374 s
           fail setup/func/slow_1p08V_125C: -1.2583 ns (at least 0), u_clip.window_band[0]$_DFF_PN0_/Q to trap_ready[0]$_DFF_PN1_/D; 85 of 15988 endpoints miss, by 25.39 ns in all
   FAIL  clocks       16 of 17 items passed, 620 s
           fail pending/*: nothing fails under the pending row hornet_hex:clocks: remove the row
   PASS  routing      6 of 6 items passed, 738 s
   PASS  rtl          7 of 7 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1055 s
   FAIL  drc          3 of 4 items passed, 1943 s
           fail pending/*: nothing fails under the pending row hornet_hex:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   FAIL  lvs          11 of 12 items passed, 1972 s
           fail pending/*: nothing fails under the pending row hornet_hex:lvs: remove the row
   SIGNOFF FAIL hornet_hex (not signed off): 23 passed; failed: antenna, drc, lvs, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The static IR drop was 0.73% on VDD and 0.64% on VSS, the worst hold slack
+0.016 ns. The worst setup path runs through buffers that the routed rounds
inserted and sized by wire-load estimates:

::

   u_clip.window_band[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   cap 176.9 fF  slew 0.577
   fanout13491/X (sg13g2_buf_2)                          cap 252.7 fF  slew 0.803
   fanout17791/X (sg13g2_buf_1)                          cap 288.1 fF  slew 1.811
   ...
   wire17498/X (sg13g2_buf_8)                            cap 486.2 fF  slew 0.270
   trap_ready[0]$_DFF_PN1_/D                                            slack -1.258

The four rows were taken out of ``signoff/pending`` and the whole run was
made again on the same build (``signoff run signoff/hornet_hex.toml -D
build=build/r16 -j 12 --record``):

::

   PASS  antenna      1 of 1 items passed, 394 s
   OPEN  electrical   9 of 19 items passed, 558 s
   OPEN  slack        35 of 36 items passed, 577 s
   PASS  clocks       16 of 16 items passed, 885 s
   PASS  routing      6 of 6 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  rtl          7 of 7 items passed, 1390 s
   PASS  lvs          11 of 11 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 2282 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF OPEN hornet_hex (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (``--record``). The electrical and
slack items are the same as in the first run, and both are in
``signoff/pending``. The second run shared the machine with a trial repair
round, so its check times are longer than the first run's.
