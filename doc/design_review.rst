Plan review
===========

The plan was reviewed before design work by working concrete cases through
it, and every fault that a case could show was fixed in the plan. A second
reading of the plan and requirements later found six more cases (C1 to C6),
which were settled in the specification before the RTL was written.

Each row names the failing case, its severity, the fix, and the testbench run
or flow run that covers it. Bench runs are named by their plusargs
(``verification.rst``); flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Metal5 is horizontal and TopMetal1 vertical in the technology LEF, and
       the macros' supply pins are vertical Metal4 bars. Vertical Metal5
       straps would run beside the bars and join none, and horizontal
       TopMetal1 pins would run beside the chip's horizontal TopMetal2, so
       the feed points would not exist.
     - serious
     - Horizontal Metal5 straps across the macro bars, vertical TopMetal1
       straps as the block's supply pins, feed points at the crossings with
       the chip's TopMetal2.
     - check_power_grid at the floorplan (``runs/``); in the first whole
       sign-off run (r14) grid passes and the static drop at the feed points
       is 4.05% on VDD and 3.83% on VSS against 3%, where the east strip and
       the column gap lack a strap of one net
   * - R2
     - A reference with box, offset, orientation and pointer needs three
       words, so one word a cycle gives one descent in three cycles, and a
       32-word FIFO holds only about ten references.
     - serious
     - Single reference packed in two words with the child box rounded
       outward; FIFO read two words a cycle; child lists that follow their
       parent stream without a new burst stream.
     - ``+test=workload``, ``descent_rate_pct``
   * - R3
     - A one-cycle drop of ``rast_ready`` after a run of transfers: the
       free-running DOUT capture flop takes the next entry, so one piece is
       lost and the next sent twice.
     - serious
     - ``rast_ready`` stops only ``B_REN`` and the read pointer; entries
       already read go to a two-entry skid beside the output flops.
     - ``+test=ready``
   * - R4
     - Fixed band regions of 32 entries drop pieces of an ordinary dense band
       while most of the bank is empty, and do not divide evenly at 12, 20
       or 24 bands.
     - serious
     - The bands of a bank share its half in chunks of eight, linked by
       next-chunk pointers in flops.
     - ``+test=capacity``
   * - R5
     - Band latency counted from the last bucket write reads about 105 cycles
       for a window that ends on a culled array of 100 elements.
     - minor
     - Counted from the end marker reaching the bank registers; the marker
       follows the last pieces down the lanes.
     - ``+test=workload``, ``band_latency_cycles``
   * - R6
     - Macros block Metal1 to Metal4 and have all pins on one edge, so a
       40 um gap carries about 270 wires on about 166 tracks.
     - serious
     - Bank channels and column gap of about 80 um, centre channel of about
       160 um; banks 0 and 1 read out of their west ends, banks 2 and 3 out
       of their east ends.
     - global-route congestion map of the first placement (``runs/``);
       r14 (``runs/r14_frozen.rst``) with a 140 um column gap, a 200 um
       centre channel and Metal2 and Metal3 derated by 30%: 2 overflows
       after global route and 5 after the repairs, so the rule of no
       overflow before detailed routing is missed by 5 gcells
   * - R7
     - A ring reset just before the core samples the request clears address
       and data under it; a core reset with the request high lets a
       pre-reset write run after the reset, or reports an error for a write
       that took effect.
     - serious
     - Handshake registers cleared only while idle; the core answers a
       request already high when it becomes ready with an error and does not
       execute it; the ring side waits for the acknowledge to fall and raises
       no request while the core is not ready.
     - ``+test=ring_reset``, ``+test=core_reset``
   * - R8
     - The second stage of the core reset synchronizer is a scan flop that
       drives every core reset, so shifting a 0 through it clears the load.
     - serious
     - With ``scan_mode`` high each reset synchronizer passes its raw pin;
       shift holds both resets inactive; the reset crossing is listed for
       ``func`` only.
     - ``+test=ring_reset`` (both reset bypasses with ``scan_mode`` high);
       ``scripts/scan_shift.py`` through every chain of the placed and
       routed netlists, with zeros at every synchronizer position, and its
       self-test with the bypass removed
   * - R9
     - Eight bursts outstanding at a core reset; if the interconnect still
       returns them, the first beats after the reset are taken as the root
       record.
     - serious
     - ``rst_n`` is the port's ARESETn, so the slave drops its bursts; the
       integration notes require the interconnect port to be reset with it.
     - ``+test=core_reset``, with an assertion that no R beat arrives
       without an outstanding burst
   * - R10
     - The cell ceiling of 64,000 lets synthesis hold 96,000 logic cells
       before the size check fails.
     - minor
     - The planned size is the specification's 32,000 cells, so the size
       check holds synthesis to 48,000 logic cells and flops, buffers and
       ties aside. The count at first synthesis and the choice of ``BANDS``
       keep it there.
     - ``runs/bands.rst``
   * - R11
     - About 2,440 tie cells for the macros' unused pins and about 1,000
       hold delay cells for SRAM inputs (1.0 ns of hold at the slow corner)
       are missing from the cell estimate.
     - minor
     - 4,500 cells budgeted for ties, tree and hold; hold repaired at both
       corners with delay cells sized at the slow corner.
     - hold reports at slow and fast of the first placement (``runs/``)
   * - R12
     - The west column's port-B controls are about 1.3 mm from the read
       control, and the falling setup of ``B_MEN`` is 0.46 to 0.97 ns.
     - minor
     - Route budgeted at 1.3 mm; the read is stopped with ``B_REN`` (falling
       setup 0.13 to 0.65 ns).
     - placed timing at 7.5 ns and 7.2 ns with the ``rast_ready`` path
       reported (``runs/``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Only child boxes were compared with the window. A leaf crossing the
       window's left edge with 128 trapezoids in band 0 left of the window
       fills bank 0's half, and its 129th trapezoid, inside the window, is
       dropped.
     - serious
     - Every piece is kept only when its box meets the effective window;
       pieces are cut only at band boundaries and sent whole across the
       window's sides.
     - ``+test=capacity`` (case e)
   * - C2
     - Band height and origin were undefined; one reading needed a divider
       in a clipper stage, and block and rasterizer could disagree on band
       numbers.
     - serious
     - Band height is 2\ :sup:`band_shift` from a command field, bands count
       from ``y0``, the last band may be partial, and a window taller than
       ``BANDS`` bands is cut at the top of the last band.
     - ``+test=basic``
   * - C3
     - A window with no piece sent nothing, so its end and its error flags
       were lost, and separate band-marker transfers would have cost the
       out rate.
     - serious
     - Band and end markers travel beside the piece; a window without pieces
       sends one transfer marked empty with the end marker and its flags.
     - ``+test=basic``, ``+test=depth``
   * - C4
     - AXI read errors had no outcome. Read-ahead past the end of mapped
       memory draws harmless DECERR responses, while an error on a used
       record must not pass silently.
     - serious
     - Each FIFO word keeps a bad bit; only a word that the walker uses ends
       the window with the read flag.
     - ``+test=axierr``
   * - C5
     - The plan said a piece is dropped only when its bank half is full, but
       chunks of eight leave up to seven entries unused per band, so at
       ``BANDS`` = 16 the 105th piece of band 12 is dropped with 21 entries
       free.
     - serious
     - The rule is stated as the chunk rule, modelled exactly, with the
       guaranteed capacity ``128 - 7·(BANDS/4 - 1)`` per bank.
     - ``+test=capacity`` (case d)
   * - C6
     - After a short core reset, the ring side can complete an access on the
       old acknowledge still in its synchronizer, raise the next request,
       and then take the error acknowledge meant for the old one.
     - serious
     - The core keeps its acknowledge low for 16 cycles after reset, then
       raises a ready flag that the ring side must see before it starts a
       request; a request high at that moment gets the error acknowledge.
     - ``+test=ring_reset`` (core resets of 1 to 6 cycles at eight ring
       phases)
