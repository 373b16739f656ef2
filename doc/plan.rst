Hornet-HEX implementation plan
==============================

``hornet_hex`` is one channel of the mask-database hierarchy expander in the
render ASIC of a reticle-inspection tool. A swath-window command names a
window and a root cell. The block walks the compiled database over AXI4,
transforms and culls cell references, clips the leaf trapezoids at band
boundaries, sorts the pieces into band buckets and sends the window's pieces to
its rasterizer in ascending band order. It is built in IHP SG13G2 as one flat
level at a core clock of 7.5 ns, and the same netlist is then taken to 7.2 ns
by timing ECO on the routed database.

What is seen at the ports and registers is specified in ``interface.rst``.
This document gives the units, their pipelines and the signals between them,
then the memories, clocking, floorplan, power grid and timing budgets.

Units
-----

Data flows from the AXI4 port on the west edge to the rasterizer port on the
east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Sustained rate
   * - Record fetch
     - ``hx_fetch``
     - AXI4 read manager, up to 8 bursts outstanding; record FIFO of 32
       words in flops, written a word and read two words a cycle
     - one 64-bit word per cycle
   * - Hierarchy walker
     - ``hx_walker``
     - command port, stack machine over references and arrays, top frame in
       flops, 64 frames of 128 bits in the stack SRAMs
     - one descent every two cycles
   * - Transform and cull
     - ``hx_xform``
     - composes orientations and offsets, steps array pitches, compares boxes
       with the window, maps leaf trapezoids to the window
     - one array element culled per cycle
   * - Strip clipper
     - ``hx_clip``
     - four lanes; cuts a trapezoid at band boundaries, up to four pieces a
       cycle, culls pieces outside the window, steers each piece to its bank
     - one trapezoid per cycle when it spans four bands or fewer
   * - Buckets
     - ``hx_bucket``
     - four banks, bank = band mod 4; chunk allocation and the chunk tables;
       writes through port A
     - one piece per bank per cycle
   * - Merger
     - ``hx_merge``
     - reads the drained window's bands in ascending order through port B and
       drives the rasterizer port
     - one piece out per cycle
   * - Register ring
     - ``hx_ring``
     - ring node at 25 MHz; registers in the core domain behind a four-phase
       handshake
     -

The top ``hornet_hex`` only connects units and wrappers. Memories, clock gates
and synchronizers sit behind wrappers: ``hx_sram_stack`` (the two stack
macros), ``hx_sram_bank`` (the two macros of one bank), ``hx_clock_gate``
(``sg13g2_slgcp_1``), ``hx_sync`` (two-flop synchronizer) and
``hx_reset_sync`` (reset synchronizer with its scan bypass). ``hx_pkg`` holds
``BANDS`` and the other sizes.

Record fetch
------------

The fetch keeps one stream: the word address of its next burst, the bursts
outstanding (at most eight) and the words they will deliver. A burst is issued
when fewer than eight are outstanding and the FIFO has room for every word
held or outstanding plus the new burst, so the FIFO never overflows and
``axi_rready`` stays high. The words held or outstanding are counted in a
register of their own rather than summed each cycle. Bursts run to the next
four-word boundary, so none crosses a 32-byte line.

The walker starts a new stream with ``fetch_start`` and a pointer. The FIFO is
emptied, every burst outstanding is marked to be discarded, and the new
stream's first burst is issued in the next cycle. An empty FIFO has room for
any burst, so the room check looks at the running stream only and
``fetch_start`` does not pass through it. The new stream's pointer is stored as
given and moves past the first burst in the next cycle, while the address
channel still holds that burst. Beats of discarded bursts still retire their
burst and free their room. ``fetch_stop`` ends the stream in the same way
without starting another.

Each FIFO word carries a bad bit, set from ``axi_rresp[1]``. The two oldest
words are held in head registers and presented to the walker with their valid
and bad bits, and the walker takes zero, one or two of them each cycle. The
walker's state says whether it takes two words or one when they are present,
and each eighth of the two head registers forms its own take from that and a
copy of the fill levels that it shares with one other eighth, so no select
drives more than 17 flops. The
third and fourth oldest words, which refill the head registers, are read from
the entries through one-hot row selects that are registered a cycle ahead, so
the read is an and-or of flops with no decode in front of it. The selects for
a take of none, one and two words are all made from the read index, and the
take picks one of them. The FIFO entries are clocked through
``hx_clock_gate``, one gate for each entry.

Hierarchy walker and transform
------------------------------

The top frame lives in flops: the pointer of the next record of the current
list, the composed orientation and offset of the current cell, the level, and
for an array the element position. With it the walker keeps the window's
ranges in the frame's own axes (see `Window ranges`_). A push writes the
previous top frame to both stack macros at the current level in one cycle. A
pop reads both macros, and the data is taken into a staging register at their
DOUT pins. The orientation is taken there twice more, once for each axis of
the restored ranges, and the pop's load has a copy for each axis too.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 23:0
     - return pointer: the record after a single reference, or the array
       record itself
   * - 26:24
     - composed orientation of the cell
   * - 50:27
     - composed offset x
   * - 74:51
     - composed offset y
   * - 75
     - the returned-to list is done (the reference had ``last`` set)
   * - 76
     - the frame is inside an array
   * - 88:77
     - next element column
   * - 100:89
     - next element row
   * - 127:101
     - zero

A new top frame takes its orientation at its decision and its offset and
ranges a cycle later. A descent, a return from the staging register and the
window start each leave the frame's offset in the element registers, and a
record read in the cycle after the decision takes its parent's offset from
there directly. The offset and window edges that the ranges are made from are
registered with every element tested, every return and the window start, so
the ranges load through one add.

A single reference takes two cycles, and this loop is not pipelined further.
The first cycle works from the record alone for the cull. The box is scaled,
mapped by the reference's orientation and offset by the reference's offset,
which gives the child's reach, its low and high extent on each axis of the
parent. The same cycle composes the child's orientation and window offset from
the parent's. Each scaled box field is both added to and subtracted from the
reference's offset, and the child's window offset is made as the parent's
offset plus and minus the moved reference offset. The flips and the order of
the fields then only pick among the sums. The second cycle compares the
registered reach with the frame's ranges, two compares for each side, and
selects the next state. The decision
drives only the state, the stack port, the seek, the frame's orientation and a
few flags. The record's results load in every cycle of the record state,
because nothing reads them there, and the last load is the record taken. A
child whose list starts at the word after the reference needs no new stream,
so a chain of such references descends once every two cycles.

An array record is set up once. The raw pitches, the counts and the parent's
orientation are stored, and the first element's reach and offset, made in the
record cycle, are kept as the base. Each element then takes one cycle, in which
it is compared and the position steps to the next element whatever the result.
The reach on the parent's x axis moves by the column pitch, or returns to the
base at the end of a row, when the reach on y moves by the row pitch. The
child's window offset moves by the pitches mapped by the parent's orientation.
The element under test is kept in the element registers for a descent or a
leaf, and after a leaf the walker resumes at the element already stepped to.
An element that passes is walked after a push that stores the next element's
position. On the return, the array record is read again, the column and row
products are built in the parent's axes with a shift-and-add multiply, and
they are added to the base reach and, mapped by the parent's orientation, to
the base offset. The reach adds take their step from a register, which holds
the pitches and is loaded with the products by the last step of the multiply,
so the rebuild's control reaches only their enables. The rebuild flags and
the parent's swap are kept once for each axis, and the frame's swap is kept
once more for each axis of the compose.

