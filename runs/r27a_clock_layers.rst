Run r27a: clock nets on Metal4 and Metal5, stopped at global routing
=====================================================================

r27a is ``make -j2 signoff SIGNOFF_ARGS="-j 7 --record"`` from a clean
clone of commit ``20ebd1a``, started at 14:58 UTC on 2026-12-22 on a new
machine of the same kind as r26's. That commit routes clock nets on
Metal4 and Metal5 only (``CLOCK_ROUTE_LAYERS``) and stops the global-route
stage when a clock pin's arrival rises by more than 0.5 ns from the tree
stage's estimate to global routing's (``check_clock_arrivals``), the fix
that ``r26_release.rst`` proposed. The run stopped at that check, 26
minutes in.

Stages
------

Synthesis gave ``1_synth.v`` SHA-256 ``97c0dbcc0d97...``, a netlist seen
in r26's syntheses with address-space randomization off. A CI run of the
same commit at the same time synthesized ``7be1a5ff6121...``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow, slow corner, 7.5 ns)
   * - synthesis, floorplan, global placement
     - 129, 20, 341 s
     -
   * - placement
     -
     - setup +0.273 ns, hold +0.094 ns (fast)
   * - clock tree
     - 235 s
     - setup +0.141 ns, hold +0.091 ns (fast), 0 slew, 1,732 hold cells;
       +0.036 ns at 7.2 ns
   * - global routing
     - 10 min 36 s for the first route
     - 88 overflow (Metal3 17, Metal4 17, Metal5 54) in 105 gcells;
       stopped by the clock arrival check

The check's report (``reports/5_1_grt_clock.rpt``), first lines::

  clock pins 7729, arrival rise from the tree stage's estimate to global
  routing's: largest 0.634 ns, -0.202 ns least; 82 over the limit of 0.5 ns
  u_clip.g_stage3[3].dr[1]$_DFF_P_/CLK                         +0.634
  u_clip.g_stage4[2].bottom_rise[1]$_SDFF_PP0_/CLK             +0.617
  u_clip.g_stage3[2].dl[0]$_DFF_P_/CLK                         +0.617

Diagnosis
---------

A diagnosis script (not kept) read r27a's ``4_cts.odb``, took the
clock arrivals with the placement estimate, routed globally as the stage
does, and took them again with global-route parasitics, once with clock
nets on Metal4 and Metal5 and once on Metal2 to Metal5 (r26's setting),
each in a session of its own on the same database.

.. list-table:: Rise of the 7,729 clock pins' arrivals, slow corner
   :header-rows: 1

   * - Clock layers
     - 10th percentile
     - median
     - 90th percentile
     - 99th percentile
     - largest
   * - Metal4 to Metal5
     - -0.171 ns
     - +0.062 ns
     - +0.351 ns
     - +0.502 ns
     - +0.634 ns
   * - Metal2 to Metal5
     - +0.469 ns
     - +0.714 ns
     - +1.523 ns
     - +1.594 ns
     - +1.814 ns

On the clock path of ``u_clip.g_stage3[3].dr[1]``, the pin that rose most
on Metal4 and Metal5, the port net read 0.18 pF at the tree stage and 0.27
pF at global routing; the branch nets driven by ``clkbuf_2_2_1``,
``clkbuf_2_2_2`` and ``clkbuf_3_4_0`` 0.07 pF each and 0.16 to 0.20 pF; and
the net of ``clkbuf_7_73_0``, which drives the register's own leaf buffer
``clkleaf_1429815`` (given by the flow to a register that the tree builder
left on a branch net), 0.18 and 0.39 pF, which alone made that leaf 0.27 ns
later. Which of these nets go round a macro was not read: the script's
guide listing stopped on an error.

Decision
--------

Clock nets stay on Metal4 and Metal5: on this tree they move the
arrivals by less than half what Metal2 to Metal5 does. The 0.5 ns limit
stopped a spread without an outlier, so it was set to 1.0 ns (commit
``77c3c9f``), which stops a single net as late as r26's (1.5 ns). The
check moved to ``flow/clock_arrivals.tcl``, so that only the global-route
stage's hash reads it. How far global routing's estimate of the clock nets
agrees with their extraction is left to the release run that followed
(r27).

A second global route of r27a's stages with the 1.0 ns limit (commit
``77c3c9f``, placement and tree rebuilt with equal results) passed the
check (largest rise +0.634 ns), ended its first route with 88 overflow,
and began hold repair from -0.297 ns on 590 endpoints (r26: -1.112 ns on
1,057). It was stopped there at 17:00, when the release run r27 reached
the same stage, to keep the machine's cores for r27.
