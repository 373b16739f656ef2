Hornet-HEX interface
====================

``hornet_hex`` is one channel of the mask-database hierarchy expander. It
accepts a swath-window command, walks the compiled mask database in memory over
an AXI4 read port, and sends every trapezoid that meets the window to its
rasterizer, cut at band boundaries and sorted by band. Control and status
registers are reached over a register ring. This document gives what is seen at
the ports and in the registers. The reference model (``model/hx_model.py``)
follows it exactly.

All core ports are synchronous to the rising edge of ``clk``. The register ring
ports are synchronous to the rising edge of ``ring_clk``, which is
asynchronous to ``clk``. ``BANDS`` is the number of bands per window, set in
``hx_pkg`` (8 in this revision, chosen from the cell count; 8 to 24 in steps of four).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 7.5 ns (7.2 ns in the ECO revision)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion. It is also the AXI
       interface's ARESETn.
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_ready``
     - out
     - 1
     - Command ready
   * - ``cmd_data``
     - in
     - 128
     - Window command
   * - ``axi_arvalid``
     - out
     - 1
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - Read address ready
   * - ``axi_araddr``
     - out
     - 32
     - Byte address, always a multiple of 8
   * - ``axi_arlen``
     - out
     - 8
     - Burst length less one, 0 to 3
   * - ``axi_arsize``
     - out
     - 3
     - Always 3 (eight bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - Always 4'b0011 (normal, non-cacheable, bufferable)
   * - ``axi_arprot``
     - out
     - 3
     - Always 3'b000
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - Read data ready
   * - ``axi_rdata``
     - in
     - 64
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``rast_valid``
     - out
     - 1
     - Rasterizer transfer valid
   * - ``rast_ready``
     - in
     - 1
     - Rasterizer ready
   * - ``rast_data``
     - out
     - 64
     - Trapezoid piece
   * - ``rast_band``
     - out
     - 5
     - Band of the piece
   * - ``rast_band_end``
     - out
     - 1
     - Last piece of its band in this window
   * - ``rast_end``
     - out
     - 1
     - Last transfer of the window
   * - ``rast_empty``
     - out
     - 1
     - The transfer carries no piece (a window without pieces)
   * - ``rast_err``
     - out
     - 5
     - Window error flags, valid with ``rast_end``, zero otherwise
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 40 ns
   * - ``ring_rst_n``
     - in
     - 1
     - Register ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - 1
     - Ring beat valid from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - Ring beat from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - Ring beat valid to the next node
   * - ``ring_out_data``
     - out
     - 16
     - Ring beat to the next node
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - Scan chain outputs

Every output except ``scan_out`` and the constant AXI fields (``axi_arsize``,
``axi_arburst``, ``axi_arcache``, ``axi_arprot``) is driven by a flop. Every input except
``rast_ready``, ``scan_mode`` and the resets goes to flops. ``rast_ready``
also stops the bank read in the same cycle (see `Rasterizer port`_).

Coordinates
-----------

Database and window coordinates are 24-bit two's-complement integers in
database units. Sums that leave the 24-bit range wrap modulo 2\ :sup:`24`; a
database that needs them is outside this revision's range. The command
check's ``x1 - x0`` and the sum ``y0 + BANDS·H`` in ``ye`` are exact and do
not wrap. Cell-local
coordinates in a trapezoid record are 16-bit two's-complement integers.

An orientation is a 3-bit code ``{swap, flip_x, flip_y}``. It maps a point
``(x, y)`` by first exchanging x and y when ``swap`` is set, then negating x
when ``flip_x`` is set, then negating y when ``flip_y`` is set.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Maps (x, y) to
   * - 3'b000
     - R0
     - (x, y)
   * - 3'b110
     - R90
     - (-y, x)
   * - 3'b011
     - R180
     - (-x, -y)
   * - 3'b101
     - R270
     - (y, -x)
   * - 3'b001
     - MX
     - (x, -y)
   * - 3'b010
     - MY
     - (-x, y)
   * - 3'b100
     - MXR90
     - (y, x)
   * - 3'b111
     - MYR90
     - (-y, -x)

A transform is an orientation ``O`` and an offset ``t``, mapping ``p`` to
``O(p) + t``. When a child with orientation ``Oc`` and offset ``tc`` is placed
in a parent whose transform to the window is ``(Op, tp)``, the child's
transform to the window is ``(Op∘Oc, Op(tc) + tp)``. In codes, with the
parent's ``{wp, xp, yp}`` and the child's ``{wc, xc, yc}``, the composed code
is ``{wp ^ wc, xp ^ (wp ? yc : xc), yp ^ (wp ? xc : yc)}``.

Command
-------

A command is accepted in a cycle with ``cmd_valid`` and ``cmd_ready`` high.
Before then ``cmd_valid`` may fall and ``cmd_data`` may change; the command of
the accept cycle is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``x0``
     - Window left edge, inclusive
   * - 47:24
     - ``y0``
     - Window bottom edge, inclusive
   * - 71:48
     - ``x1``
     - Window right edge, exclusive
   * - 95:72
     - ``y1``
     - Window top edge, exclusive
   * - 119:96
     - ``root``
     - Word pointer of the root cell
   * - 123:120
     - ``band_shift``
     - Band height is 2\ :sup:`band_shift` units, 0 to 11
   * - 124
     - ``root_leaf``
     - The root is a leaf cell (``root`` points to its leaf record)
   * - 127:125
     - reserved
     - Written as zero, ignored

The root cell's transform is R0 with a zero offset, so window coordinates are
the root cell's own coordinates.

A command is in error when ``x1 <= x0``, ``y1 <= y0``, ``x1 - x0 > 131072``
or ``band_shift > 11``. Such a window walks nothing and ends at once with the
command error flag (one transfer, ``rast_empty`` set).

Bands
~~~~~

Band ``k`` (0 to ``BANDS - 1``) covers ``y0 + k·H <= y < y0 + (k + 1)·H``,
with ``H = 2^band_shift``. The effective top of the window is
``ye = min(y1, y0 + BANDS·H)``, so a window taller than ``BANDS`` bands is cut
at the top of band ``BANDS - 1``, and a window whose top falls inside a band
ends in a partial band. The effective window is
``x0 <= x < x1, y0 <= y < ye``.

Window flow
~~~~~~~~~~~

At most two windows are in flight: one being walked and one being drained to
the rasterizer. ``cmd_ready`` is high when the core is out of reset, no window
is being walked, and the bank halves that the next window fills have been
drained. A window's walk ends when its end marker has been written to the
bank registers. A command offered while two windows are in flight waits with
``cmd_ready`` low until the older one has sent its end transfer.

Windows are sent to the rasterizer in the order of their commands. Every
accepted command produces exactly one transfer with ``rast_end`` set.

Database records
----------------

The database is an array of 64-bit words. A pointer is a 24-bit word offset.
The word at pointer ``p`` is read from byte address
``{DB_BASE[31:27], p[23:0], 3'b000}`` (see `Registers`_).

A composite cell is a list of reference records in consecutive words. Each
record has a ``last`` bit; the record with ``last`` set ends the list. A leaf
cell is one leaf record that points to two lists of trapezoids.

Single reference (two words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:62
     - ``kind``
     - 2'b01
   * - 0
     - 61
     - ``last``
     - Last record of the list
   * - 0
     - 60
     - ``leaf``
     - The child is a leaf; ``child`` points to its leaf record
   * - 0
     - 59:57
     - ``orient``
     - Orientation of the child in the parent
   * - 0
     - 56:33
     - ``child``
     - Word pointer of the child's list or leaf record
   * - 0
     - 32:29
     - ``e``
     - Scale of the box fields, 0 to 15
   * - 0
     - 28:21
     - ``bx1``
     - Box right, signed, in units of 2\ :sup:`e`
   * - 0
     - 20:13
     - ``by1``
     - Box top, signed, in units of 2\ :sup:`e`
   * - 0
     - 12:0
     - reserved
     - Zero
   * - 1
     - 23:0
     - ``tx``
     - Child offset, x, in the parent, signed
   * - 1
     - 47:24
     - ``ty``
     - Child offset, y, in the parent, signed
   * - 1
     - 55:48
     - ``bx0``
     - Box left, signed, in units of 2\ :sup:`e`
   * - 1
     - 63:56
     - ``by0``
     - Box bottom, signed, in units of 2\ :sup:`e`

The box ``[bx0·2^e, bx1·2^e] × [by0·2^e, by1·2^e]`` is the child's bounding
box in the child's own coordinates, rounded outward to the grid 2\ :sup:`e`.

Array reference (four words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words 0 and 1 are laid out as a single reference, with ``kind`` = 2'b10.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 2
     - 23:0
     - ``px``
     - Column pitch, x, in the parent, signed
   * - 2
     - 47:24
     - ``py``
     - Row pitch, y, in the parent, signed
   * - 2
     - 63:48
     - reserved
     - Zero
   * - 3
     - 11:0
     - ``cols``
     - Number of columns less one
   * - 3
     - 23:12
     - ``rows``
     - Number of rows less one
   * - 3
     - 63:24
     - reserved
     - Zero

Element ``(i, j)`` (column ``i``, row ``j``) is the child placed at offset
``(tx + i·px, ty + j·py)`` in the parent with orientation ``orient``. Elements
are taken row by row from row 0, and column by column within a row from
column 0.

Record kinds 2'b00 and 2'b11 are reserved. Meeting one ends the window with
the format error flag.

Leaf record (one word)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``hlist``
     - Word pointer of the horizontal slicing
   * - 47:24
     - ``vlist``
     - Word pointer of the vertical slicing
   * - 48
     - ``hempty``
     - The horizontal slicing is empty
   * - 49
     - ``vempty``
     - The vertical slicing is empty
   * - 63:50
     - reserved
     - Zero

When the composed orientation of the leaf has ``swap`` clear, the walker reads
the horizontal slicing; when ``swap`` is set, it reads the vertical slicing.
Either way the pieces that reach the rasterizer have horizontal parallel edges.

Trapezoid (one word)
~~~~~~~~~~~~~~~~~~~~

A trapezoid in the horizontal slicing has horizontal bottom and top edges. Its
bottom edge runs from ``xl`` to ``xr`` at ``y = yb``, its top edge is at
``yb + h``, and its left and right sides move ``dl`` and ``dr`` units in x for
each unit in y.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``xl``
     - Bottom-left x, signed
   * - 31:16
     - ``xr``
     - Bottom-right x, signed
   * - 47:32
     - ``yb``
     - Bottom y, signed
   * - 58:48
     - ``h``
     - Height, 0 to 2047
   * - 59
     - ``last``
     - Last trapezoid of the list
   * - 61:60
     - ``dl``
     - Left side slope: 2'b00 vertical, 2'b01 +1, 2'b11 -1
   * - 63:62
     - ``dr``
     - Right side slope, coded as ``dl``

Slope code 2'b10 is reserved, read as vertical and sent to the rasterizer as
2'b00. A trapezoid with ``h = 0``
has no area and gives no piece.

A trapezoid in the vertical slicing is stored with x and y exchanged: the
fields hold the trapezoid's mirror image about the line ``x = y``, in the same
format. Its parallel edges are vertical in cell coordinates.

Walk
----

The walker starts at the root cell at level 0 with the identity transform. For
each record of a composite cell's list, in order, and for each element of an
array in element order, it forms the child's transform to the window and
maps the child's box by it. The composed orientation maps the box's two
corners; ``X0`` and ``X1`` are the smaller and larger of the mapped x
coordinates plus the offset's x, and ``Y0`` and ``Y1`` likewise in y. The child
passes the cull when the mapped box meets the effective window: ``X0 < x1``,
``X1 > x0``, ``Y0 < ye`` and ``Y1 > y0``. Sums are taken modulo 2\ :sup:`24`
and compared as signed numbers.

A child that passes is walked at once, depth first, at the parent's level plus
one. A child at level 65 or deeper is not walked: the window ends with the
depth error flag, and the walk stops there. Levels up to 64 are walked, so a
chain of 64 nested references ends in a leaf at level 64 without error.

A leaf is walked by reading its leaf record and then every trapezoid of the
chosen slicing, in list order, until the one with ``last`` set, unless the
slicing's empty bit is set. Each trapezoid is mapped to the window by the
leaf's composed transform. For a vertical slicing, the stored fields are
mapped by ``flip_x`` and ``flip_y`` alone and the offset added, which gives the
same trapezoid. A root that is a leaf (``root_leaf``) is walked the same way
at level 0.

The walk stops early on an error, and the window ends with the flags gathered
so far. Every piece of the trapezoids before the error is still sent, and a
bad trapezoid word gives no piece.

Pieces
~~~~~~

Each mapped trapezoid is cut at every band boundary ``y0 + k·H`` that crosses
it. The piece in band ``k`` spans ``max(yb, y0 + k·H) <= y < min(yb + h,
y0 + (k + 1)·H)``, and its bottom-left and bottom-right x are those of the
trapezoid's sides at the piece's bottom: ``xl + dl·(piece bottom - yb)``, and
likewise for ``xr``. A piece is kept when it lies in a band from 0 to
``BANDS - 1`` and its box meets the effective window. The box's x range runs
from the smaller of the piece's bottom-left and top-left x to the larger of
its bottom-right and top-right x, and the box meets the window when that range
starts below ``x1`` and ends above ``x0`` and the piece's y range starts below
``ye`` and ends above ``y0``.

Pieces are cut only at band boundaries: a kept piece that crosses the window's
left, right or top edge is sent whole. Pieces of one trapezoid go out in
ascending band order.

Buckets and drops
~~~~~~~~~~~~~~~~~

Band ``k`` belongs to bank ``k mod 4``. Each bank gives a window 128 entries,
handed out in 16 chunks of eight in the order that pieces arrive. A piece for
band ``k`` is stored in the band's newest chunk while that chunk has room;
otherwise a free chunk of the bank is given to the band; when the bank has no
free chunk left, the piece is dropped. A dropped piece is counted in
``DROPS`` and sets the window's overflow flag. Pieces arrive at a bank in walk
order, and the pieces of one trapezoid in ascending band order.

Each band of a bank can leave at most seven entries of its newest chunk
unused, so a bank is guaranteed ``128 - 7·(BANDS/4 - 1)`` pieces (121 at
``BANDS`` = 8) before any piece is dropped, and 128 pieces when all of them
fall into one band.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rast_err`` bit
     - Name
     - Set when
   * - 0
     - depth
     - A passing child would be walked at level 65 or deeper
   * - 1
     - overflow
     - At least one piece of the window was dropped
   * - 2
     - read
     - The walker used a record word whose read response was SLVERR or DECERR
   * - 3
     - format
     - The walker met a record of a reserved kind
   * - 4
     - command
     - The command is in error (see `Command`_)

Words that the fetch reads ahead and the walker never uses do not set the
read flag, whatever their response.

Rasterizer port
---------------

A transfer takes place in a cycle with ``rast_valid`` and ``rast_ready``
high. ``rast_valid`` stays high and the other outputs stay stable until the
transfer takes place. ``rast_valid`` does not wait for ``rast_ready``.

A window's pieces are sent band by band from band 0 upward; within a band they
keep walk order. ``rast_band`` gives each piece's band, and ``rast_band_end``
marks the last piece of each band that has pieces. Bands without pieces send
nothing. ``rast_end`` is set on the window's last piece, together with its
error flags in ``rast_err``. A window that has no piece sends one transfer
with ``rast_empty``, ``rast_end`` and ``rast_err`` set as found, and with
``rast_data``, ``rast_band`` and ``rast_band_end`` zero.

.. list-table::
   :header-rows: 1

   * - ``rast_data`` bits
     - Field
     - Meaning
   * - 18:0
     - ``xl``
     - Bottom-left x of the piece less ``x0``, signed
   * - 37:19
     - ``xr``
     - Bottom-right x of the piece less ``x0``, signed
   * - 48:38
     - ``y``
     - Bottom of the piece less the bottom of its band, 0 to 2047
   * - 59:49
     - ``h``
     - Height of the piece less one, 0 to 2047
   * - 61:60
     - ``dl``
     - Left side slope, as in the trapezoid record
   * - 63:62
     - ``dr``
     - Right side slope, as in the trapezoid record

A kept piece always fits these fields, because the window is at most 131072
units wide and a trapezoid at most 69,630 units.

``rast_ready`` arrives late in the cycle and stops the bank read in the same
cycle. The design keeps one transfer per cycle while ``rast_ready`` stays
high, and loses or repeats no piece for any pattern of ``rast_ready``.

AXI4 read port
--------------

The port is an AXI4 read-only manager with no ID, lock, QoS or region
signals; an interconnect that needs them ties them to zero. Every burst is
INCR with eight-byte beats, of one to four beats, and does not cross a
32-byte boundary. At most eight bursts are outstanding, and bursts return in
order.

``axi_rready`` is high whenever the core is out of reset. The fetch reads
ahead of the walker: it continues a stream of consecutive words and may read
up to 32 words (256 bytes) beyond the last word that the walker uses. When an
error stops the walk, the word after the one that stopped it counts as used.
Each time the walker needs a word that is not the next in the stream (the
root of a window, a child that does not follow its parent, a slicing list, a
return), the fetch starts a new stream at that word; data of the old stream that is still on its way is
discarded. Responses to words that are discarded or never used are ignored.
An OKAY or EXOKAY response is good; SLVERR and DECERR mark the word as bad.

``rst_n`` is the interface's ARESETn. The interconnect port of this channel
must be reset with it, so that no read issued before a reset returns data
after it.

Register ring
-------------

The ring carries packets from node to node. A packet is a run of three
consecutive beats with ``ring_in_valid`` high: a header and two data beats,
low half first. Runs are separated by at least one cycle with
``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 15:14
     - ``op``
     - 2'b01 read request, 2'b10 write request, 2'b11 response, 2'b00 other
   * - 13:8
     - ``hops``
     - Requests: nodes still to pass. Responses: bit 8 is the error bit,
       the rest zero
   * - 7:0
     - ``addr``
     - Register address

The node decides from the first beat of each run. A request with ``hops``
zero is for this node: the node takes the whole run off the ring, sends
nothing in its place, carries out the access in the core, and then sends a
response with the same ``addr``. A read response carries the register's value;
a write response and an error response carry zero. A request with ``hops``
not zero is passed on with ``hops`` less one in its header and its other beats
unchanged. Responses and runs with ``op`` 2'b00 are passed on unchanged. A
node passes each beat on one ``ring_clk`` cycle after it arrives. A run for
this node with fewer than three beats is discarded; beats past the third are
ignored.

The ring's controller keeps one request outstanding at a time. A request for
this node that arrives before the node has sent the response to its previous
request is discarded. Once the access is complete, the node sends its
response after the first cycle in which no beat arrives. Its header follows
at least one idle output cycle and leaves at most two cycles after that cycle.
A run whose first beat arrives in the cycle before the header leaves, or while
the response is sent, is discarded whole.

Registers
~~~~~~~~~

All registers are 32 bits, in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - ``{16'h4858, 8'h01, BANDS}``
     - Block identity, revision and bands per window
   * - 0x01
     - ``DB_BASE``
     - read, write
     - 0
     - Bits 31:27 give the top of every database address; other bits read
       as zero
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - Bits 1:0: windows in flight (accepted, end transfer not yet sent).
       Bit 2: a window is being walked
   * - 0x03
     - ``ERROR``
     - read, write one to clear
     - 0
     - Bits 4:0: the ``rast_err`` flags of every ended window, gathered
   * - 0x04
     - ``WINDOWS``
     - read
     - 0
     - Windows whose end transfer has been sent, modulo 2\ :sup:`32`
   * - 0x05
     - ``DROPS``
     - read, write clears
     - 0
     - Dropped pieces, saturating at 2\ :sup:`32` - 1

Other addresses answer with an error response, and writes to them change
nothing. Writes to read-only registers change nothing and answer without
error.

Where an access and the core meet on one register in the same cycle:

- A read returns the value held before that cycle's updates.
- ``ERROR``: a flag set by a window end in the same cycle as a clearing write
  stays set.
- ``DROPS``: a clearing write and drops in the same cycle leave the count of
  that cycle's drops.
- ``DB_BASE`` is taken by a window when its command is accepted; a write in
  that same cycle applies from the next command.
- ``ERROR`` and ``WINDOWS`` are updated in the cycle after the window's end
  transfer is sent, and ``DROPS`` in the cycle after the piece is dropped.

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. With ``scan_mode`` high, each synchronizer
passes its raw reset pin.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``cmd_ready``, ``axi_arvalid``, ``axi_rready`` and
``rast_valid`` are low, and every core register returns to its reset value.
Windows in flight are lost: no further transfer of them is sent. Bursts
outstanding at the reset are not expected back (see `AXI4 read port`_).

After release the core ignores ring requests for 16 cycles, and then tells
the ring node that it is ready. The ring node answers each request whose third beat arrives while the
core is in reset, or before the node has seen the core ready, with an error
response, and does not pass it to the core. When no beat arrives in the two
cycles after the request's third beat, the error response's header leaves
three ``ring_clk`` cycles after that beat.

A request that the node had already passed to the core when ``rst_n``
asserted ends with an error response, or, if the core had acknowledged it
before the reset, with its normal response. An error response here does not
say whether the access took effect before the reset; the reset then returned
every register to its reset value.

Ring reset alone
~~~~~~~~~~~~~~~~

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and arriving beats are
discarded. A request that the node had passed to the core completes in the
core once, but its response is not sent. No other core register changes.
The node leaves reset at the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises, through its synchronizer. A run whose first beat arrives
at or before that edge is discarded whole; a run whose first beat arrives at
the third edge or later is handled as usual. If the core has not yet finished
the access from before the reset, a new request waits for it.

Core clock, ring clock and scan
-------------------------------

``clk`` and ``ring_clk`` are unrelated. The register handshake between them is
a four-phase request and acknowledge with two-flop synchronizers. ``scan_mode``
and ``scan_en`` must be low in functional operation. In scan shift both clocks
run at 50 ns, ``scan_mode`` and ``scan_en`` are high, and both resets are held
high.