A leaf reads its leaf record, starts a stream at the chosen slicing and then
maps one trapezoid a cycle. The slicing's fields are flipped in x and in y as
the leaf's orientation says, from flips registered while the leaf record is
read, and the element's offset is added a cycle later. Each side edge is one
add of the flipped field and the height, the negated height or zero, with the
negation's one as the carry in. The mapped trapezoid goes to the clipper,
which can hold it back with ``trap_ready`` when a trapezoid spans more than
four bands. The walker's output and skid registers are split into four groups
(``xl``, ``xr``, ``yb`` and the rest), each with its own copies of the output
and skid valid flags and its own ``trap_ready`` flop in the clipper.

Words are taken as soon as they are present. A fault ends the walk and stops
the stream, so the take does not wait for the record's fields or bad bits.
The walk ends when the root list is done, or at the first error. The walker
then sends the end marker with the window's error flags down the clipper
lanes, stops the fetch, and is idle once the bucket reports the marker at the
bank registers.

The command registers follow ``cmd_data`` while ``cmd_ready`` is high and hold
the accepted command from then on, because nothing reads them between
windows. The band height is decoded from the port in the same way. The
effective top ``win_ye`` is formed in the cycle after the check, and the root
frame's ranges two cycles later, long before the first record arrives. The
command check takes one subtract for each axis. A width from 1 to 131072
leaves bits 24:17 of the width less one at zero, and a height above zero
leaves the sign of the height less one clear. Each subtract is split, and the
carry of its low part (17 bits of the width, 12 of the height) is registered
from the port with the command, so the check state adds only the high parts.

Window ranges
~~~~~~~~~~~~~

The cull compares the child's reach with ranges that belong to the top frame,
so that no add feeds the compare. Let the frame's orientation map its axis to
window axis ``w`` with flip ``f``, let ``t`` be the frame's offset on ``w``,
and let ``lo`` and ``hi`` be the window's edges on ``w`` (``x0`` and ``x1``,
or ``y0`` and ``ye``). A reach from ``L`` to ``H`` lands on the window from
``t + L`` to ``t + H``, or from ``t - H`` to ``t - L`` when flipped, modulo
2\ :sup:`24`. With ``u`` equal to ``t`` when flipped and to ``~t`` otherwise,
and every value taken as unsigned modulo 2\ :sup:`24`, the two tests of the
specification on that axis hold exactly when ``L`` lies in the circular range
from ``u ^ 2^23`` (excluded) to ``u + m`` (included) and ``H`` lies in the
circular range from ``u + n + 1`` (excluded) to ``u ^ 2^23`` (included). Here
``m`` is ``hi``, or ``~lo`` when flipped, and ``n`` is ``lo``, or ``~hi`` when
flipped. The point ``u ^ 2^23`` is where the window coordinate wraps.

.. list-table::
   :header-rows: 1

   * - Range
     - Ends
     - Ordered when ``u`` < 2\ :sup:`23`
     - Ordered when ``u`` >= 2\ :sup:`23`
   * - low side
     - ``u ^ 2^23``, ``u + m``
     - no carry out of ``u + m``, and ``m`` > 2\ :sup:`23`
     - no carry out of ``u + m``, or ``m`` > 2\ :sup:`23`
   * - high side
     - ``u + n + 1``, ``u ^ 2^23``
     - carry out of ``u + n + 1``, or ``n`` < 2\ :sup:`23` - 1
     - carry out of ``u + n + 1``, and ``n`` < 2\ :sup:`23` - 1

Each range is stored as its two ends and an ordered bit, which is set when the
first end is below the second. A value lies in an ordered range when it is
above the first end and not above the second, and in any other range when
either holds. The ordered bit comes from the carry of the add that makes the
range, as the table gives, so the ranges load in one cycle. A valid command
never gives an empty range. A descent, a return and the window start load the
six ends and four bits together.

Strip clipper
-------------

The clipper has four stages:

1. The trapezoid's first and last band, from ``(yb - y0) >> band_shift`` and
   ``(yb + h - 1 - y0) >> band_shift``, limited to bands 0 to ``BANDS - 1``.
   A trapezoid of more than four bands stays here one more cycle for each
   further four.
2. For lane ``k``, band ``first + 4·g + k`` in group ``g``: the band's bottom
   and top, and the piece's bottom and top y. Each lane is worked out by the
   bank that its band lands on (``band mod 4``), so the lanes leave this
   stage in bank order.
3. The 45-degree x of both sides at the piece's bottom and top, the piece's
   box test against the window, and the rasterizer word.
4. The pieces, in the output registers of their banks.

The four pieces of one cycle always land in four different banks. The end
marker follows the window's last pieces down the stages.

The clipper keeps its own copies of the window parameters and derives from
them, in register steps, the offset of the window's top row
(``ye - y0 - 1``), the band that holds it, the offset of that band's top
edge, the steps of one to four bands and the masks of the 11-bit fields.
They settle four cycles after the command is accepted, long before the
window's first trapezoid, which needs a leaf record and a trapezoid word read
over AXI. A trapezoid's last row lies in the window's top band or below when
its offset is below that band's top edge.

Stage 1 holds the bottom of the group's first band less the trapezoid's
bottom, so each rise of stage 2 is a sum with a band step and needs no
shifter. Each bank's lane, and whether it takes the trapezoid's first piece,
are registered with stage 1, together with a copy of the number of bands
left. Whether stage 1 holds in the next cycle is also decided a cycle ahead,
and stage 1 registers whether the trapezoid's bottom lies below ``win_ye`` so
that the decision needs no compare. It is kept in four flops for
``trap_ready``, one for each of the walker's output groups, and in seven
copies for the held registers.

Buckets
-------

Each bank has a register stage in its channel for the piece from the clipper,
then the allocation: the band's newest chunk and fill count, and the bank's
next free chunk, are read and updated in one cycle, and the port-A write
(``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``) is registered. The address is
``{window half, chunk[3:0], entry[2:0]}``, where the half is the window's
parity. The chunk tables (head chunk and piece count of every band, and the
next-chunk pointer of every chunk) are held in flops for both halves.

The allocation decides from flops that hold, for each band of the filling
window, the low three bits of its count and whether it has a piece yet. The
full counts are only read to write them back incremented. The bank register
holds the piece's band as a one-hot choice among the bank's bands. A
next-chunk pointer is written one cycle after its allocation, from
registers. The merger follows a pointer no earlier than seven reads into the
drain, so it never sees the late write.

