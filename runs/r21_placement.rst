Run r21: SRAM-input hold delay at the pins from placement on (stopped)
======================================================================

r21 took r20's synthesis, floorplan and global placement (``build/r21``,
copies with their stamps written again) and ran placement, the tree and
global routing with commit ``6df088e`` on 6 threads. Its one change to
those stages: ahead of each hold repair, every SRAM input that missed hold
by more than 0.1 ns got delay cells inserted on the pin alone, at the pin
(``flow/macro_hold.tcl``), so that no hold delay drives a wire round a
macro, which is what broke r20's routed rounds (``r20_closure.rst``).

Why it was tried
----------------

r20's placed database had hold delay ahead of the branch buffer of 412 of
its 535 SRAM inputs, and 436 after the tree (read from ``3_place.odb`` and
``4_cts.odb`` by walking each pin's buffer chain)::

    u_bank0.u_hi/A_DIN[16]: hold29244:sg13g2_dlygate4sd3_1:1 branch_128511:sg13g2_buf_2:1
      hold29243:sg13g2_dlygate4sd3_1:1 hold29925:sg13g2_dlygate4sd3_1:1

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - Placed: setup / hold fast, delay cells at SRAM pins
     - +0.273 / +0.094 ns, 788 hold buffers
     - +0.273 / +0.094 ns, 1,279 delay cells at the pins (4 rounds), 1,328 hold buffers in all
   * - After the tree: setup / hold fast, hold buffers
     - +0.141 / +0.091 ns, 1,732
     - +0.141 / +0.072 ns, 726 more at the pins, 2,786 in all
   * - Global route: overflow
     - 117 gcells
     - 691 gcells (largest 9 horizontal, 5 vertical)
   * - Global route: setup, slow
     - -0.223 ns, TNS -1.10, 7 endpoints
     - -2.184 ns, TNS -106.88, 178 endpoints
   * - Global route: hold slow / fast
     - +0.223 / -0.208 ns
     - -0.407 / -0.410 ns
   * - Global route: slew / capacitance misses
     - 11 / 0
     - 54 / 1
   * - Global route: hold buffers, under 0.5 ns of setup
     - 2,978, 91
     - 4,677, 206
   * - Global-route stage
     - 98 min
     - 130 min

Global routing's hold repair started at -0.944 ns on 1,119 endpoints (r20:
-0.758 ns on 993) and ended at -0.073 ns, short of its margin (RSZ-0064). At
global route 349 more delay cells went to the pins (six rounds, 4 pins
held by their setup slack).

Diagnosis
---------

Per pin, a chain of delay cells sized to each pin's need took 2,354 cells
where hold repair's own placement had shared its delay upstream of the
branches. They stood in rows along the macros' pin edges, in the bank
channels, and the congestion map after global routing
(``r21_congestion.png``, 95% usage and up) shows the hot gcells there, at
the west ends of the upper bank channel and along the lower ones. The
detours cost the setup paths that pass the channels, and the tree's wires
through them the hold of flop-to-flop paths.

Decision
--------

The run was stopped at the start of detailed routing, since it was far
from r20 at global route. Commit ``bf56a31`` keeps the pin-side delay for
the routed rounds and the ECO rounds, where few pins need it (78 in the
routed round of r20b, ``r20b_closure.rst``), and leaves placement, the tree
and global routing with hold repair's own placement as in r20.
