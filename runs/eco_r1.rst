ECO round 1: sizing at 7.2 ns on r19
====================================

The round ran ``flow/eco.tcl`` of commit ``a2bf31b`` with the filler
naming of the commit after it, on r19's final database
(``build/r19/6_final.odb``) and the views' parasitics of each corner, with
the settings of the ``eco_round`` rule in ``flow/eco.mk`` (``PERIOD`` 7.2,
6 threads, detailed routing 12), started by hand rather than by ``make eco``
because r19's final stage had read the first repair round
(``FINAL_FROM``). Its result was extracted at both corners and taken through
``make eco-final`` into ``build/r19/eco``.

Paths taken on
--------------

At 7.2 ns ten endpoints missed (-0.445 ns, -3.10 ns in all). All are
registers that capture the stack macro's read data far from the stack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack at 7.2 ns
     - Cause
   * - the walker's restore and staging registers, the worst
       ``u_walker.g_restore[1].orient[1]``, ``g_restore[0].orient[1]``,
       ``g_restore[1].orient[2]``, ``g_restore[0].orient[2]`` and
       ``staging[25]``
     - -0.445 ns at worst
     - 5.57 ns read access, then seven ``sg13g2_buf_16`` repeaters
       (0.98 ns) across the die

The round first resizes cells and swaps pins, with a setup margin of
0.05 ns; buffering is left out, because setup repair with buffering stopped
inside the incremental global route on r16's final database (RSZ-0074).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the round (its own estimate)
   * - Setup WNS, slow, 7.2 ns
     - -0.445
     - -0.445
   * - Setup TNS
     - -3.102
     - -2.737
   * - Failing endpoints
     - 10
     - 9
   * - Hold WNS, slow / fast
     - +0.117 / +0.100
     - +0.117 / +0.100
   * - Slew misses, slow
     - 20
     - 20

::

    eco 1: 5 nets routed again
    eco 1 against the base: 0 added, 2 moved, 3 resized; 2 of a budget of 1302
    detailed route violations 0, antenna violations 0
    eco 1: 468904 fillers back in their places under their names

Three cells were resized and two moved, 2 of the 1,302 changes that the 2%
bound allows over all rounds. The detailed router reached 0 violations and
no antenna violation was left.

``make eco-final`` built the ECO revision's final database, GDS and views
from the round. Its own extraction reads -0.444 ns at 7.2 ns, -2.739 ns in
all, 9 endpoints, hold +0.117 / +0.054 ns (``make routed-timing``).

The whole sign-off run of the ECO revision (``signoff run
signoff/hornet_hex_eco.toml -D build=build/r19/eco -D base=build/r19 -j 5
--record``) ended SIGNOFF FAIL with 26 checks passing. Frozen passes
(ports, logic, clock tree, pins, pin order and outline against r19's final
database), and so do equivalence with the synthesized netlist, the RTL
match, DRC, LVS, routing, antennas and the goals, the 2% bound among them::

    cells_added 0, cells_removed 0, cells_resized 3, cells_moved 2,
    nets_rerouted 137, eco_changed_pct 0.003

Setup fails at -0.430 ns on 9 endpoints (-2.628 ns in all), slew on 20 pins
and clock slew on one pin, as in the base revision; their rows were added
to ``signoff/pending`` after the run. Power and IR failed because the
workload ran at 7.5 ns, and the configuration now passes it
``+period_ns=7.2``. A rerun of those five checks alone (``--only
power,ir,slack,clocks,electrical``) then passed power (72.6 mW) and IR
(0.47%) and left slack, electrical and clocks open, SIGNOFF PARTIAL.

Why sizing cannot close it
--------------------------

The repeaters on the failing paths are already ``sg13g2_buf_16``, and the
read access of the stack macro takes 5.57 ns of the 7.2 ns, so the paths
need shorter wires, with the capture registers moved towards the stack's
pins. Moving the registers is within the
rules (cells may be moved, no flop added or removed), but their other paths
then grow, and it was not tried. The second and third rounds of
``make eco`` were not run, and the ECO revision has not been signed off.