The half flags would each drive several hundred table multiplexers, so the
bucket keeps copies of them: one fill half flag for each band, and a drain
half flag for each band and for each bank. The copies of ``drain_half`` turn
over with ``drain_done``, as the merger's flag does.

For each band of the half that is drained after the clock edge, the bucket
registers whether the band has a piece and whether it has exactly one, from
the next state of the counts. These flags go to the merger as
``drain_occupied`` and ``drain_single``. ``drain_full`` is registered in the
same way from the next value of ``half_full`` for that half, so the merger's
plan starts from flops rather than from the table multiplexers.

The end marker reaching the bank registers completes the window's fill. One
cycle later, when the marker enters the port-A write stage and every write of
the window is at the macro pins, ``fill_done`` is raised. The half is then
full, with the window's error flags and overflow flag, until the merger has
sent the window's end transfer.

Merger
------

The merger drains one window at a time, in command order, once its fill is
complete and the previous window's end transfer has been sent. While idle it
plans from the tables of the next half, so its first read issues in the cycle
in which that half becomes full. It walks the
bands in ascending order, skipping empty bands with no lost cycle, and each
band's chunks through the next-chunk pointers, and issues one port-B read a
cycle. The read control sits at the east end of the centre channel.

``rast_ready`` gates ``B_REN`` and the read pointer in the same cycle. A read
also issues without it while the output register, the skid and the reads in
flight hold fewer than three entries, so ``rast_valid`` never waits for
``rast_ready``. The data of every read issued lands in the DOUT capture flops a
cycle later, then in the output register or, if the output register is still
held, in a two-entry skid register beside it. The capture flops never see
``rast_ready``.

The band end, window end and empty flags are worked out when the read is
issued and travel with it.

While idle, the plan finds the first and second bands with pieces from
``drain_occupied`` and ``drain_single``. It holds the head chunk and piece
count of the next band with pieces in registers that are filled a cycle ahead,
so the step from one band to the next is a choice between registers. A chunk
is left at entry 7, at least seven reads after it was entered, so its
next-chunk pointer is looked up over three register steps. The bank of each
read is kept one-hot, in one copy for each byte of the data, to select among
the DOUT capture flops.

Apart from buffers, ``rast_ready`` reaches ``B_REN`` through one gate.
``B_MEN`` selects the bank of the read, and ``B_REN`` of each bank is
``rast_ready`` or the room condition, because the macro reads only when both
are high. The room condition is formed for the next cycle with and without
the output taken, and ``rast_ready`` chooses one at the room flops. The
merger keeps one room flop for itself and one for the read enable of each
bank. The queue's next state is formed with and without a read issued in the
same way. The output register is loaded in groups of four bits, each with its
own copy of the valid flag, and ``rast_ready`` selects at each flop between
the next item and the held value. The merger contains no kit cells. The flow
buffers the ``rast_ready`` port and repairs its fanout.

The push of a planned read loads about fifty plan registers. It is formed in
five copies, one for each group of plan registers. Each copy has its own
flops for the plan state, the idle state and the queue's room, and takes
``drain_full`` from the bucket.

Register ring
-------------

The ring node is in the ``ring_clk`` domain. It decodes runs, passes beats on,
and holds the request, address and write data of the access in flight. The
request crosses to the core through ``hx_sync``. In the cycle in which the core
sees the request, it copies the address, write flag and write data into core
registers, and in the next cycle it executes the access from them. The
crossing thus ends on plain registers, and the register decode starts from
core flops. The core then holds the read data and the error bit, and raises
the acknowledge, which crosses back through ``hx_sync``.

Once the access is complete the node waits for a cycle with no beat
arriving. If no beat leaves in it either, the header follows at once.
Otherwise the last beat of a run is leaving, and the node commits
(``NODE_COMMIT``): nothing is passed from that cycle, so the next output
cycle is idle, the header follows it, and a run that starts in the commit
cycle is discarded like any run that meets the response. Waiting for a cycle with no
beat in or out would never end while runs pass one idle cycle apart.

The request, address and write data registers have no reset. The request is
cleared when the node is in reset and the core is not ready, and otherwise
only by the protocol, so a ring reset alone lets an access in flight finish.
The core's read data hold register has no reset either, and is loaded only
when an access executes. The core's ready flag is reset with the core, set 16
cycles after the core reset is released, and crosses to the ring through
``hx_sync``. At the cycle the core becomes ready, a request that is already
high is answered with an error acknowledge and not executed.

Signals between units
---------------------

