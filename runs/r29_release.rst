Run r29: clean checkout of 8b0920c
==================================

r29 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean clone
of commit ``8b0920c``, started at 03:19 UTC on 2026-12-23 on the machine of
r28, in ``/var/cache/hornet_hex/rel29_build`` (the clone's ``build``). Its
flow is r28's with the routed round's register-input hold step
(``0d53f99``) and the synthesis fix below. A CI run of the same commit
(``.ci/run`` on a clean clone with an empty ``HOME``) ran beside its first
35 minutes and passed.

Synthesis repeats
-----------------

A first start of the release run, on ``94e6be1`` at 02:59 UTC, was stopped
in global placement. Its netlist (``97c0dbcc0d97...``) was neither r28's
(``88c6bcd02285...``) nor the CI run's of r28. Four more syntheses of that
commit, run side by side, gave three netlists (``97c0dbcc...``,
``7be1a5ff...``, ``88c6bcd0...`` twice). The synthesis logs of two of them
were equal line for line, and the netlists differed only in which tie cell
drove which net: three ``sg13g2_tielo`` cells, the drivers of
``u_merge.g_output[18].bits_hold[3]``, ``u_merge.next_item[75]`` and
``u_merge.next_item[76]``, had traded nets. Since write_verilog numbers
the generated cell names in order, every such trade renames cells, and
global placement then starts from another order.

.. list-table:: Syntheses of one commit, side by side, 8 at a time
   :header-rows: 1

   * - Synthesis script
     - Runs
     - Netlists (SHA-256 of ``1_synth.v``, first 8 digits)
   * - ``94e6be1`` as committed
     - 4
     - 3: ``97c0dbcc``, ``7be1a5ff``, ``88c6bcd0`` (2)
   * - with ``read_slang --threads 1``
     - 8
     - 2: ``88c6bcd0`` (7), ``97c0dbcc`` (1), differing in the same three
       tie cells
   * - ``8b0920c``: one parser thread, and the ties and port buffers named
       after the net that they drive (``rename -wire -suffix _tiehi``,
       ``_tielo``, ``_buf``)
     - 8
     - 1: ``dc5fc2f7`` (8)

r29's own synthesis gave ``dc5fc2f7063a...`` too. The cause of the
varying order inside Yosys was not found; the renames make the result
independent of it for the cells where it was seen. The 8,888 ties that
drive nets with generated names keep generated names; no variation among
them was seen in these runs.

Stages
------

Times are those of the stage logs. Global routing and the routed round ran
beside trial scripts of 3 to 6 threads (below), the CI run beside the
first stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns unless stated)
   * - synthesis, floorplan, global placement, placement
     - 205, 29, 574, 231 s
     - placement: setup +0.319 ns, hold +0.088 ns (fast)
   * - clock tree
     - 329 s
     - 19 registers on trunk nets given a leaf buffer; 25 clock buffers
       moved across a macro (wires across a macro from buffers at its
       edges 158 before, 83 after); setup +0.152 ns, hold +0.096 ns
       (fast), 1,688 hold cells; +0.047 ns at 7.2 ns
   * - global routing
     - 3,265 s
     - overflow 40 (largest 4 horizontal, 1 vertical in one gcell); clock
       pins' largest rise from the tree stage's estimate +0.360 ns (the
       bank macros' clock pins); setup -0.050 ns after repair (6
       endpoints, ``rast_ready`` to the bank ``B_REN`` pins), hold
       +0.051 ns (fast); 28 slew and 2 capacitance pins; 1,957 hold cells,
       7 of them on paths with less than 0.5 ns of setup slack; -0.198 ns
       at 7.2 ns (36 endpoints)
   * - detailed routing
     - 1,961 s
     - 0 violations
   * - routed, extracted
     -
     - setup -0.073 ns (5 endpoints, ``rast_ready`` to ``B_REN``), hold
       +0.051 ns slow and -0.001 ns fast, 126 slew and 2 capacitance pins
   * - routed round (candidate)
     - 4,483 s and 138 s to judge
     - 80 SRAM-input hold cells, 6,649 nets spanning over 200 um held
       during hold repair, then 12 delay cells at register inputs
       (``repair_endpoint_hold``), 6 route repeaters, 1,139 nets routed
       again; antennas 164, 6, 1 and then 0 nets; estimate before routing:
       setup +0.156 ns, hold +0.100 ns fast, 4 slew pins
   * - judge
     -
     - ``round kept``; extracted: setup +0.091 ns, hold +0.218 ns slow and
       +0.095 ns fast, 6 slew pins, 0 capacitance, ``rast_ready`` to
       ``B_REN`` +0.177 ns
   * - final, GDS, extraction
     - 29, 30 s and about 30 s a corner
     -

