Run r27: release run of 77c3c9f (base SIGNOFF FAIL, stopped in sign-off)
=========================================================================

r27 is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean
clone of commit ``77c3c9f`` (clock nets on Metal4 and Metal5, the
global-route clock arrival check at 1.0 ns), started at 15:58 UTC on
2026-12-22 in a clone beside the project's folder, so that the sign-off
compared the lock (``lock`` passed). The base sign-off had failed four
checks when the run was stopped at 19:00, 23 minutes into it, with
``drc`` and ``lvs`` still running and the ECO half in its first round, to
free the machine for trial r27b (below). There is no ``--record`` row and
no layout picture of r27 itself: its final database is its detailed route,
unrepaired. ``r27b_layout.png`` is the final database of trial r27b.

Stages
------

Synthesis gave ``1_synth.v`` SHA-256 ``b13cde4badf8...``, a netlist not
seen before (r27a, of the parent commit, gave ``97c0dbcc0d97...``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns)
   * - synthesis, floorplan, global placement
     - 164, 21, 424 s
     -
   * - placement
     - 136 s
     -
   * - clock tree
     - 248 s
     - setup +0.077 ns, hold +0.099 ns (fast), 0 slew, 1,809 hold cells
   * - global routing
     - 2,542 s
     - clock arrivals: largest rise +0.439 ns, none over 1.0 ns; overflow
       9 after the first route, 11 after the repairs; hold repair from -0.141 ns on 231
       endpoints, 84 buffers added (r26: 1,057 endpoints from -1.112 ns,
       about 1,300 cells); after it setup +0.118 ns, hold +0.100 ns (fast),
       5 slew pins; -0.158 ns on 21 endpoints at 7.2 ns
   * - detailed routing
     - 2,157 s
     - 25,908 violations after the first pass, 0 after the fifth;
       routed and extracted: setup +0.095 ns, hold -0.008 ns (slow) and
       -0.105 ns (fast), 72 slew pins, 0 capacitance pins
   * - routed round
     - 2,678 s, judge 125 s
     - 20 delay cells at SRAM inputs, 4 hold buffers, 4 route repeaters,
       884 nets routed again; extracted: hold +0.135 / +0.092 ns, 3 slew
       pins, but setup -0.489 ns on one endpoint; **not kept** ("worse in:
       setup wns slow 0.095 to -0.489")

The clock nets on Metal4 and Metal5 did what r26's record proposed:
global routing's hold repair met 231 endpoints with 84 buffers, and setup
held at +0.118 ns through global routing, against -2.501 ns in r26.

Sign-off, base revision (partial)
---------------------------------

Failed: ``antenna`` (156 nets, for example ``_03650_`` on Metal3 at
``place12066/A``, ratio 245.5 against 200), ``electrical`` (77 slew pins at
the slow corner, worst ``_70214_/B`` 1.46 ns), ``slack`` (hold -0.118 ns
at the fast corner and -0.074 ns at the typical, ``scan_in[12]`` to
``bank_a_write_data[134]`` SCD, 3 endpoints) and ``clocks`` (port skew on
``clk`` 0.543 ns against 0.5 ns: ``u_merge.state[3]`` at 2.962 ns against
a mean of 2.42 ns, 2 of 404 port registers over). Passed: lock, rebuilt,
design, size, structure, bench, equiv, crossings, coverage, placement,
grid, parasitics, gatesim, corners, power, macros, exceptions,
constrained, sdc, routing, rtl, ir; setup passed at every corner.
Not run to the end: drc, lvs, and the ECO revision.

Antennas, slew and hold are what the routed round repairs; they stand
because the judge kept the unrepaired detailed route.

Cause of the rejected round
---------------------------

Read from the round's candidate with its own extracted parasitics (a diagnosis script, not kept)::

  _75529_/Y (sg13g2_nand2_1)            0.004 pF          8.369
  place14561/X (sg13g2_buf_2)  3 loads  0.193 pF  0.619   8.895
  hold31737/X (sg13g2_buf_1)   2 loads  0.192 pF  1.211  10.007
  branch_25928821/X (sg13g2_buf_2)      0.005 pF  0.083  10.481
  hold31738/X (sg13g2_buf_1)            0.009 pF  0.070  10.632
  u_bank2.u_hi/B_REN                                      10.632
  slack -0.693 ns (the judge, loading in its own order, read -0.489 ns)

Before the round the same path read +0.24 ns: ``place14561`` drove the
whole 0.245 pF net to ``branch_25928821``. The round's hold repair (after
the SRAM-input delay cells) put ``hold31737``, the weakest plain buffer,
on that routed net, judged by wire-load estimates (EST-0027) that see no
wire, and it took over 0.19 pF of it. This is the class of r20's first
round (a delay cell on the same branch, ``doc/plan.rst``), which the flow
met by keeping delay cells out of that hold repair, but not plain
buffers on long nets.