Window parameters (``win_x0``, ``win_x1``, ``win_y0``, ``win_ye``, all 24
bits, and ``win_shift``, 4 bits) are registered in the walker. They follow
``cmd_data`` while ``cmd_ready`` is high, so they hold the accepted command's
values from the cycle after acceptance until ``cmd_ready`` rises again. No
command is accepted while the previous window's end marker is still in the
clipper, so the clipper never sees them change under a window.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``fetch_start``
     - 1
     - walker
     - fetch
     - start a new stream at ``fetch_pointer``
   * - ``fetch_stop``
     - 1
     - walker
     - fetch
     - end the stream
   * - ``fetch_pointer``
     - 24
     - walker
     - fetch
     - word pointer of the new stream
   * - ``db_base``
     - 5
     - walker
     - fetch
     - address bits 31:27 of the window
   * - ``record_valid``
     - 2
     - fetch
     - walker
     - the oldest (bit 0) and second-oldest (bit 1) FIFO words are present
   * - ``record_word0``, ``record_word1``
     - 64
     - fetch
     - walker
     - the two oldest FIFO words
   * - ``record_bad``
     - 2
     - fetch
     - walker
     - their bad bits
   * - ``take_pair``, ``take_single``
     - 1, 1
     - walker
     - fetch
     - the walker takes two words, or one word, this cycle if they are
       present
   * - ``stack_enable``, ``stack_write``
     - 1
     - walker
     - stack
     - macro enable and write
   * - ``stack_address``
     - 6
     - walker
     - stack
     - frame address
   * - ``stack_write_data``, ``stack_read_data``
     - 128
     - walker, stack
     - stack, walker
     - frame
   * - ``trap_valid``, ``trap_ready``
     - 1, 4
     - walker, clip
     - clip, walker
     - mapped trapezoid handshake, with one ``trap_ready`` copy for each of
       the walker's output groups
   * - ``trap_end``
     - 1
     - walker
     - clip
     - the beat is the window's end marker, with ``trap_error``
   * - ``trap_error``
     - 5
     - walker
     - clip
     - error flags of the window (bit 1, overflow, is added by the bucket)
   * - ``trap_xl``, ``trap_xr``, ``trap_yb``
     - 24
     - walker
     - clip
     - bottom-left x, bottom-right x, bottom y in window coordinates
   * - ``trap_height``
     - 11
     - walker
     - clip
     - height
   * - ``trap_dl``, ``trap_dr``
     - 2
     - walker
     - clip
     - slopes, 2'b00, 2'b01 or 2'b11
   * - ``piece_valid``
     - 4
     - clip
     - bucket
     - one per bank
   * - ``piece_band``
     - 4 x 5
     - clip
     - bucket
     - band of each bank's piece
   * - ``piece_data``
     - 4 x 64
     - clip
     - bucket
     - rasterizer word of each bank's piece
   * - ``piece_end``, ``piece_error``
     - 1, 5
     - clip
     - bucket
     - end marker and its flags, after the window's last pieces
   * - ``fill_ready``
     - 1
     - bucket
     - walker
     - the half that the next window fills is free
   * - ``fill_done``
     - 1
     - bucket
     - walker
     - the end marker has passed the port-A write registers
   * - ``drain_full``
     - 1
     - bucket
     - merge
     - the half that ``drain_half`` names is filled and not yet drained
   * - ``half_error``
     - 2 x 5
     - bucket
     - merge
     - the window flags of each half, overflow included
   * - ``drop_count``
     - 3
     - bucket
     - ring
     - pieces dropped this cycle, 0 to 4
   * - ``bank_a_*``
     - per bank
     - bucket
     - bank
     - ``men``, ``wen``, ``address`` (8), ``write_data`` (64)
   * - ``bank_b_*``
     - per bank
     - merge
     - bank
     - ``men``, ``ren``, ``address`` (8)
   * - ``bank_b_read_data``
     - 4 x 64
     - bank
     - merge
     - DOUT of port B
   * - ``drain_half``
     - 1
     - merge
     - bucket
     - the half being drained
   * - ``drain_count``, ``drain_head``
     - per band
     - bucket
     - merge
     - piece count (8 bits) and head chunk (4 bits) of each band of the
       drained half
   * - ``drain_occupied``, ``drain_single``
     - per band
     - bucket
     - merge
     - the band of the drained half has a piece, or exactly one, in flops
   * - ``drain_next``
     - 4 x 16 x 4
     - bucket
     - merge
     - next-chunk pointer of every chunk of the drained half
   * - ``drain_done``
     - 1
     - merge
     - bucket
     - the drained window's end transfer has been sent, and ``drain_half``
       turns over at the end of this cycle
   * - ``window_done``, ``window_error``
     - 1, 5
     - merge
     - ring
     - a window's end transfer was sent, with its flags
   * - ``command_accepted``, ``walking``
     - 1
     - walker
     - ring
     - for ``STATUS``
   * - ``core_rst_n``, ``ring_rst_n_sync``
     - 1
     - reset sync
     - units
     - synchronized resets

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_stack/u_lo``, ``u_stack/u_hi``
     - RM_IHPSG13_1P_64x64_c2_bm_bist (784.48 x 64.36 um)
     - stack frame bits 63:0 and 127:64
   * - ``u_bank0/u_lo`` to ``u_bank3/u_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - bucket entry bits 31:0 and 63:32

The ten macros cover 0.871 mm\ :sup:`2`. Their signal pins lie on the bottom
edge on Metal2, and they block Metal1 to Metal4, so a macro's channel is
entered only at its two ends. BIST inputs are tied inactive and ``A_DLY`` and
``B_DLY`` are tied high, as the datasheet asks. Both ports of the two-port
macro are clocked by ``clk``.

The slow Liberty gives 5.15 ns (single port) and 5.25 ns (two port) from clock
to DOUT, so read data is captured by flops at the DOUT pins with no logic in
between and used a cycle later. Input hold at the slow corner is up to 1.0 ns
on ``A_DIN``, more than a flop's clock-to-output, so the SRAM inputs get hold
delay from the flow, sized at the slow corner and checked at the fast one.

Port A of every bank macro writes and port B reads. The address MSB is the
window parity, so one window fills one half of each bank while the previous
one drains from the other, and the two ports never meet on one address.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 7.5 ns, 7.2 ns in the ECO revision
     - core, all units and macros
   * - ``ring_clk``
     - 40 ns
     - ring node, asynchronous to ``clk``

Setup uncertainty is 0.225 ns (3% of 7.5 ns, kept in the ECO revision), hold
uncertainty 50 ps, and derates 5% early and late on cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 7.5 ns, ``ring_clk`` 40 ns
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - both 50 ns

Capture runs at the functional clock and is timed in ``func``. Scan uses
mux-D flops with asynchronous reset. With ``scan_mode`` high each reset
synchronizer passes its raw reset pin, so no scan flop drives a reset while
the chains shift. Chains never mix the two domains and end on no
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and maps it flat to the kit's cells.
ABC maps for delay against the 7.2 ns period with ``map -B 0.9`` (r13), and
the adders use Kogge-Stone carry trees. Register arrays become one flop per
word before the generic synthesis runs. Otherwise Yosys merges an array's
write ports into wider words, as it did with the bucket's ``band_tail``
(four 4-bit words into one of 16 bits), and the flops are named after the
wide words, so that the sign-off's RTL match pairs them with the wrong RTL
registers (r14).

Synthesis repeats since ``8b0920c``. Before it, syntheses of one commit
with equal inputs gave several netlists (ten in r25 gave four; four at the
start of r29 gave three). They differed only in which tie cell and which
port buffer drove which net (``u_merge.next_item`` and its neighbours), but
the cells' names then changed global placement and everything after it, so
that each clean run placed and routed a new netlist. The ties and port
buffers are now named after the net that they drive (``rename -wire`` with
the suffixes ``_tiehi``, ``_tielo`` and ``_buf``), and slang parses in one
thread; eight syntheses of ``8b0920c`` then gave one netlist
(``1_synth.v`` SHA-256 ``dc5fc2f7063a...``). One parser thread alone had
not been enough (one of eight syntheses differed), and 8,888 ties that
drive nets with generated names keep generated names; no variation among
those was seen.

Size
----

The specification asks for about 32,000 standard cells as placed, and the
sign-off's limits take that as the planned size. The size check allows 1.5
times as many logic cells and flops at synthesis, buffers and ties aside,
which is 48,000. The netlist of ``d17a83c`` has 43,007 (52,014 cells in all),
so it passes. As placed, with ``BANDS`` = 8, the lowest accepted value, the
block has about twice the specification's count:

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - After global routing (r19)
   * - Combinational logic
     - 35,352
     - 35,442
   * - Flops (scan flops after the floorplan)
     - 7,711
     - 7,711
   * - Ties
     - 8,932
     - 8,911
   * - Clock tree, clock gates included
     - 32
     - 1,911
   * - Hold buffers
     - 0
     - 2,318
   * - Repair and port buffers
     - 75
     - 8,074
   * - SRAM input branch buffers
     - 0
     - 506
   * - Total
     - 52,070
     - 64,873

Logic and flops alone (43,063) are a third above the plan's 32,000, which
assumed 4,500 cells for ties, the clock tree and hold delay together. The
ties are the largest single excess. Every flop has a reset pin, so each flop
without a reset takes a tie, and so does every unused macro input (2,449 of
them). Sharing one tie among up to eight pins would remove about 7,900
cells. That is area recovery for a later revision and is not done. The
counts come from ``flow/cell_count.tcl``, which sorts the cells by the names
that each step gives them.

Floorplan
---------

