Hornet-HEX integration notes
============================

``hornet_hex`` is delivered as a hard block for IHP SG13G2: GDS, LEF abstract,
Liberty timing views at the slow, typical and fast corners, the routed
netlist, extracted parasitics and the SDC it was signed off with. The render
ASIC uses four copies, one per rasterizer channel. What is seen at the ports
and registers is specified in ``interface.rst``.

Revisions and outline
---------------------

The block has two revisions from the same RTL. The base revision is closed
at 7.5 ns. The ECO revision is the base revision's routed database taken to
7.2 ns by timing ECO rounds that only change cells' sizes or kinds
(``make eco``; five capture registers take the kit's scan flop with the
shorter setup time), so its
outline, pins, power grid, macros and clock tree are those of the base
revision. Which run and commit each revision's views come from is given
under Hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2376.00 x 1583.82 um (3,763,156 um\ :sup:`2`), aspect 1.5002, origin
       at the lower left corner
   * - Core
     - 2353.92 x 1568.70 um, from (11.04, 7.56) um
   * - Macros
     - eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (banks) and two
       ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (stack), inside the core
   * - Pin layers
     - Metal2 (north and south edges), Metal3 (east and west edges)
   * - Supply pins
     - TopMetal1 straps, see Power

Up to run r18 the die was 2374.08 x 1591.38 um. The pins moved with the die
edges, and the pin order view (``hornet_hex.pins``) gives their places now.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 7.5 ns in the base revision, 7.2 ns in the ECO revision. Clocks every
       core flop and all ten SRAM macros.
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``. Clocks the register ring node only.
   * - ``rst_n``
     - Core reset, active low. Asserts asynchronously and is released inside
       the block through a two-flop synchronizer, so its release needs no
       timing against ``clk``. It is also the AXI read port's ARESETn.
   * - ``ring_rst_n``
     - Ring reset, active low, handled the same way in the ``ring_clk``
       domain.

The two resets are independent. A reset of either side alone is safe in
mid-traffic, as ``interface.rst`` (Resets) describes.

AXI4 read port
--------------

The port is a read-only AXI4 manager with 32-bit addresses and 64-bit data.
It has no write channels and no ID, lock, QoS or region signals; tie those to
zero at the interconnect. Bursts are INCR, one to four beats, and never cross
a 32-byte boundary, and at most eight are outstanding.

The interconnect port of this channel must be reset with ``rst_n``, so that
no burst issued before a core reset returns data after it. The block does not
filter such beats.

The database of a channel lies in one 128 MiB region selected by
``DB_BASE[31:27]``. The fetch reads up to 256 bytes past the last word that
it uses, and past the word after an error, so every address up to 264 bytes
beyond the end of a list must answer
(with data or an error response). Error responses to words that are never
used are ignored.

Rasterizer port
---------------

The rasterizer's ``rast_ready`` may arrive as late as 65% of the ``clk``
period after the edge, because it comes straight from the rasterizer's FIFO
logic across the die. Inside the block it stops the bank read in the same
cycle, which leaves about 2.3 ns at 7.2 ns for the path from the east-edge
pin to the bank macros' ``B_REN`` pins. Outputs are launched from flops at the
east edge and budgeted at 65% of the period for the route to the rasterizer.

Command and register ring
-------------------------

The command port is budgeted at 40% of the ``clk`` period in both
directions, the ring ports at 50% of the ``ring_clk`` period.

The ring controller addresses this node by position (``hops``), keeps at most
one request outstanding on the ring, and must treat an error response as an
access that did not take effect. After a core reset it should expect error
responses until the core is ready, about 18 core cycles and three ring cycles
after ``rst_n`` rises.

Scan
----

Scan uses mux-D flops with asynchronous reset and integrated clock gates
whose test enable is ``scan_en``. In shift, ``scan_mode`` and ``scan_en`` are
high, both resets are held high, and both clocks run at 50 ns (20 MHz).
There are 17 chains. Chains 0 to 15 hold the ``clk`` flops, 475 or 476
each, and chain 16 the 97 ``ring_clk`` flops. Each chain's input and output
are the pins ``scan_in[i]`` and ``scan_out[i]`` on the south edge, and no
chain mixes the two clock domains. A full load takes 476 shift cycles. The
ends of chains 0 to 15 are timed against ``clk`` and those of chain 16
against ``ring_clk``, each with 40% of the period outside the block.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``cmd_*``, over the west half
   * - west
     - ``axi_*``
   * - east
     - ``rast_*``, centred
   * - south
     - ``ring_*``, ``scan_*``, and ``clk`` and ``rst_n`` at the centre

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and
the block's supply pins are its vertical TopMetal1 straps. TopMetal2 is left
free for the chip's horizontal supply straps.

Power
-----

The block has one supply, VDD and VSS at 1.2 V. Its supply pins are vertical
TopMetal1 straps, 2.2 um wide, one VDD and one VSS in every 151.2 um across
the whole width. The chip joins them from its own horizontal TopMetal2 straps,
which this block assumes at a pitch of 200 um for each net. The static drop
inside the block is held to 3% of each rail with the feed points at those
crossings, so the chip's own drop down to TopMetal2 must be budgeted on top
of it. If the chip's TopMetal2 pitch differs, the block's drop must be judged
again with the real crossings.

Standard cells are fed by Metal1 rails joined to TopMetal1 through via stacks.
The SRAM macros' supply bars (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined
by horizontal Metal5 straps over each macro. Metal5 carries no supply
elsewhere, so it is free for signals in the channels between macros.

