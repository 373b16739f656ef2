Run r20: routing, the routed repair round and sign-off
======================================================

r20 continues from global routing (``r20_placement.rst``) in ``build/r20``
on 6 threads, detailed routing on 12.

Detailed routing
----------------

Detailed routing started with global routing's 117 overflowing gcells and
reached 0 violations in 8 rounds, 47 minutes for the stage (r19: 20 rounds,
75 minutes)::

    [INFO DRT-0199]   Number of violations = 28610.
    [INFO DRT-0199]   Number of violations = 11487.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Routed timing before repair
---------------------------

OpenSTA with OpenRCX parasitics of each corner, func mode, scan enable free,
7.5 ns, the constraints read with the parasitics loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 routed, before repair
     - r20 routed, before repair
   * - Setup WNS, slow
     - -0.291
     - +0.091
   * - Setup TNS, slow
     - -3.455
     - 0
   * - Hold WNS, slow / fast
     - +0.115 / -0.053
     - -0.076 / -0.046
   * - Slew misses, slow
     - 126
     - 95
   * - Capacitance misses
     - 2
     - 0

The stack's read data no longer limits setup. The worst setup path is
``rast_ready`` to ``u_merge.read_room[0]`` (+0.091 ns), and ``rast_ready``
to the banks' ``B_REN`` has +0.371 ns. Two hold misses are left: a bank's
write data into ``u_bank3.u_hi/A_DIN[30]`` at the slow corner (-0.08 ns,
against the macro's 0.98 ns hold time and a macro clock 0.58 ns later than
the register's), and ``rast_ready`` into ``u_bank2.u_hi/B_REN`` at the fast
corner (-0.05 ns).

The first repair round, rejected
--------------------------------

The round resized 118 cells and put 11 buffers on slew misses, resized 2
for setup, inserted 130 hold buffers and routed 2,800 nets again; three
antenna rounds took 138 violations to 0. Extracted, it lost 0.5 ns of setup
on ``rast_ready`` to ``B_REN``, and the judge kept the round's start::

    rast_ready to B_REN setup slow        -0.409
    round not kept, worse in: setup wns slow 0.091 to -0.409; setup tns slow
    0.000 to -1.135; max capacitance violations 0 to 1

Hold repair had used the whole window of that path. It put delay cells on
the ``B_REN`` branches for the fast-corner miss, which its estimate said
would leave +0.003 ns of setup, and once routed they took 0.41 ns more.

The second repair round, rejected
---------------------------------

The round was run again with hold repair restricted to plain buffers (the
``sg13g2_dlygate4sd*`` cells dont-use for it) and a setup margin of 0.2 ns
(``REPAIR_HOLD_SETUP_MARGIN``, commit ``be183d7``), and the judge counting
slew and capacitance misses together (``d43c5fd``), because the first round
had cleared 86 of 95 slew misses and added one capacitance miss (0.33 pF on
a repair buffer's 0.30 pF output). It inserted 272 hold buffers, estimated
at +0.185 ns of setup on ``rast_ready`` to ``B_REN``, and three antenna
rounds took 136 violations to 0. Extracted, it was worse still::

    rast_ready to B_REN setup slow        -1.406
    max slew violations                       14
    max capacitance violations                 1
    round not kept, worse in: setup wns slow 0.091 to -1.406; setup tns slow
    0.000 to -2.930

The branch to ``u_bank2.u_hi/B_REN`` shows the cause. Of the four hold
buffers on it, one follows the branch buffer beside the pin
(``branch_25928769``) and three precede it. The first of those
(``hold32825``, ``sg13g2_buf_1``) sits beside the read enable's gate in the
centre channel at (1915, 695) um and drives the wire that runs round the
macro into the bank channel, where the pin lies at (1895, 552) um. The
estimate takes that wire straight across the macro. The fix, not yet made,
is to put the hold delay of the SRAM inputs after the branch buffer by hand
(``insert_buffer -load_pins`` at the pin) before hold repair runs, so that
no weak cell drives a net that crosses a macro.

The remaining slew misses of both rounds are the stack's inputs
``u_stack.u_hi/A_DIN[7:10]`` (up to 1.2 ns against 0.595 ns), whose nets
come from the walker north of the stack and run round ``u_stack.u_lo``, and
a repair buffer (``wire32608``) sized for a straight wire.

Neither round was kept, so r20's final database is its routed database
without repair (``make final FINAL_FROM=build/r20/5_2_repair.odb``, which is
the judged copy of ``5_route``). The second round of ``make repair`` was not
run, since it starts from the same database.

Sign-off
--------

``signoff run signoff/hornet_hex.toml -D build=build/r20 -j 11 --record``
on the final database. Setup passes at every corner in both modes, and so
do clocks (clock-pin slew, port skew), routing, IR drop, LVS, equivalence,
crossings, gate-level simulation, bench, coverage and mutants. Open::

    fail hold/func/slow_1p08V_125C: -0.055282 ns (at least 0),
      bank_a_write_data[254]$_DFF_P_/Q to u_bank3.u_hi/A_DIN[30]; 7 of 15983 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.081036 ns (at least 0),
      rast_ready to u_bank2.u_hi/B_REN; 12 of 15983 endpoints miss
    fail slew/func/slow_1p08V_125C: 99 pins over; worst _70275_/A2 1.586 ns (at most 1)
    fail nets: 131 nets break an antenna rule

The antenna check had no pending row when it ran, since the flow repairs
antennas only in the routed rounds; the row was added during the run.
The run ended::

    SIGNOFF FAIL hornet_hex (not signed off): 27 passed; failed: antenna;
    open: slack, electrical; not applicable: frozen, levels, faults, record

DRC (the kit's main decks, 0 violations), LVS and IR drop (0.57% at 70.1 mW)
pass. Setup's worst is +0.073 ns, the worst clock-pin slew 43.9 ps at the
typical corner (r19: 155.26 ps), clock skew 1.22 ns (r19: 0.84 ns).

At 7.2 ns, r20's final database reads -0.028 ns on 8 endpoints, -0.118 ns in
all (``make routed-timing``; r19 -0.445 ns on 10), the ECO's starting point
once the base revision is repaired.

The project's own checks on the final database pass: floorplan (52.84%,
die aspect 1.5002, 17 chains, longest 476), scan shift (17 chains, 7,711
flops, 957 shift cycles), four-state reset simulation (no unknown control
output) and the slow view against the block (748 slacks of 404 ports within
0.6 ps).