The outline is a rectangle of aspect 3:2 at 52% utilization, where
utilization is the standard-cell area plus the macro area over the core area,
with the cells counted on the routed database without fillers. The outline
is frozen with the RTL. Run r12 on the RTL before the last timing changes
had 978,453 um\ :sup:`2` of cells after the clock tree, and the change to
the delay-oriented mapping and a setup margin of 0.3 ns added about 6% at
placement (run r13). With an expected 1,050,000 um\ :sup:`2` of
routed cells and 871,111 um\ :sup:`2` of macros the core is 2353.92 x
1568.70 um (aspect 1.5006). The width is a whole number of 0.48 um sites
and the height of 3.78 um rows. The die, which is the outline that the chip
receives, is 3:2 as well: margins of 11.04 um in x (23 sites) and 7.56 um in
y (two rows) give 2376.00 x 1583.82 um, aspect 1.5002 and 3,763,156
um\ :sup:`2`. The core's origin must lie on the site and row grid, so the
margins are whole sites and rows. The margins hold only the pin escapes,
because the TopMetal1 straps are the supply pins and no core ring is
needed. Up to run r18 the die was 2374.08 x 1591.38 um (aspect 1.492),
because its two margins, 10.08 and 11.34 um, differed. Before the freeze the core was sized from the cell
area after scan replace (run r01: 2126.88 x 1417.50 um).

The ten macros block Metal1 to Metal4 and have every signal pin on one long
edge, so each pair faces across a channel that is entered only at its ends:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width
     - Nets through it
     - Horizontal or vertical tracks
   * - Bank channel, between the two macros of a bank
     - 80 um
     - about 150 a bank (lane data and control in, read data and address out)
     - 252
   * - Centre channel, between the bank rows
     - 200 um
     - about 330 (read data of banks 0 and 1, lanes and read control of
       banks 2 and 3)
     - 520
   * - Column gap, between the bank columns
     - 140 um
     - about 80 a bank
     - 200
   * - Stack channel
     - 80 um
     - about 270, over both ends
     - 255 at each end
   * - East strip, beside the rasterizer pins
     - 100 um
     - merger, skid and output flops
     -

A channel's tracks are taken after the global-route adjustments: 3.2
horizontal tracks per um on Metal3 and Metal5, 2.5 vertical per um on Metal2
and Metal4. Each channel then needs 40% to 65% of its tracks at its mouth.
The bank array (about 1550 x 870 um) lies against the east edge, banks 1 and
3 north of the centre channel and banks 0 and 2 south of it. The stack pair
runs along the south edge of the west half. The registers at the macro pins
are placed in their channels before global placement (run r08), so that the
lanes and read data enter and leave by the channel ends. These are the
register that alone drives a macro input and every register that is an only
load of a macro output, up to four a pin. The stack's orientation bits are
captured three times, once for the staging register and once for each
axis, and until r20 these copies were placed with the walker, so that the
read data crossed the die through seven repeaters (-0.131 ns in r19).

Pins are placed by edge: ``cmd_*`` north over the west half, ``axi_*`` west,
``rast_*`` east at the centre, ``ring_*`` and ``scan_*`` south, and ``clk``
and ``rst_n`` at the centre of the south edge. Signals use Metal2 to Metal5.

Placement
---------

The merger's registers, and every register at the end of a path from
``rast_ready``, are placed before global placement at the east end of the
centre channel, beside the ``rast_*`` pins, and held there through it
(``flow/regions.tcl``). They are found by query, spread evenly over the
channel's rows from the east edge inwards, over an area that they fill to
30%, and released before legalization. The registers at the bank pins stay
in their channels. Left free (r17), the placer put some of the merger's
registers west of the east bank column, and ``rast_ready``, which has only
35% of the period inside the block, reached ``u_merge.read_room[1]``
through nine wire buffers. The only long branches of ``rast_ready`` are
then the read enables of the eight bank macros. A placement region
(``dbRegion``) was tried first, but the global placer counted more fixed
cell area inside it than the region holds and diverged (GPL-0305).

Global placement runs twice, once without the pins and once after they are
placed. The second run is timing-driven, with the scaled wire estimates,
and routability-driven. Placement then repairs slew, capacitance and setup
with a setup margin of 0.3 ns.