Hand-off views
--------------

Every view is written from the final database by ``make final views``. The
layout is ``6_final.gds`` in the build folder, and the other views are placed
in its ``views`` folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``
     - Layout with top cell ``hornet_hex``, streamed by KLayout from the final
       DEF with the platform's layer map. The standard cells and the SRAM
       macros are the kit's own GDS, merged in unchanged.
   * - ``hornet_hex.lef``
     - Abstract with the block's size, pins and obstructions. Signal pins are
       on Metal2 and Metal3, and ``VDD`` and ``VSS`` are on the TopMetal1
       straps.
   * - ``hornet_hex.v``
     - Final netlist without filler cells, for gate-level simulation and
       equivalence checking.
   * - ``hornet_hex.sdc``
     - Constraints of the ``func`` mode as read for sign-off after the clock
       tree, written back by OpenSTA.
   * - ``hornet_hex_slow.spef``, ``hornet_hex_typ.spef``,
       ``hornet_hex_fast.spef``
     - Parasitics extracted by OpenRCX at maximum, nominal and minimum RC.
   * - ``hornet_hex.pins``
     - Pin order: the edge, order along the edge, layer and centre of every
       signal pin. Its committed copy is ``views/hornet_hex.pins``, and the
       sign-off compares it with the rebuilt one.
   * - ``hornet_hex_slow.lib``, ``hornet_hex_typ.lib``,
       ``hornet_hex_fast.lib``
     - Timing models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C) corners. The SRAM macros' fast view is
       characterized at -55 C.

The LEF abstract has no antenna values: it is written by OpenROAD's
``write_abstract_lef``, which gives the pins no gate or diffusion area (none
in r31's ``hornet_hex.lef``). The chip's antenna check
therefore does not see the gates behind the block's inputs or the drivers of
its outputs. The chip should put an antenna diode (``sg13g2_antennanp``)
beside each of the block's input pins and beside each of its own gates that a
block output drives, before global routing. Inside the block, the router's
antenna check and the sign-off's antenna check passed on r31.

In the SDC the port delays of each interface count from the clock pin of the
register nearest the mean clock arrival, chosen at the slow corner. The shift
mode is not written out, and its constraints are those of the committed SDC
with ``SDC_MODE`` set to ``shift``.

The platform's extraction rules hold one process corner, the nominal one. The
slow view scales its resistance and capacitance by 1.11, the typical view
keeps them, and the fast view scales them by 0.89.

The base revision's views are written by ``make views`` from run r31's
final database (a clean checkout of ``4179976``, ``runs/r31_release.rst``),
which is signed off (SIGNOFF PASS). The ECO revision's are written by
``make eco-final`` from the last ECO round on it, at 7.2 ns, also signed off (SIGNOFF PASS).
The ECO revision's outline, pins, pin order, supply grid, clock tree and port
budgets are the base's, and its clock arrivals equal the table below to
the picosecond.

.. list-table:: Clock arrival, mean over the port registers, r31
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - slow (1.08 V, 125 C)
     - 2.262 ns (spread 0.336 ns)
     - 0.433 ns
   * - typical (1.2 V, 25 C)
     - 1.466 ns (spread 0.237 ns)
     - 0.277 ns
   * - fast (1.32 V, -40 C)
     - 1.029 ns (spread 0.181 ns)
     - 0.191 ns

These come from the port-skew check of r31's base sign-off run (the mean over the
registers at the ports, and the largest distance of one from it). The port budgets in the SDC count
from these arrivals, and the Liberty views include them in every arc from
the clock pins.

Each timing model is written in a session of its own with only its corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output and would hide hold misses at the chip level. Clocks
are propagated, so every arc includes the block's clock tree from the ``clk``
or ``ring_clk`` pin. The models are written from the constraints above less
three kinds of settings. No port gets a driving cell, because the chip's own
cells drive the ports and ``write_timing_model`` would add that cell's delay
to every arc from the port. The clock uncertainty and the derates are left to
the chip's own timing, which applies them to the block's arcs. The models
hold the ``func`` mode only.

``make views-check`` compares the slow model with the block at the slow
corner (``flow/view_check.tcl``). OpenROAD times the final database with the
slow parasitics and the model constraints, and OpenSTA times the model as the
only cell of a generated wrapper whose ports connect one to one, with the
same constraints. For every input the check takes the worst setup and hold
slack of the paths from it, for every output those of the paths to it, per
clock, and it fails on a port or a slack that only one side has, or on a
difference above 5 ps. The table is ``reports/views_check_slow.rpt`` in the
build folder. Two settings are changed for the comparison. A port delay that
counts from a register's clock pin gets that pin's clock arrival in the block
instead, since the wrapper has no such pin. ``set_max_delay`` loses
``-ignore_clock_latency`` on both sides, because the model holds the capture
clock's latency inside its setup arcs, where the option cannot remove it. A
chip that bounds ``rst_n`` or ``ring_rst_n`` with ``-ignore_clock_latency``
against the models therefore reads the reset synchronizers' clock latency,
of the order of the mean arrivals in the table above, as extra slack. ``make views-check-selftest`` runs the check on the view, which
must pass, and on copies with one setup table or one clock-to-output table
shifted by 0.5 ns or one port renamed, which must fail.

r31's slow view passes the check with 748 slacks of 404 signal ports, the
worst difference 0.0005 ns at ``ring_out_data[13]`` setup. The ECO revision's passes it
with the same figure.