The six slew pins are the loads of one net, ``net14181``, driven by the
placement stage's repeater ``place14181`` (``sg13g2_buf_8``) at (1267, 877)
um, below ``u_bank1.u_lo``, with seven of its eight loads above the macro,
in the channel between ``u_bank1.u_lo`` and ``u_bank1.u_hi`` (y 1043 to
1058 um). The route goes round the macro's end, and the far loads read
1.156 to 1.160 ns against the limit of 1 ns (extracted, slow corner). The
round's estimate before routing had 4 slew pins, and the round does not
look at its own extracted result again.

Port-path registers' clock
--------------------------

A diagnosis script (not kept) read the detailed route of r29 with its
extracted parasitics and the flow's constraints, and found the registers on
paths from the ports (through combinational cells, from every port but the
clocks, the resets and the scan enables: 404 registers of ``clk``). Against
the mean latest arrival of the 7,614 ``clk`` registers at the slow corner
(2.458 ns), they lay within -0.135 and +0.320 ns; the latest were the
``u_merge`` control registers (``state[1]``, ``queue_count[0]``,
``queue_write``, +0.315 to +0.320 ns) in the channel between
``u_bank2.u_hi`` and ``u_bank3.u_lo``, whose leaf is fed across
``u_bank2.u_hi`` (tree stage: ``clkbuf_2_2_1_clk_regs`` above the macro,
``clkbuf_2_2_2_clk_regs`` below it, and ``clkbuf_7_78_0_clk_regs`` below it
driving the leaf ``clkbuf_leaf_516_clk_regs`` above it). r28's detailed
route read +0.540 ns by a script of the same kind (without derates).

Trial r29a: port clock trades at global routing
-----------------------------------------------