Each SRAM input on a net that has other loads gets a buffer of its own
(``sg13g2_buf_2``) beside the macro pin before hold repair
(``flow/branches.tcl``). Hold repair puts its delay on the driver of the
endpoint's net, so with the macro pin alone on that net the delay goes on
the short branch to the pin, and the other loads of the shared net keep
their setup time. In r16 a delay cell on ``rast_ready`` drove the read
enables of several banks (0.20 pF with 1.26 ns of slew) and made the worst
extracted path. Later setup repairs run with ``-skip_buffer_removal`` so
that the branch buffers stay; ``dont_touch`` on them made hold repair fail
on the nets that drive them (RSZ-3009). Each stage lists every hold buffer
that lies on a path with less than 0.5 ns of setup slack
(``reports/*_hold_buffers.rpt``).

Hold is repaired with a margin of 0.1 ns at both corners. The 7.2 ns ECO
upsizes cells on setup paths, and a path that shares its start with a
short path can lose up to about two cell delays at the fast corner (30 to
50 ps each); r16's margin of 0.03 ns left +0.016 ns at sign-off. In r19 the flow
read +0.100 ns at the fast corner and the sign-off +0.034 ns. Most of that
difference came from the order in which the flow read constraints and
parasitics. The port budgets take the registers' mean clock arrival when
the SDC is read, and the flow read it before any parasitics, so the inputs'
minimum delays counted from an unloaded tree. With the parasitics read
first, from global routing on, the flow reads +0.054 ns on r19's final
database, 20 ps above the sign-off.

Power grid
----------

Metal1 followpin rails (0.44 um) feed the cells. TopMetal1 straps, vertical,
2.2 um wide, one VDD and one VSS in every 151.2 um, are the block's supply
pins, and the rails join them through via stacks. Rows that the macros cut
off from the regular straps (the column gap, the east strip and the gap
west of the stack pair) get a full-height strap of each net that they lack,
placed where it lies farthest from the other straps. In r14 these rows had
only the short straps that ``pdngen`` adds between macros, which reach no
feed point, and the static drop there was 4.05% on VDD and 3.83% on VSS. Horizontal Metal5 straps,
1.6 um wide, run over each macro only, every 30 um over a bank macro and every
15 um over a stack macro, across the macros' vertical Metal4 supply bars, and
join them to TopMetal1. The Metal5 pitch is below the shortest bar less one
strap, so every bar gets a strap in either orientation. Metal5 runs parallel
to the Metal1 rails in this kit, so it cannot join them, and it is left free
for signals in the channels.

For 80 mW at 1.2 V over the core, the hand estimate of static drop is 0.14 mV
along a rail between straps, 0.43 mV in a via stack and 0.16 mV along a
TopMetal1 strap fed at the chip's TopMetal2 straps every 200 um, so about
0.7 mV (0.06%) against the 3% limit (36 mV); fed only at the die edges the
strap part would be 8 mV. The largest strap current (2.3 mA) is far below
the 33 mA that TopMetal1 allows a 2.2 um strap. These are estimates until the
IR analysis runs on the workload's power.

Scan chains
-----------

The floorplan stage replaces every flop by ``sg13g2_sdfrbpq_1`` and joins
its scan enable to ``scan_en``. The chains are stitched after global
placement, when the flops have their places. Each flop's clock is traced to
its port through the clock gates, so that the ``clk`` flops form 16 chains and
the ``ring_clk`` flops the seventeenth. The ``clk`` flops are sorted by x and cut
into 16 columns of equal count, one for each chain. A chain runs north
through the west half of its column and back south through the east half, so
both of its ends lie near the scan pins on the south edge. A buffer drives
each ``scan_out`` from the last flop, in place of the tie that held it low in
the netlist. A chain never ends on a synchronizer's first stage, because the
crossing check would read that as an unsynchronized path to a port.

``SCAN_CHAINS`` is 17 because the ``clk`` flops outgrew 15 chains of 512
while the last timing changes went in. With 7,479 ``clk`` flops, as in the
first stitched run, 15 chains would hold 498 or 499 flops each, too close to
the limit. The chain lengths are written to
``reports/scan_chains.rpt`` and checked again on the routed database.

Clock tree
----------

The tree is built after placement with clusters of at most eight sinks,
because the kit's fanout limit of 8 binds clock nets as well, and with trunk
buffers at least every 100 um. ``sg13g2_buf_16`` drives the root, and
``sg13g2_buf_4`` to ``sg13g2_buf_16`` the branches. The tree builder gives
the SRAM clock pins and the clock gates a tree of their own and balances its
latency against the registers' tree with delay buffers. A register that
the builder leaves on a trunk net, beside the next level's buffers, gets a
leaf buffer (``sg13g2_buf_4``) of its own beside it. r19's tree had 27 such
registers, fed a level early by trunk wires up to 530 um long, and one of
them (``stack_enable``, in the stack channel, fed round the upper stack
macro) missed the 150 ps clock-pin slew at the typical corner. The tree builder
also moves a buffer whose branch point falls on a macro to the macro's
nearest edge, whichever side its loads lie on. In r27 the clock path of
``u_merge.state[3]``, in the channel between ``u_bank2.u_hi`` and
``u_bank3.u_lo``, crossed ``u_bank2.u_hi`` four times; the banks block
Metal1 to Metal3 and most of Metal4, so each crossing was routed round the
macro (nets of 0.15 to 0.34 pF), and the register's extracted arrival was
0.60 ns over the registers' mean at the slow corner (port skew 0.546 ns at
sign-off, against its 0.5 ns). Since commit ``e85385b`` each clock buffer
within ``CLOCK_SIDE_DISTANCE`` (20 um) of a macro's lower or upper edge is
moved to the other edge when fewer of its wires then cross the macro, the
deepest buffers first (``flow/clock_sides.tcl``). On r27's placement this
moved 24 buffers and cut the wires that cross a macro from buffers at its
edges from 145 to 92. Global routing of the two tree stages (clock nets only
read, no repair; diagnosis scripts, not kept) gave: all registers' clock
arrivals at the slow corner 2.28 to 3.00 ns (mean 2.62) before and 2.26 to
2.88 ns (mean 2.50) after; the 372 registers on port paths from -0.13 to
+0.37 ns of the mean before and -0.04 to +0.22 ns after, with
``u_merge.state[3]`` still the latest. The move does not remove a
crossing where a buffer's loads lie on both sides of a macro, and the tree
builder places its branch points by the sinks alone. The bank macros'
Metal4 obstructions are full-height bars 3.9 um wide every 8.84 um, joined
by horizontal bars, and Metal5 runs across, so no clock wire within the
specification's top layer (Metal5) crosses a bank upright: each is routed
round the macro's end. On r28's tree at global routing, registers whose
clock path crosses no macro read a median of -0.05 ns and at most
+0.13 ns against the mean, those with one crossing +0.07 and +0.51 ns
(``runs/r28_release.rst``). Allowing clock nets on TopMetal1, which the
specification's top layer rules out and which was run as a diagnosis only,
narrowed the same tree's spread from 0.76 to 0.33 ns. Open: a tree that
brings the clock into each channel between macros along a corridor (the
west strip, the gap between the bank columns, the east strip) instead of
across a bank.

Since commit ``c3a24ea`` the global-route stage balances the port-path
registers of ``clk`` once the clock nets are routed
(``flow/port_clocks.tcl``): each register on a port path whose arrival at
the slow corner lies more than ``PORT_CLOCK_TARGET`` (0.25 ns) from the
mean of the clock's registers trades clock pins with the nearest register
off the port paths (within ``PORT_CLOCK_DISTANCE``, 40 um, else 80 or
120 um) that sits on a leaf of the same branch (below the same clock gate,
or below none) and arrives within 0.20 ns of the mean. Both leaves keep
their fanout, only the two leaf nets are routed again, and the repairs
after the step time the traded registers' paths. Port-path registers are
found through combinational cells from every port except the clocks, the
resets and the scan enables (404 registers). On r28's tree at global
routing one of them, ``u_clip.win_shift[0]``, read +0.520 ns over the mean
and no other more than +0.2 ns; trading it with ``piece_data[97]``,
20.5 um away, left the port-path registers within -0.085 to +0.226 ns of
the mean (trial r29a, ``runs/r29_release.rst``). On r29's tree global
routing put them within -0.059 to +0.197 ns, and the step traded none;
the detailed route then read up to +0.320 ns (the same scripts, extracted
parasitics). The step mends single late leaves; the corridor tree above
would mend the cause. The stage
reports give the worst clock-pin slew of the registers. The constraints are read again once the tree is
built, so that the port budgets count from the registers' mean clock
arrival, and setup and hold are then repaired at both corners with the scan
enable left free, which gives the shift paths their hold repair as well.

Routing
-------

Signals route on Metal2 to Metal5, and the detailed router reaches the cell
pins on Metal1 through vias. Clock nets route on Metal4 and Metal5
(``CLOCK_ROUTE_LAYERS``) since commit ``20ebd1a``: in r26 global routing took
``clknet_7_62_0_clk_regs``, whose driver stands below ``u_bank1.u_lo`` and
whose six leaf buffers stand above it, round the macro partly on Metal2
(2.5 ohm/um in the platform's values, against 0.63 on Metal4). Its estimate
read 0.61 pF and put those registers 1.5 ns late, and hold repair at global
routing then added about 1,300 delay cells that the extraction did not call
for (``runs/r26_release.rst``). The global-route stage now compares every
register and macro clock pin's arrival with the tree stage's placement
estimate before it repairs anything, writes the 20 largest rises to
``reports/5_1_grt_clock.rpt``, and stops when one rises by more than 1.0 ns
(``CLOCK_ARRIVAL_LIMIT``). On the tree stage of the first build of commit
``20ebd1a`` (run r27a, stopped at this check, which then had a limit of
0.5 ns), global routing with clock nets on Metal4 and Metal5 raised the
7,729 clock pins' arrivals by 0.06 ns at the median, 0.50 ns at the 99th
percentile and 0.63 ns at most (82 pins over 0.5 ns); on the same database
with clock nets on Metal2 to Metal5 the rises were 0.71, 1.59 and 1.81 ns.
On the clock path of the pin that rose most
(``u_clip.g_stage3[3].dr[1]``), three branch nets of the tree's second and
third levels grew from about 0.07 to 0.16 to 0.20 pF and the leaf's net
from 0.18 to 0.39 pF; which of these nets go round a macro was not read. The global router derates Metal2 and Metal3 by
30% and Metal4 and Metal5 by 10%. With Metal2 derated by 65%, as in r10 and
r11, global routing overflowed by 5,656 and 1,325 gcells, nearly all on nets
forced across the bank macros, which block Metal1 to Metal3 and most of
Metal4; with 30% it ends with 1 or 2 (r12, r14). Slew and capacitance,
setup and hold are repaired again with global-route parasitics, so that the
routed rounds are left a small remainder: slew and capacitance with the
routed rounds' 20% margins, setup with 0.1 ns. Only the nets that the
repairs and legalization touch are routed again. Filler cells without decap fill the
rows before detailed routing. Antennas are not repaired at global route,
because an antenna round there spent over 25 minutes in its incremental
route and then stopped on congestion (r14).

The routed database is then repaired with its own parasitics in one round
(``make repair``). The Makefile's round macro can chain more rounds, each
from the last, because a round can only estimate the nets that it changes
until they are routed again (r15: after one round 314 slow-corner slew
violations were left of 1,913); r20b's single round left no setup, hold,
slew, capacitance or antenna miss, so the flow runs one. Its router runs on
8 threads (``REPAIR_ROUTE_THREADS``), the detailed-route stage's on 12. Each corner is extracted in a session of its own, because OpenRCX leaves
wires behind that the detailed router rejects (DRT-1010, non-orthogonal
wire). The repair stage reads both files, removes the fillers, repairs slew
and capacitance, setup and hold, and legalizes the new and resized cells.
Every net whose pins changed or moved loses its wires, and an incremental
global route and a detailed route connect those nets again. Antennas are
repaired last, on the final wires, with ``sg13g2_antennanp`` diodes and a
detailed route for each round. The fillers come out for each round, because
the diodes cannot be legalized among them (DPL-0036 in r15), and
``repair_antennas`` runs with ``-allow_congestion``, as the incremental route
before it does: without it the guides that it saves are marked congested and
the detailed router refuses them (DRT-0352 in r16). Each round's slew and
capacitance repair keeps a 20% margin and its setup repair 0.1 ns.

A routed round sizes cells against the extracted wires, which stay in place,
but it judges each net that it creates with wire-load estimates (EST-0027).
In r16 the first round's repeaters on long nets were ``sg13g2_buf_1`` cells
that drove up to 0.525 pF once routed, and the slow corner went from -1.437
to -3.857 ns before the second round took it to -1.244 ns
(``runs/r16_routed.rst``). The routed rounds are therefore no substitute for
estimates that match the wires before routing.

A routed round therefore sizes first. It adds no repeaters for wire
length, and its setup repair only resizes cells, while slew and capacitance
misses may still get buffers. Each round writes a candidate database, which
is extracted at both corners and kept only if it has no more misses than
the round's start: setup at the slow corner (worst and total, within 5 ps,
counted only where they are negative), hold at either corner (likewise),
and slew and capacitance misses counted together, and antenna violations
(``flow/judge.tcl``). A round that is worse in one of these is still kept
when it leaves fewer of the five classes (setup, hold at the slow corner,
hold at the fast corner, slew and capacitance, antennas) failing than its
start (since commit ``aa4189d``). In r28 the round cleared 71 slew pins and
160 antenna nets and left one register input 6 ps short of hold at the fast
corner; the judge of that run kept the start, which then failed the
sign-off on slew, antennas and one hold endpoint (-0.0018 ns), and on the
same files the new rule keeps the
candidate (two failing classes to one) and still rejects it against a
start that fails none.
Otherwise the round's start goes on unchanged. r20b's round, which cleared
every hold, slew and capacitance miss and spent 33 ps of setup slack
(+0.091 to +0.058 ns), was first rejected by a 5 ps tolerance on the setup
slack itself; setup is now judged like hold.

The round's slew and capacitance repair may not use ``sg13g2_buf_1`` or
``sg13g2_buf_2`` (``REPAIR_DESIGN_DONT_USE``), because it places and sizes
its repeaters by straight-line estimates of the nets that it makes: in
r20b's first attempt an ``sg13g2_buf_1`` drove 520 um of routed wire
(1.59 ns, 0.34 pF) and setup fell to -0.277 ns, and three more drove the
stack's inputs round ``u_stack.u_lo`` (``runs/r20b_closure.rst``).

Nets between the bank channels and the centre channel go round the SRAM
rows, through the column gap or along the block's edges, and two kinds of
route there set a far-end slew that sizing cannot mend
(``flow/routes.tcl``, ``runs/r24_routes.rst``):

- A net that a round changes loses its wires, and the incremental global
  route lays it again among the routed wires of every other net. In r23's
  round it took ``_27812_`` and ``net14770`` round the block's east edge,
  from 463 to 2,362 um and from 749 to 2,738 um, and their far ends read up
  to 2.87 ns. A rerouted net whose new route is at least 300 um
  (``ROUTE_DETOUR_LENGTH``) and 1.5 times (``ROUTE_DETOUR_RATIO``) longer
  than its last is given back its last route's guides, where those still
  hold every pin of the net, and the detailed router lays it there. The ECO
  rounds do the same.
- A net can have a long route from global routing on: ``net14769`` ran
  2,530 um round the west bank column, and with an ``sg13g2_buf_8`` driving
  it its far end still read 1.58 ns (r23b). After the round's sizing, each
  net whose loads still miss the slew limit at the slow corner at the end
  of 400 um of route or more (``ROUTE_REPEATER_LENGTH``) gets an
  ``sg13g2_buf_8`` (``ROUTE_REPEATER``) for those loads, at the point of
  its guides nearest the route's middle that lies off the macros and their
  halo.

A second routed round of the same kind moves slew misses rather than
ending them, because every net that it changes is laid again among the
routed wires (trial r29b: 6 pins cleared, 9 new on rerouted nets). The
pins that the round leaves over their slew or capacitance limit are
therefore taken by a stage of their own, judged like the round
(``flow/slew_round.tcl``, ``5_3_slew``). A load at the end of a long route
gets a route repeater as above, another driver the next stronger cell of
its family, and a macro output, which cannot be sized, an
``sg13g2_buf_8`` at its pin that drives every load. Unchanged cells are
held, and only the nets of the new and resized cells are routed again. In
r30 the round left ``u_bank0.u_lo/B_DOUT[24]`` driving 94.5 fF against the
macro's 64 fF, and the stage's repeater there cleared it with 2 nets routed
again (trial r30a, ``runs/r30_release.rst``).

Hold in a routed round starts at the SRAM inputs: each input that misses
hold by more than 0.1 ns gets delay cells on the pin alone, beside it
(``flow/macro_hold.tcl``), so that the cell drives only the short wire to
the pin and the driver upstream keeps the long wire with one small load. In
r20's rounds hold repair had put its delay at the driver's end of the
``B_REN`` branches in the centre channel, and the weak cell there drove the
wire round the bank macro (setup -0.409 ns with delay cells, -1.406 ns with
plain buffers once routed). r20b's round put 78 delay cells at 78 pins.
The rest of hold repair uses plain buffers, not delay cells, and leaves
0.2 ns of setup slack on the paths that it delays. Since commit
``45a9ea2`` it may not buffer a net whose pins span more than 200 um
(``REPAIR_HOLD_MAX_SPAN``; such nets are held as dont touch while it runs):
in r27's round it put an ``sg13g2_buf_1`` on a routed 0.245 pF net on the
way from ``rast_ready`` to ``u_bank2.u_hi/B_REN``, judged without its wire,
and once routed and extracted that buffer drove 0.19 pF with 1.21 ns of
slew and the path read -0.49 ns (``runs/r27_release.rst``). A held net
can keep a hold miss: in r28's round ``u_bucket.channel_data[1][17]``, fed
straight from a flop whose clock is 0.43 ns earlier across a bank, was left
at -0.001 ns (-0.006 ns once extracted), and the judge then kept the
unrepaired detailed route. Hold repair therefore ends with the register
inputs that it left under its margin, each given a delay cell at the pin
as the SRAM inputs are (``repair_endpoint_hold``, ``flow/macro_hold.tcl``;
trial r28d in ``runs/r28_release.rst``). Placement, the tree and
global routing keep hold repair's own placement of the bulk delay: with
pin-side delay from placement on (r21), 2,354 delay cells stood at the
macros' pin edges and global routing overflowed in 691 gcells
(``runs/r21_placement.rst``).

Wire estimates
--------------

Placement, tree and global-route repair estimate wires with the platform's
layer and wire resistance and capacitance, set again for each corner with the
capacitance scaled to the extraction (``scale_wire_capacitance`` in
``flow/common.tcl``). On r15's routed database the nominal extraction read
1.2 times the placement estimate's wire capacitance over 624 sampled nets
(``WIRE_CAP_CORRELATION``), and the slow and fast extractions scale it by
1.11 and 0.89. Resistance was not compared and keeps the platform's values.
With the scaled estimates (r17) the routed database read -0.465 ns and 554
slew pins before any routed repair, against -1.437 ns and 1,754 with the
platform's (r16; ``runs/r17_correlation.rst``).

The flow's routed figures are OpenSTA's with the flow's own OpenRCX
extraction of each corner (``make routed-timing``). On r19's final database
they read -0.145 ns at the slow corner, -0.782 ns in all and 6 failing
endpoints, against the sign-off's -0.131 ns, -0.714 ns and the same 6
endpoints, and 20 slow-corner slew misses in both. Setup from the flow is
therefore about 15 ps pessimistic at this size. Along the flow, r19 read
+0.263 ns after the tree, -0.454 ns at global route and -0.291 ns once
routed and extracted, so the global-route estimate is about 0.16 ns
pessimistic and the tree's about 0.55 ns optimistic. On r20b's final
database the flow reads +0.058 ns of setup and +0.086 ns of hold at the
fast corner, against the sign-off's +0.042 and +0.051 ns (the sign-off's
worst hold is at ``u_bank1.u_hi/A_ADDR[5]``; the flow's endpoint was not
compared), so
there the flow was 16 ps optimistic in setup and 35 ps in fast hold; its
0.1 ns hold margin covers that.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers. At 7.2 ns
they leave inside the block:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside at 7.2 ns
   * - ``cmd_*``
     - 40%
     - 4.3 ns less uncertainty
   * - ``axi_*``
     - 45%
     - 4.0 ns less uncertainty
   * - ``rast_*`` outputs
     - 65%
     - 2.5 ns less uncertainty, from the output flops at the east edge
   * - ``rast_ready``
     - 65%
     - 2.3 ns to the bank macros' ``B_REN`` and the read pointer, over a
       route of up to 1.3 mm to the west column
   * - ``ring_*``
     - 50% of 40 ns
     - 20 ns less uncertainty

The core paths are pipelined for 7.2 ns from the start: SRAM read data goes
straight into capture flops (about 1.3 ns of room after the 5.25 ns access),
the descent loop is two cycles, the clipper has four stages, and lanes are
registered at the clipper's outputs and again in each bank channel.

Throughput figures
------------------

The testbench's workload run measures each sustained rate at the ports, over
a phase in which nothing but the unit under test limits it. The AXI slave
answers every burst after a fixed latency of ten cycles with ``axi_arready``
and ``axi_rvalid`` high, and ``rast_ready`` is high. In steady state the fetch
issues a burst only when the walker has taken the words that make room for it,
so the spacing of read bursts follows the rate at which records are used.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - FIGURE
     - Database and phase
     - Value
   * - ``cull_rate_pct``
     - The root list holds an array reference of 32 x 32 elements that all
       miss the window, then a single reference to a leaf inside the window,
       whose leaf record lies outside the stream. The phase runs from the R
       handshake of the array record's fourth word to the AR handshake of the
       burst that reads the leaf record.
     - 100 x 1024 / cycles
   * - ``descent_rate_pct``
     - A chain of 60 single references inside the window, each child's list at
       the word after its reference, starting on a four-word boundary, and a
       leaf at the bottom. The phase runs between the AR handshakes of the
       bursts that read chain words 32 and 96.
     - 100 x 2 x 32 / cycles
   * - ``bucket_rate_pct``
     - A leaf of 512 trapezoids of one to four bands each, its list starting
       on a four-word boundary. The phase runs between the AR handshakes of
       the bursts that read list words 64 and 448.
     - 100 x 384 / cycles
   * - ``out_rate_pct``
     - A window of at least 256 pieces over all bands, the previous window
       drained. The phase runs from the window's first transfer to its last.
     - 100 x transfers / (cycles + 1)
   * - ``band_latency_cycles``
     - The root list holds a single reference to a leaf with pieces in the
       window, then an array reference of 100 elements that all miss it, with
       ``last`` set. The leaf's records lie outside the root list's stream, so
       the return to the array starts a new stream and the walker waits for
       the array's words. The previous window has drained.
     - cycles from the R handshake of the array record's fourth word to the
       window's first transfer, less 100, less the walk-end latency ``D``

The walk-end latency ``D`` is fixed by the pipeline: the end marker of such a
window reaches the bank registers ``D + A`` cycles after the R handshake of the
fourth word of its final array record of ``A`` elements. ``D`` is 10 in this
revision: five cycles through the walker to the clipper's input, four clipper
stages and the bank register.