Fix (commit ``45a9ea2``): while the round repairs hold, every signal net
whose pins span more than 200 um (``REPAIR_HOLD_MAX_SPAN``) is held
(dont touch), so that hold buffers go on short nets. Trial r27b below.

The port skew miss is the same register as r26's. Its capture clock runs
through ``clkbuf_2_2_1`` to ``clkbuf_3_4_1`` (nets of 0.25, 0.15 and
0.20 pF, 0.34, 0.23 and 0.27 ns) and ``clkbuf_7_78_0``, whose net to six
leaf buffers is 0.33 pF (``clkbuf_leaf_519`` 0.42 ns with its wire),
against about 0.05 pF and 0.12 ns for most branch stages: a long branch
to the merger's strip on the east edge. Not fixed; a proposal is in the
README's Status.

Trial r27b: the round again, with long nets held
------------------------------------------------

r27b runs ``make build/flow/5_2_repair.odb`` in a clone of ``45a9ea2`` on
r27's build (only the round and its judge run again, from r27's detailed
route and extraction). The round's hold repair held 6,635 nets and added
4 buffers (162 endpoints within the 0.1 ns margin, last
``bank_a_write_data[134]`` SCD at +0.001 ns).
The round routed 861 nets again (4 route repeaters, as in r27), took
2,994 s, and repaired antennas in three rounds (166, 5, 0 nets). Its judge
read, with the candidate's own extraction::

  5_2_repair extracted 7.5 ns
  setup wns slow                         0.191
  hold wns slow                          0.135
  hold wns fast                          0.018
  sram input hold fast                   0.101
  rast_ready to B_REN setup slow         0.191
  max slew violations                        0
  max capacitance violations                 0
  round kept

against +0.095 ns setup, -0.105 ns fast hold and 72 slew pins before the
round. The fast-corner hold margin is thin (+0.018 ns, the flow's own
figure; r20b's sign-off read 35 ps less fast hold than the flow on its
database, ``doc/plan.rst``, Wire estimates).

``make final`` wrote its GDS, and ``signoff run signoff/hornet_hex.toml
-D build=build/flow --only antenna,parasitics,slack,clocks,electrical,routing
-j 7`` (its own ``--out``) then gave, on r27b's final database::

  PASS  antenna      1 of 1 items passed, 106 s
  PASS  electrical   19 of 19 items passed, 228 s
  PASS  parasitics   3 of 3 items passed, 233 s
  PASS  slack        36 of 36 items passed, 234 s
  FAIL  clocks       15 of 16 items passed, 427 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.54559 ns (at most 0.5),
          u_merge.state[3]$_DFF_PN0_/CLK at 2.962, mean 2.416; 1 of 404 port
          registers over
  PASS  routing      6 of 6 items passed, 522 s
  figures: wire_length_um=4.0084e+06 period_ns=7.5 setup_slack_ns=0.20771
  hold_slack_ns=0.00778
  SIGNOFF FAIL hornet_hex (not signed off): 5 passed; failed: clocks

The other checks (DRC, LVS, IR drop, equivalence and the rest) were not
run on r27b, nor were the ECO rounds. r27b is not a clean-checkout run:
its stages up to detailed routing are r27's, from commit ``77c3c9f``.
Hold passes with +0.008 ns at sign-off, against the flow's +0.018 ns.

With the round's fix, port skew is the one class left among the checks
run; it is a property of the clock tree (above), and the next change
belongs at the tree stage.
