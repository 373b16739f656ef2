r01: floorplan and power grid
=============================

The first floorplan of the full RTL fixed the outline method, the macro
array, the pins and the power grid. The figures below are those of the
reference run r10 (45,309 cells and 6,967 flops at synthesis).

Outline
-------

The core is sized from the netlist after scan replace, because the scan
flops are what gets placed:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area at synthesis
     - 663,989 um2
   * - Cell area after scan replace
     - 765,116 um2
   * - Macro area
     - 871,111 um2
   * - Core (3:2, 52%)
     - 2172.48 x 1447.74 um
   * - Die
     - 2192.64 x 1470.42 um
   * - Utilization
     - 52.02%

The core width is rounded to the 0.48 um site and the height to the
3.78 um row. The margin between die and core is 10.08 um in x (21 sites)
and 11.34 um in y (3 rows). There is no core ring, because the TopMetal1
straps are the block's supply pins and the chip's TopMetal2 joins them
directly. The margin only has to take the pin escapes and keep cells off
the block edge. It is a whole number of sites and rows, and also of the
0.48 um and 0.42 um track pitches, so tracks, rows and pins share one
grid.

Macros
------

.. list-table::
   :header-rows: 1

   * - Gap
     - Planned
     - Placed
     - Signals through its mouths
     - Tracks available
   * - Bank channel
     - 80 um
     - 78.49 um
     - about 150 a bank
     - 252 horizontal
   * - Stack channel
     - 80 um
     - 79.28 um
     - about 270, split over two ends
     - 255 horizontal at each end
   * - Centre channel
     - 160 um
     - 161.65 um
     - about 330
     - 520 horizontal
   * - Column gap
     - 80 um
     - 80.05 um
     - about 80 a bank
     - 200 vertical
   * - East strip
     - 60 um
     - 60.37 um
     - merger, skid and output flops
     -

A bank macro has 116 signal pins on nets and 252 tied. The nets that leave
a bank channel are the lane inputs to the write registers (64 data bits and
about 11 of band, valid and end), the 64 captured read bits and about 11
read address and control bits, so about 150. The tied pins get a tie cell
each beside the pin and never leave the channel. Horizontal capacity is
taken after the global-route adjustments: Metal3 at 0.42 um with half
its tracks free and Metal5 at 0.42 um with 85% free, so 3.2 tracks per um
of channel height. A 78.49 um channel then holds 252 tracks, and the mouth
needs 60% of them. The stack macros have 137 pins on nets each, and their
write data, read data, address and control (about 270 nets) leave through
both ends of the stack channel. The centre channel carries the read data
of banks 0 and 1 east (about 140), the lanes of banks 2 and 3 (about 150)
and the read control of banks 2 and 3 (about 40). The column gap carries
one bank's lanes at any cut, on Metal2 (35% free) and Metal4 (85% free),
2.5 tracks per um.

Every macro's lower edge lies on a row boundary and its x on the site grid
(run r04 shows why). The pin edge of an MX macro therefore falls inside a
row, which is cut. Placement blockages of 4 um run along each macro's three
edges without pins; the pin edges stay open to the channels.

Power grid
----------

The grid has three parts:

- Metal1 followpin rails, 0.44 um.
- TopMetal1 straps, vertical, 2.2 um wide, one VDD and one VSS in every
  151.2 um (40 rows), offset 37.8 um. They are the block's supply pins.
- Metal5 straps, horizontal, 1.6 um wide, over each macro only: every
  30 um over a bank macro and every 15 um over a stack macro. They cross
  the macros' vertical Metal4 bars (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
  join them and TopMetal1.

The rails join TopMetal1 through via stacks. A grid with 1.2 um Metal5
straps across the whole core every 75.6 um, joined to the rails, stops in
pdngen (tried again on the placed database of r06, its grid removed):

::

   [WARNING PDN-0178] Remaining channel (10.0800, 71.6000) - (2136.9600, 158.9800) on Metal1 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails in this kit, so the two never
overlap and no via can join them. Keeping Metal5 over the macros alone also
leaves it free for signals in every channel.

The macro strap pitch follows the bars. Over a bank macro ``VDD!`` runs
from 0 to 47 um and ``VDDARRAY!`` from 53.4 to 137 um; over a stack macro
from 0 to 38.8 um and from 45.5 to 64.4 um. A pitch no larger than the
shortest bar less one strap width (18.9 - 1.6 = 17.3 um) puts a strap of
each net over both parts in either orientation.

Static drop is estimated for 80 mW at 1.2 V spread over the core
(66.7 mA, 2.1e-8 A/um2):

.. list-table::
   :header-rows: 1

   * - Part
     - Drop
   * - Metal1 rail between TopMetal1 straps (0.31 ohm/um, 151.2 um span)
     - 0.14 mV
   * - Via stack Metal1 to TopMetal1 (about 18 ohm, 24 uA)
     - 0.43 mV
   * - TopMetal1 strap fed only at the die edges (9.5 mohm/um, 1448 um)
     - 8.0 mV
   * - Total, worst
     - 8.6 mV (0.7%)

The limit is 3% of each rail (36 mV). Fed at the chip's TopMetal2 straps
every 200 um instead of the die edges, the TopMetal1 part falls to
0.16 mV. The largest strap current (2.3 mA) is well under the 33 mA that the
TopMetal1 limit of 15 mA/um allows a 2.2 um strap. The via stacks under the TopMetal1 straps take about six
of every 157 vertical tracks on Metal2 and Metal4 (3.8%).

``check_power_grid`` passes on both nets at the floorplan:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The drop figures above are hand estimates. No IR analysis with a power
figure from the workload was run at this stage.
