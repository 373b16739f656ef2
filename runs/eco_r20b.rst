ECO rounds at 7.2 ns on r20b
============================

``make eco`` on r20b's final database (``build/r20b/6_final.odb``, signed
off at 7.5 ns; ``r20b_closure.rst``) and the views' parasitics of each
corner, three rounds of ``flow/eco.tcl`` (``ECO_ROUNDS``), 6 threads, the
router on 8, each round extracted at both corners for the next; then
``make eco-final`` into ``build/r20b/eco``. Macros, pins, power grid and
clock tree are frozen, and the rounds may add or move at most 2% of the
base's 66,074 instances (1,321), with no flop added or removed.

Paths taken on
--------------

At 7.2 ns the base reads -0.058 ns, -0.199 ns in all, on 4 endpoints
(flow, ``make routed-timing``). With the ECO's setup margin of 0.05 ns, 18
endpoints were in reach. The worst are the merger's capture registers of a
bank's read data::

    u_bank1.u_hi/B_CLK            3.335 (clock arrival, slow corner)
    u_bank1.u_hi/B_DOUT[1]        5.592   8.927 (read access)
    u_merge.capture_data[97]/D    0.000   8.927
    capture clock                 9.420 (2.220 ns of insertion)
    library setup time           -0.326
    slack                        -0.058

The path holds no cell that sizing could change: the macro's output drives
the register's D pin over a short wire (0.006 pF). The macro's clock
arrives 1.1 ns after the register's, through seven ``delaybuf_*_clk``
buffers of the macro tree, and the tree is frozen.

Attempt 1: sizing alone
-----------------------

The rounds as of commit ``d9cf8d2`` (sizing and pin swaps, hold repair
beside the SRAM pins and then with plain buffers). Round 1 resized 5 cells
and swapped pins on 2, all off the capture paths, and took the total to
-0.104 ns on 2 endpoints; the worst stayed -0.058 ns
(``u_merge.capture_data[97]`` and ``[96]``, the two above). Rounds 2 and 3
found nothing to change. That result was not taken further.

Attempt 2: capture registers with a shorter setup time (kept)
------------------------------------------------------------

The kit's ``sg13g2_sdfbbp_1`` (scan flop with set and reset) needs about
0.11 ns less setup time than ``sg13g2_sdfrbpq_1`` at the slow corner
(Liberty ``rise_constraint`` of D, 0.210 against 0.318 ns at the smallest
slews). ``flow/capture_flops.tcl`` gives that cell to each register that
captures a macro output straight and misses by less than the setup margin,
when the register has no reset: its instance keeps its name and nets, its
``SET_B`` joins the tie that already holds ``RESET_B``, and ``Q_N`` stays
open. Tried first on round 1's database by STA alone: the two worst
endpoints went from -0.058 to +0.031 ns.

Round 1 (1,244 s) then resized 5 cells for setup, as in attempt 1, and
changed 5 capture registers, ``u_merge.capture_data[96]`` to ``[100]``;
hold repair found nothing to do (no SRAM pin under 0 ns, no hold miss). The
changed cells were legalized with the rest locked, 37 nets were routed
again with no router violation, and no antenna was left. Rounds 2 and 3
(229 s each) found one endpoint inside the margin that sizing could not
improve (RSZ-0062), changed nothing and routed nothing.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted, slow corner unless said)
     - Base r20b at 7.2 ns
     - After round 1
     - After round 3
   * - Setup WNS / TNS
     - -0.058 / -0.199
     - +0.049 / 0
     - +0.049 / 0
   * - Failing endpoints
     - 4
     - 0
     - 0
   * - Hold WNS, slow / fast
     - +0.172 / +0.086
     - +0.170 / +0.086
     - +0.170 / +0.086
   * - Slew / capacitance misses
     - 0 / 0
     - 0 / 0
     - 0 / 0

Changes against the base (``eco.tcl``'s count): 0 added, 1 moved
(``fanout4636``, resized from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and
moved 11 um by legalization), 10 resized (the 5 registers; ``place13933``
and ``place15369`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``; the hold
cells ``hold31586`` and ``hold31983`` from ``sg13g2_dlygate4sd3_1`` to
``sg13g2_buf_1``, which setup repair sped up while leaving hold at +0.086
ns). 1 of the budget of 1,321.

Sign-off
--------

``signoff run signoff/hornet_hex_eco.toml -D build=build/r20b/eco -D
base=build/r20b -j 8 --record``, with the ECO configuration's pending rows
of r19 removed (they would fail once nothing fails under them)::

    SIGNOFF PASS hornet_hex_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (func mode at 7.2 ns unless said)
   * - Setup, slow / typical / fast
     - +0.041 ns (``rast_ready`` to ``u_merge.queue_read``) / +0.941 / +1.399 ns
   * - Hold, slow / typical / fast
     - +0.177 / +0.135 / +0.050 ns (``u_bank1.u_hi/A_ADDR[5]``)
   * - Slew, capacitance
     - 0 pins over at every corner
   * - Clocks
     - clock-pin slew 43.96 ps at typical, port skew 0.497 ns on ``clk``
       at the slow corner (limit 0.5)
   * - Frozen against the base's final database
     - ports, logic, clock tree, pins, pin order, outline: 0 changes
   * - ECO changes (goal ``eco_changed_pct``, at most 2)
     - 0 added, 0 removed, 1 moved, 10 resized, 184 nets rerouted:
       0.0015%
   * - Equivalence with the synthesized netlist, RTL, gate-level
       simulation, bench, mutants
     - pass
   * - Antenna, DRC (main decks), LVS, routing
     - 0 nets, 0 violations; LVS 530,769 instances, 66,739 nets
   * - IR drop, power
     - VDD 0.596%, VSS 0.520%; 72.97 mW on the workload at 7.2 ns, typical

The equivalence check (registers with their clock, edge, reset and set)
passes with the five ``sg13g2_sdfbbp_1`` registers, whose set is held
inactive by a tie. The project's own checks on the ECO revision's final
database pass: floorplan (66,064 cells, 52.94%), scan shift (17 chains,
7,711 flops, the five changed registers among them), four-state reset
simulation and the slow view against the block (748 slacks of 404 ports,
worst difference 0.0007 ns).

Attempt 1's result (sizing alone, -0.058 ns at 7.2 ns in the flow) was not
signed off; its figures are the flow's.
