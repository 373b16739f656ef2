Run r19: routing, the judged repair round and sign-off
======================================================

r19 is the frozen RTL (``4dba3d4``) with the flow of commit ``d3e2cae`` up
to global routing (``r19_placement.rst``) and of commit ``a2bf31b`` from
detailed routing on, in ``build/r19``, on 6 threads (detailed routing 12).
Only the first routed repair round was run: the final stage read its
judged result (``make final FINAL_FROM=build/r19/5_2_repair.odb``), and the
second round, which ``make`` runs by default, was left out for time.

Detailed routing
----------------

Global routing ended with 27 overflowing gcells at the ends of the bank
channels, and detailed routing was started with them. It reached 0
violations in 20 rounds (75 minutes for the stage). From round 5 on, one Metal2 short
between the signal net ``net17060`` and the clock root's delay net
``delaynet_29_clk``, beside ``_76076_`` at (1438.5, 685.7) um, stayed for
fourteen rounds of about three minutes each before it cleared::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 19th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The routed rounds now cap the router at 20 rounds and route the nets of
any violation left by the previous route again from their guides
(``a2bf31b``), so that such a short cannot hold a round for hours.

Routed timing and the repair round
----------------------------------

OpenSTA with OpenRCX parasitics of each corner, func mode, scan enable
free.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 routed, before repair
     - r19 routed, before repair
     - r19 after the round (kept)
   * - Setup WNS, slow, 7.5 ns
     - -1.437
     - -0.291
     - -0.145
   * - Setup TNS, slow
     - -106.8
     - -3.455
     - -0.782
   * - Failing endpoints
     -
     - 24
     - 6
   * - Slew misses, slow
     - 1,754
     - 126
     - 20
   * - Capacitance misses
     -
     - 2
     - 0
   * - Hold WNS, slow / fast
     -
     - +0.115 / -0.053
     - +0.117 / +0.100
   * - Setup WNS at 7.2 ns
     - -1.544 (final)
     -
     - -0.445 (TNS -3.10, 10 endpoints)

The round (49 minutes) resized 154 cells for slew and 16 for setup, put 9 buffers on
slew misses, added 32 hold buffers, and routed 1,416 nets again. Two antenna
rounds took 136 violations to 1 and then 0. The judge kept it::

    round kept

The final database has 65,125 standard cells without fillers (1,069,070
um\ :sup:`2`) and ten macros, 52.54% of the core.

Failing paths
-------------

The six endpoints that miss at 7.5 ns are the walker's restore and staging
registers fed by the stack macro ``u_stack.u_lo``. Its read data arrives
5.57 ns after its clock and then crosses the die through seven
``sg13g2_buf_16`` repeaters (0.98 ns) to registers that were placed with
the walker, far from the stack pair on the south edge::

      5.57    8.32 ^ u_stack.u_lo/A_DOUT[25] (RM_IHPSG13_1P_64x64_c2_bm_bist)
      0.17    8.49 ^ wire30755/X (sg13g2_buf_8)
      ...
      0.15    9.28 ^ place16038/X (sg13g2_buf_16)
                9.30   data arrival time     -0.14 slack (VIOLATED)

These registers each take a read data bit that also feeds other loads, so
``flow/channels.tcl`` does not hold them at the stack's pins, as it does
the registers that alone capture a macro output. Sizing cannot close these
paths, since the repeaters are already the largest buffers.

The ``rast_ready`` paths now have +0.157 ns at 7.5 ns (+0.232 ns at 7.2 ns
on the same database) and to the banks' ``B_REN`` +0.312 ns. Each
``B_REN`` has its own branch buffer, and the hold delay sits behind it on
the branch::

    0.30    9.00 v branch_25928781/X (sg13g2_buf_2)
    0.64    9.64 v hold31643/X (sg13g2_dlygate4sd3_1)
    0.00    9.64 v u_bank2.u_hi/B_REN

The output registers of the ``rast_`` port, now beside the pins, need hold
delay against the input's minimum delay of zero, and one delay cell
(``hold31558``) still serves three of them on a shared net.
