Trial r27c: clock buffers moved across a macro, judged at global routing
=========================================================================

r27c is a trial on r27's placement (``3_place.odb`` of the clean build of
commit ``77c3c9f``, ``runs/r27_release.rst``), made on 2026-12-22 to find
the cause of the port skew at ``u_merge.state[3]`` (r27 0.543 ns, trial
r27b 0.546 ns at sign-off, against the limit of 0.5 ns) and to judge its
fix at global routing. It is not a clean-checkout run, and nothing of it
was routed in detail.

Cause
-----

A diagnosis script (not kept) read r27b's final database with its
extracted parasitics of each corner (``5_2_repair_slow.spef``,
``5_2_repair_fast.spef``) and listed the registers on port paths: the
registers reached from an input port, or reaching an output port, through
combinational cells only, with ``clk``, ``rst_n``, ``ring_rst_n`` and the
``scan_`` ports left out. It found 372 such ``clk`` registers. Their clock
arrivals at the slow corner, without derates, against the mean of all
7,614 ``clk`` register clock pins (2.562 ns), ran from -0.213 to
+0.604 ns; the latest were ``u_merge.state[3]`` (+0.604),
``u_merge.state[1]`` (+0.518) and ``trap_error[1]`` (+0.337). The
sign-off's own figure on the same database was 0.546 ns (mean 2.416,
arrival 2.962 ns, with its derates and its own extraction).

The clock path of ``u_merge.state[3]``, as OpenSTA reported it on that
database (load, slew, delay, arrival; all buffers ``sg13g2_buf_16``)::

  0.247  0.095  0.137  1.384 ^ clkbuf_2_2_1_clk_regs/X
  0.148  0.078  0.335  1.719 ^ clkbuf_2_2_2_clk_regs/X
  0.193  0.081  0.224  1.943 ^ clkbuf_3_4_0_clk_regs/X
  0.037  0.043  0.268  2.211 ^ clkbuf_3_4_1_clk_regs/X
  ...
  0.340  0.107  0.140  2.741 ^ clkbuf_7_78_0_clk_regs/X
  0.038  0.052  0.422  3.163 ^ clkbuf_leaf_519_clk_regs/X

The other stages of the tree take 0.11 to 0.14 ns. The buffers' places
(lower left, um) against ``u_bank2.u_hi`` (x 1561.92 to 2264.75, y 551.88
to 688.85): ``clkbuf_2_2_1`` at y 778.68 above the macro,
``clkbuf_2_2_2`` at 536.76 below it, ``clkbuf_3_4_0`` at 695.52 above it,
``clkbuf_3_4_1`` at 536.76 below it, ``clkbuf_7_78_0`` at 536.76 below it,
and four of the six leaf buffers that ``clkbuf_7_78_0`` drives, among them
``clkbuf_leaf_519`` at 748.44, above it. The path crosses the macro four
times. The bank macros block Metal1 to Metal3 and most of Metal4, and
clock nets route on Metal4 and Metal5, so each crossing goes round the
macro; the nets that cross read 0.15 to 0.34 pF. The tree builder, which
the log shows using the 10 macros as blockages (``CTS-0201``), moves a
buffer whose branch point falls on a macro to the macro's nearest edge,
without regard to the side on which its loads lie. The tree stage's
placement estimate draws straight wires over the macro and put the same
372 registers within -0.08 to +0.15 ns of the mean.

Fix
---

``flow/clock_sides.tcl`` (commit ``e85385b``), run in the tree stage after
the leaf buffers for registers on trunk nets and before legalization:
each clock buffer within ``CLOCK_SIDE_DISTANCE`` (20 um) of a macro's
lower or upper edge, and within the macro's width, is moved to the other
edge when fewer of its wires then cross the macro. A wire is one to each
load, and the one from its driver; it crosses when its other end lies on
the far side of the same macro within the macro's width. Buffers are
taken deepest first, so that each is judged with its loads where they
stay.

Trial
-----

The tree stage of ``e85385b`` (``flow/cts.tcl``) was run on r27's
``3_place.odb`` in a build folder of its own. Then a diagnosis script
(not kept) routed each tree stage globally as ``flow/grt.tcl`` does
(layers, clock layers and adjustments), without any repair, and read the
clock arrivals with global-route parasitics, r27's tree stage and the
trial's in sessions of their own on 6 threads.

Tree stage log::

  cts: 17 registers on trunk nets given a leaf buffer (sg13g2_buf_4)
  clock sides: 24 clock buffers moved across a macro; wires across a
  macro from buffers at its edges, 145 before and 92 after

.. list-table:: Tree stage reports (flow, placement estimate, 7.5 ns)
   :header-rows: 1

   * - Figure
     - r27
     - r27c
   * - setup, slow
     - +0.077 ns
     - +0.260 ns
   * - hold, fast
     - +0.099 ns
     - +0.098 ns
   * - hold buffers
     - 1,809
     - 1,800
   * - setup at 7.2 ns, slow
     - -0.028 ns (1 endpoint)
     - +0.155 ns

.. list-table:: Clock arrivals at global routing, slow corner, no derates
   :header-rows: 1

   * - Figure
     - r27's tree
     - r27c's tree
   * - all 7,614 ``clk`` register pins: least, mean, largest
     - 2.282, 2.617, 3.004 ns
     - 2.261, 2.500, 2.880 ns
   * - 1st and 99th percentiles
     - 2.298, 2.978 ns
     - 2.278, 2.716 ns
   * - 372 port-path registers against the mean
     - -0.132 to +0.366 ns
     - -0.039 to +0.221 ns
   * - latest port-path register
     - ``u_merge.state[3]``, +0.366 ns
     - ``u_merge.state[3]``, +0.221 ns
   * - 50 macro clock pins: least, mean, largest
     - 2.472, 2.633, 2.776 ns
     - 2.446, 2.607, 2.745 ns
   * - rise of the 7,729 clock pins from the tree stage's placement
       estimate to global routing's: median, 99th percentile, largest
     - +0.020, +0.293, +0.440 ns
     - -0.050, +0.152, +0.335 ns

Reading
-------

On r27's routed and extracted database the latest port-path register read
+0.604 ns where global routing had read +0.366 ns, 1.65 times as much. The
fix took global routing's figure to +0.221 ns. Whether the extracted
figure falls below the limit is for the next clean run (r28) to show;
global routing's estimate of the clock nets still reads less than the
extraction. The tree's setup at the tree stage rose by 0.18 ns; that
figure moves from run to run with the tree, and is not read as a gain of
the fix. 92 wires still cross a macro from buffers at its edges, where a
buffer's loads lie on both sides.