``flow/port_clocks.tcl`` (commit ``c3a24ea``, after this run's commit) lets
each port-path register whose arrival at global routing lies more than
0.25 ns from the mean trade clock pins with the nearest register off the
port paths, on a leaf of the same branch, that arrives within 0.20 ns of
the mean. A trial script (not kept) ran global routing of r28's tree stage
with the step, on 4 threads:

- before: port-path registers -0.085 to +0.520 ns of the mean (2.551 ns);
  only ``u_clip.win_shift[0]`` beyond 0.25 ns (the register that set r28's
  sign-off port skew of 0.487 ns);
- the step traded it with ``piece_data[97]``, 20.5 um away, at +0.171 ns;
- after the incremental route of the two leaf nets: -0.085 to +0.226 ns,
  ``u_clip.win_shift[0]`` at +0.171 ns and ``piece_data[97]`` at +0.520 ns.

The same step in the global-route stage of a copy of r29's build (``make
build/flow/5_1_grt.odb`` of ``c3a24ea`` on r29's tree stage) read the
port-path registers within -0.059 to +0.197 ns of the mean (2.515 ns) and
traded none; the stage was stopped there, since it would then equal r29's.
r29's own late registers (+0.320 ns extracted) came late only after
detailed routing, below the step's target.

A first form of the trial script used OpenSTA's ``all_fanout``, which this
OpenROAD build does not have, and stopped after its global route (16
minutes lost); the step finds port-path registers through the database
instead.

Diagnosis: clock routes with and without the signal nets
--------------------------------------------------------

A diagnosis script (not kept) global-routed r28's tree stage with every
signal net marked special, so that only the clock nets were routed, and
read the clock arrivals with global-route parasitics (the 372 port-path
registers of the earlier diagnosis scripts, which leave out every port
whose name holds ``clk``, ``rst`` or ``scan_``):

- clock nets alone: all ``clk`` registers 2.238 to 2.680 ns (mean 2.485),
  port-path registers -0.039 to +0.163 ns of the mean;
- with every net (r28's own diagnosis at global routing): 2.302 to
  3.065 ns (mean 2.551), port-path registers -0.085 to +0.514 ns.

The same registers are the latest in both (``u_walker.band_height``,
``window_y1``), so the macro crossings set where the clock comes late and
the congestion in the corridors round the banks sets how late. A
clock-first route, the clock nets routed alone and kept while the signals
are routed round them, was tried: after ``set_nets_to_route`` with the
clock nets and a global route, an incremental route of the other nets
stopped with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``
when the first signal net was touched (nets that the first route did not
hold cannot join an incremental route in this build). It was not pursued.

Sign-off, base revision
-----------------------

The base revision's checks of the project passed: floorplan and chains
(10 passed), scan shift (17 chains, 7,711 flops, 957 shift cycles), the
four-state reset simulation of the final netlist (425 ``clk`` and 79
``ring_clk`` samples, 0 unknown), the view check (748 slacks of 404 ports
within 0.0006 ns, at ``rast_data[36]`` setup) and the self-tests, each of
which failed its bad inputs as it should. ``signoff run
signoff/hornet_hex.toml -D build=build/flow -j 7 --record`` on the final
database (the routed round's) gave, in 34 minutes beside the ECO rounds and
the trials::

  FAIL  electrical   17 of 19 items passed, 646 s
          fail slew/func/slow_1p08V_125C: 6 pins over; worst _68544_/B
          1.081 ns (at most 1), _68545_/A2 1.081 ns (at most 1)
          fail slew/shift/slow_1p08V_125C: 6 pins over; worst _68544_/B
          1.081 ns (at most 1), _68545_/A2 1.081 ns (at most 1)
  PASS  slack        36 of 36 items passed, 653 s
  PASS  clocks       16 of 16 items passed, 1010 s
  PASS  lvs          11 of 11 items passed, 2054 s
  PASS  drc          3 of 3 items passed, 2062 s
  SIGNOFF FAIL hornet_hex (not signed off): 29 passed; failed: electrical;
  not applicable: frozen, levels, faults, record

Its figures: setup +0.098 ns (slow, both modes), hold +0.078 ns (fast) and
+0.230 ns (slow); port skew on ``clk`` 0.294 ns at the slow corner
(``u_merge.state[1]`` at 2.605 ns against the mean of 2.311 ns; 404 port
registers; limit 0.5 ns), 0.216 ns typical and 0.176 ns fast; ``ring_clk``
0.007 ns; clock skew 0.723 ns; clock-pin slew 37.3 ps at the typical
corner; IR drop VDD 0.616% (at ``clkbuf_7_78_0_clk_regs``), VSS 0.465%;
69.4 mW; 0 DRC violations; LVS 534,711 instances, 65,735 nets and 408
ports; 65,141 placed cells, 52.48% utilization; antennas 0. The six slew
pins are the loads of ``net14181`` (above). ``runs/signoff.csv`` holds
these figures for ``hornet_hex``.

Stricter antenna deck
---------------------

The kit's antenna deck relaxes the ratio limit for a net that a diode
touches. A stricter copy of it, with the edits that ``signoff help
closing`` gives for this kit (no relaxed limit for diodes, and a net
counted as protected only where a diode of more than 0.16 um2 sits on it),
was run by hand on
r29's ``6_final.gds`` with KLayout (``klayout -b -r strict.drc``, 43
minutes on one thread): 0 violations in all 31 rule categories. The copy
is not part of the flow or of ``make signoff``, and it was run on this
database only.

Trial r29b: a second routed round
---------------------------------

A second round of the same kind, started from r29's kept round (``flow/repair.tcl``,
extraction and judge of ``aa4189d``, run by
a trial script in a build folder of its own on 6 threads, the router on
8), found the six pins and gave ``net14181`` a repeater: its route runs
2,487 um, from below ``u_bank1.u_lo`` east through the channel to the
block's east strip and back (repeater at (2318, 968) um), where the way
round the bank's near end in the column gap would be about 450 um. The
round resized and buffered, routed 52 nets again and repaired one antenna
(44 minutes, 47 with extraction and judge). Extracted, it cleared the six
pins and made nine new ones on rerouted nets (up to 1.379 ns, at
``fanout31891/X`` and at the ``_62766_/A1`` net with its antenna diodes),
setup +0.098 ns and hold +0.102 ns (fast). The judge did not keep it::

  round not kept, worse in: slew and capacitance violations 6 to 9;
  failing classes 1 to 1 (slew and capacitance to slew and capacitance)

So a repeat of the round moves the miss rather than ending it: each net
that the round routes again is laid among the routed wires, and in the
congested column gap its new route can come out as long as
``net14181``'s. The second round is not in the flow.

ECO revision
------------

The ECO rounds (``make eco``) ran on r29's base database beside its base
checks and sign-off. At 7.2 ns the base read -0.014 ns (flow, extracted;
5 endpoints, total -0.061 ns).

.. list-table:: ECO rounds of r29 (flow, extracted, slow corner, 7.2 ns)
   :header-rows: 1

   * - Round
     - Start
     - After sizing
     - Nets routed again
     - Against the base
   * - 1
     - -0.014 ns (5 endpoints)
     - +0.070 ns (estimate)
     - 5
     - 0 added, 1 moved, 1 resized
   * - 2
     - +0.036 ns
     - +0.069 ns (estimate)
     - 2
     - the same
   * - 3
     - +0.034 ns
     - +0.068 ns (estimate)
     - 2
     - the same

The ECO revision's final database read +0.037 ns at 7.2 ns (flow,
extracted), hold +0.217 ns slow and +0.093 ns fast, and kept the base's 6
slew pins, which the ECO rounds do not repair. ``signoff run
signoff/hornet_hex_eco.toml -D build=build/flow/eco -D base=build/flow -j 7
--record`` gave **SIGNOFF FAIL** on ``electrical`` alone (the same 6 pins,
1.081 ns); 30 checks passed, among them setup +0.042 ns at 7.2 ns, hold
+0.078 ns (fast), port skew 0.294 ns, frozen (ports, logic, clock tree,
pins, pin order and outline unchanged; 0 added, 0 removed, 1 resized, 1
moved, 114 nets routed again), the goal of at most 2% changed
(0.0015%), DRC, LVS and IR drop (VDD 0.641%) at 72.3 mW. The whole run
ended at 08:12 UTC, 4 h 53 min after its start. ``runs/signoff.csv`` holds
both revisions' figures from r29.
