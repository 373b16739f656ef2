Hornet-HEX verification
=======================

The top-level testbench ``hornet_hex_tb`` drives ``hornet_hex`` at its ports
only. It plays the command source, an AXI4 read slave that holds the
database, the rasterizer and the register ring controller, and checks every
cycle against ``interface.rst``. The expected rasterizer transfers come from
the case files that ``model/gen_cases.py`` writes with the reference model.
The ring, register and reset behaviour has no model and is checked by the
bench itself.

The bench is built by Verilator (``--binary --timing``) with the RTL, and is
run once for each plusargs entry in ``design.json`` from the project root,
with ``+period_ns`` added last for ``clk``. ``ring_clk`` runs at 40 ns with
its first rising edge at 13.7 ns, unrelated to the edges of ``clk``.
``scan_en`` and ``scan_in`` are held low, and so is ``scan_mode`` except in
the reset bypass checks of ``+test=ring_reset``. A run ends
with ``BENCH PASS`` when no check has failed. Any failed check prints a line
starting with ``ERROR``, and the run then ends with ``BENCH FAIL``, at the
latest after 20 errors. Every run has a watchdog of 1 to 2 ms of simulated
time, and every wait in a run has its own cycle limit.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``hornet_hex_tb``
     - Clocks, resets, the design as ``dut``, the runs, the reset-time output
       checks, the AXI port burst monitor, the register checks and the
       throughput figures
   * - ``hx_tb_cmd_driver``
     - Reads ``NAME.cmd`` and offers commands in order, holding
       ``cmd_valid`` until the command is accepted, also across a core reset
   * - ``hx_tb_axi_slave``
     - Database memory of 65536 words from ``NAME.mem`` and ``NAME.rsp``,
       in-order bursts with a fixed or random latency, random gaps in
       ``axi_rvalid`` and random ``axi_arready``, address channel checks,
       and the check of every word read against ``NAME.use``
   * - ``hx_tb_rast_sink``
     - ``rast_ready`` patterns, rasterizer protocol checks and the in-order
       comparison with ``NAME.exp``
   * - ``hx_tb_ring_master``
     - Sends runs on the ring, collects the runs that leave the node, and
       carries out register reads and writes

The slave answers a word at pointer 0x10000 or above with DECERR and zero
data. It takes the word pointer from ``axi_araddr[26:3]`` and checks
``axi_araddr[31:27]`` against the ``DB_BASE`` value that the window was
accepted with. A burst with a latency of ``L`` cycles has its first R
handshake ``L`` cycles after its AR handshake. ``rast_ready`` is changed at
the falling edge of ``clk``, late in the cycle, as the rasterizer drives it.

Case files
----------

Each case ``NAME`` is a set of files in ``tests/cases/``, read with
``$readmemh``. Each file starts with a comment line that names its generator.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - File
     - Content
   * - ``NAME.mem``
     - Database words of 16 hex digits, addressed by word pointer with
       ``@`` lines. Words not in the file are zero.
   * - ``NAME.rsp``
     - One hex digit per word, zero where absent. Bits 1:0 are the RRESP for
       that word. With bit 2 set, the first read of the word answers OKAY
       and every later read answers as bits 1:0 say.
   * - ``NAME.cmd``
     - One command of 32 hex digits per line in issue order, ended by a line
       of 32 ``f`` digits
   * - ``NAME.exp``
     - One transfer of 20 hex digits per line, in order over all windows:
       ``rast_err`` in bits 76:72, ``rast_empty`` in 71, ``rast_end`` in 70,
       ``rast_band_end`` in 69, ``rast_band`` in 68:64 and ``rast_data`` in
       63:0. The list is ended by a line of 20 ``f`` digits.
   * - ``NAME.use``
     - The words that the reference model's walk uses, as ranges of word
       pointers, one range of 16 hex digits per line: window index in bits
       63:48, first word in 47:24, last word in 23:0. The ranges of a window
       are on consecutive lines, and the list is ended by a line of 16 ``f``
       digits.
   * - ``workload.info``
     - The pointers that the throughput figures need, one 32-bit number per
       line, ended by ``ffffffff``

The expected list is split into windows at ``rast_end``. A run fails when a
case has no end line, holds a line that cannot be read, ends inside a window,
or has a different number of windows and commands, and when ``NAME.use``
has no end line or a line that cannot be read. A missing file is
reported by Verilator as ``$readmem file not found``, which fails the run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - ``interface.rst`` section
   * - Every transfer equals the next expected transfer of the oldest window
       in flight. A transfer with no window in flight, past the end of its
       window, or a window that ends early fails. At the end of a run every
       accepted window has ended. In runs without a core reset every window
       of each case has been issued and has ended.
     - Rasterizer port, Pieces, Buckets and drops, Errors
   * - ``rast_valid`` stays high and every rasterizer output stays stable
       until ``rast_ready``. ``rast_err`` is zero without ``rast_end``. An
       empty transfer has ``rast_end`` set and zero data, band and band end.
     - Rasterizer port
   * - ``axi_araddr`` is a multiple of 8, ``axi_arsize`` is 3,
       ``axi_arburst`` is INCR, ``axi_arlen`` is 0 to 3, no burst crosses a
       32-byte boundary, ``axi_arcache`` is 0011 and ``axi_arprot`` 000,
       and bits 31:27 of the address are the window's ``DB_BASE``
     - Ports, AXI4 read port, Database records
   * - At most eight bursts are outstanding after each AR handshake, not
       counting a burst retired in the same cycle. ``axi_arvalid`` is held
       with a stable address until ``axi_arready``.
     - AXI4 read port
   * - Each R beat belongs to the oldest burst outstanding at the port, with
       ``axi_rlast`` on its last beat, and no R beat arrives with no burst
       outstanding. The port's bursts are voided while ``rst_n`` is low.
     - AXI4 read port, Core reset alone
   * - Every word of every burst lies in a range of ``NAME.use`` of the
       window accepted last or of the one before it, or at most 32 words
       past the end of such a range. The generator places each child at
       least 48 words after the words placed before it, so a child that the
       cull should reject and that is walked anyway shows as a read outside
       the ranges.
     - AXI4 read port, Walk
   * - ``axi_rready`` is high from eight cycles after ``rst_n`` rises, also
       after a reset that falls between two ``clk`` edges
     - AXI4 read port
   * - ``cmd_ready``, ``axi_arvalid``, ``axi_rready`` and ``rast_valid`` are
       low at both clock edges while ``rst_n`` is low, from the time step
       after it falls. The check starts at the first release of ``rst_n``,
       because from a random start a reset synchronizer that is already low
       lets the first reset act only at a clock edge.
     - Core reset alone
   * - ``cmd_ready`` is low in the cycle after a command is accepted and
       while two windows are in flight
     - Window flow
   * - ``ring_out_valid`` is low while ``ring_rst_n`` is low, and every run
       that leaves the node is either a response or a run passed on
     - Register ring, Ring reset alone
   * - At the end of every run ``STATUS`` is 0, ``WINDOWS`` counts the
       windows ended since the last core reset, ``ERROR`` holds the flags
       gathered since then, ``ID`` is ``{16'h4858, 8'h01, BANDS}``, and
       ``DROPS`` is zero when no window had the overflow flag and otherwise
       at least the number of such windows
     - Registers

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 28 12

   * - Run
     - Case
     - Stimulus
     - Checks beyond every run's
     - Review items
   * - ``+test=basic``
     - basic
     - All commands back to back, so two windows are in flight where
       ``cmd_ready`` allows. First with a ten-cycle latency and
       ``rast_ready`` high, then with random latency of 1 to 12 cycles,
       ``axi_rvalid`` gaps, random ``axi_arready`` and random ``rast_ready``.
     - Orientations, slicings, nesting, arrays, bands, culls, command errors
       through the expected list. Windows, offsets and pitches from
       2\ :sup:`21` to 2\ :sup:`23` in magnitude, where the culls and the band
       arithmetic depend on the top bits, and widths that fit only modulo
       2\ :sup:`24`.
     - C2, C3
   * - ``+test=workload``
     - workload
     - Each command offered after the previous window's end transfer, with
       a ten-cycle latency and ``axi_arready``, ``axi_rvalid`` and
       ``rast_ready`` high. The five windows are then repeated back to back
       with register reads on the ring, for power activity.
     - The five throughput figures, each against its bound
     - R2, R5
   * - ``+test=ready``
     - basic, capacity
     - Both cases with ``rast_ready`` dropped for exactly one cycle after
       runs of 1, 2, 3 and up to 8 transfers, repeating, and then both cases
       with random ``rast_ready``, which includes stalls of 4 to 35 cycles.
       Last, both cases two windows at a time, with ``rast_ready`` low from
       before the commands are offered until 400 cycles after the second is
       accepted. Latency two cycles.
     - No piece lost or repeated. With ``rast_ready`` low, ``rast_valid``
       rises and stays high, and both windows are still in flight.
     - R3
   * - ``+test=capacity``
     - capacity
     - One window at a time, four-cycle latency
     - ``DROPS`` after each window. The count rises by one for each window
       with the overflow flag, because each such window of this case drops
       exactly one piece.
     - R4, C1, C5
   * - ``+test=depth``
     - depth
     - Back to back with latency 3, ``axi_rvalid`` gaps and random
       ``axi_arready``, then random latency of 1 to 30 cycles and random
       ``rast_ready``
     - Levels 63, 64 and 65, format error at level 3
     - C3
   * - ``+test=axierr``
     - axierr, transient
     - axierr with random latency of 1 to 16 cycles, gaps and random ready,
       then with a fixed latency of ten cycles. transient with the fixed
       latency, then with the random one.
     - Read flag only for used words, including the third and fourth words
       of an array record, and ``axierr.rsp`` marks at least one bad word.
       An array record read again after its first element, bad only on that
       read, ends the walk with the read flag, and the root leaf window
       that follows at once is unaffected.
     - C4
   * - ``+test=core_reset``
     - basic, sweep
     - Latency 40 until the first reset. ``rst_n`` is asserted half a cycle
       after the AR handshake that makes eight bursts outstanding during a
       walk. The next command is on offer through the reset. Latency 6 and
       random ready follow. ``rst_n`` is then asserted while a window is
       between its first and last transfer, and again with two windows in
       flight, one of them draining. Last, the reset sweep below.
     - The slave drops its bursts. A command is on offer in the first cycle
       that ``cmd_ready`` is high, so it is accepted then. The windows after
       each reset match, and the registers count from the last reset.
     - R7, R9
   * - ``+test=ring``
     - capacity
     - Register reads and writes, runs for other nodes, short and long
       runs for this node, windows held by a stalled slave or by
       ``rast_ready`` low, command error windows made by the bench
     - See Register checks below
     - R7
   * - ``+test=ring_reset``
     - none
     - Ring resets during writes, core resets during reads and writes,
       accesses during and right after each reset, runs that arrive at the
       first three ``ring_clk`` edges after a ring reset, core resets of 1 to
       6 ``clk`` cycles at eight phases of ``ring_clk``, and core resets
       shorter than a ``clk`` cycle, with ``scan_mode`` low and high
     - See Reset checks below
     - R7, C6
   * - ``+test=random +seed=1``
     - random1
     - Random latency of 1 to 24 cycles, gaps, random ``axi_arready``,
       random ``rast_ready`` and random gaps between commands, then latency
       one with every ready high
     - Random hierarchies through the expected list
     -
   * - ``+test=random +seed=2``
     - random2
     - As for seed 1
     -
     -

Reset sweep
~~~~~~~~~~~

The case ``sweep`` holds one root leaf window of 15 pieces in 8 bands of 8
units. Four of its five trapezoids have their first piece in band 3 or in
band 7, which the clipper's stage 3 handles in bank 3, and one spans bands 3
to 7, so that the clipper holds it for a second group. The window is run
once with a latency of two cycles and ``rast_ready`` high, and the bench
counts the ``clk`` cycles ``N`` from the edge at which the command is
accepted to the edge of the end transfer (51). For each step ``s`` from 0 to
``N`` - 1 the window is offered again with the core idle, and ``rst_n``
falls ``s`` + 0.8 cycles after the accepting edge and stays low for two
cycles and 1.1 ns. The command is offered again at once. Each reset must cut
exactly one window, and the window after it must end within 5000 cycles with
every transfer as in ``sweep.exp``. The register checks follow the last
step.

Windows cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls, every window whose command was accepted before the
reset and whose end transfer had not been sent is dropped from the expected
list, together with the transfers of it that had not yet arrived. No
transfer of a dropped window may appear after the reset. Because the
design's windows are then empty, any transfer before the next accepted
command fails as a transfer with no window in flight. The bench's copies of
``WINDOWS``, ``ERROR`` and ``DROPS`` restart from zero at the reset.

Register checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or case
     - Check in ``+test=ring``
   * - Reset values
     - Every register reads its reset value after the first reset.
   * - ``ID``, ``STATUS``, ``WINDOWS``
     - A write answers without error and changes nothing.
   * - ``DB_BASE``
     - Writes of ``ffffffff``, ``07ffffff`` and ``5a5a5a5a`` read back as
       ``f8000000``, 0 and ``58000000``. A window accepted with base 10101
       has every AXI address carry it, even when ``DB_BASE`` is written
       again while the window walks, and the next window carries the new
       value.
   * - ``STATUS``
     - 5 with one window walking (slave stalled), 6 with one window waiting
       (``rast_ready`` low) and one walking, only 6 or 2 while the second
       walk ends, 2 with both waiting, 0 between windows. A command offered
       while a window walks is not accepted.
   * - ``DROPS``
     - Follows the capacity windows as in ``+test=capacity``, and reads 0
       after a write.
   * - ``ERROR``
     - Gathers the overflow and command flags. A write of one clears only
       the flags written. A clearing write is raced against a command error
       window whose end transfer is released 0 to 72 ``clk`` cycles after
       the write's header, in steps of 3 cycles, and once long after. The
       flag must read cleared for the first step and set for the last, and
       change only once over the steps.
   * - Unmapped addresses
     - Reads and writes of 0x06, 0x07, 0x10, 0x80 and 0xff answer with the
       error bit and zero data, and change no register.
   * - Runs for other nodes
     - Requests with ``hops`` 2, 1 and 63, two responses and an ``op``
       2'b00 run leave the node exactly one ``ring_clk`` cycle after they
       arrive, with ``hops`` less one for requests and every other beat
       unchanged. A write passed on changes nothing here.
   * - Short and long runs
     - A two-beat and a one-beat run for this node get no response and
       change nothing. A four-beat write is answered once and takes effect.
   * - Request during an access
     - A second write sent one idle cycle after the first gets no response
       and does not take effect.
   * - Request while a response waits
     - A read of ``ID`` is sent 0 to 9 idle cycles after a write of
       ``DB_BASE``. The write is answered with its own address and takes
       effect. The read is either discarded or answered with ``ID``, the
       answered ones follow all the discarded ones, and both kinds occur.
   * - Response among runs
     - A read of ``ID`` is followed from one idle cycle later by 60 runs of
       one beat, 30 of three or 20 of five, each followed by exactly one
       idle cycle. The response carries ``ID`` and leaves within 20 cycles
       of the request, two cycles after an idle input cycle that is no
       later than the first one after the access ends (the idle-ring
       latency less one, plus one cycle for the clock crossing). Runs whose
       first beat arrives from that idle cycle to the gap after the
       response are missing from the output whole, and every other run
       leaves one cycle after it arrives, unchanged.

Reset checks
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Check in ``+test=ring_reset``
   * - Ring reset during a write
     - ``ring_rst_n`` is asserted 3 ns to 5.6 ``ring_clk`` cycles after the
       node has taken the last beat of a ``DB_BASE`` write, in half-cycle
       steps. No response may follow. A read in
       the first ring cycle after the reset ends answers normally with the
       written value or the previous one, with the written value if a
       response had started, and once a step takes effect every later step
       must. At least one step must take effect with no response.
   * - Beats during a ring reset
     - A write and a run for another node sent during the reset produce
       nothing and change nothing.
   * - Access after a ring reset
     - A write in the first ring cycle after the reset ends answers normally
       and takes effect.
   * - Release of the ring node
     - ``ring_rst_n`` rises 2.5, 19 and 37.5 ns after a ``ring_clk`` edge.
       A write for this node and a write for the node three hops on, whose
       first beats arrive at the first or the second edge after the rise,
       produce nothing and change nothing. The same runs arriving at the
       third edge are answered, or passed on one cycle later, and the write
       takes effect.
   * - Ring reset after an access reaches the core
     - ``ring_rst_n`` is low for 10 ns, 5 to 29 ns after the edge at which
       the node passes a write to the core. The write gets no response. A
       second write sent in the first or second cycle after the node leaves
       reset is answered and takes effect.
   * - Ring release in scan mode
     - With ``scan_mode`` high, the same runs arriving at the first edge
       after the rise are handled.
   * - Core reset during an access
     - ``rst_n`` is asserted 2 to 177 ns after the node has taken the last
       beat of a read or a write of ``DB_BASE``. The access is answered once. A normal answer to
       a read carries the value from before the reset, and an error answer
       carries zero. ``DB_BASE`` reads 0 once the core is ready, so no
       access runs after the reset. At least one answer must be an error.
   * - Access during and after a core reset
     - A write during the reset and a write in the first ring cycle after it
       answer with an error and do not take effect.
   * - Short core resets
     - For each length of 1 to 6 ``clk`` cycles and each of eight phases
       5 ns apart within ``ring_clk``, a read or write is cut by the reset.
       A normal answer to a read carries the value from before the reset.
       Then a write answers normally and a read returns the written value.
   * - Core reset within a cycle
     - ``rst_n`` is low for 0.3 of a ``clk`` cycle, in the cycle after a
       command is accepted. With ``scan_mode`` low, ``cmd_ready`` is still
       low after the second ``clk`` edge after ``rst_n`` rises. With
       ``scan_mode`` high it is high by then. Either way the window is lost,
       and ``STATUS`` and ``WINDOWS`` read 0 once the core is ready.

After each core reset the bench waits 360 ns before it expects a normal
answer. The core needs its reset synchronizer, the 16 cycles and its ready
flag, about 150 ns at 7.5 ns, and the ring node needs its two synchronizer
flops and one more cycle, 120 ns. An access that a core stuck in reset, or
one much slower to become ready, would answer with an error therefore
fails.

Throughput figures
------------------

``+test=workload`` prints the figures of ``plan.rst`` (Throughput figures)
from handshakes at the ports. Cycles are counted at rising edges of ``clk``,
and each rate is rounded down to a whole percent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - FIGURE
     - Events
   * - ``cull_rate_pct``
     - Window 1. From the last R handshake of word ``info[0] + 3`` before
       the first AR handshake of a burst that covers ``info[1]``, to that AR
       handshake. 1024 elements.
   * - ``descent_rate_pct``
     - Window 2. First AR handshake covering ``info[2] + 32`` to the first
       after it covering ``info[2] + 96``.
   * - ``bucket_rate_pct``
     - Window 3. First AR handshake covering ``info[3] + 64`` to the first
       after it covering ``info[3] + 448``.
   * - ``out_rate_pct``
     - Window 4. First to last transfer, with ``cycles + 1`` in the
       denominator.
   * - ``band_latency_cycles``
     - Window 5. From the last R handshake of word ``info[4] + 3`` before
       the window's first transfer, to that transfer, less ``info[5]`` (100)
       and less the walk-end latency ``D`` = 10.

A figure whose events are not seen fails the run, and so does a rate below
95 % or a ``band_latency_cycles`` above 6, the bounds of the goals in
``signoff/hornet_hex.limits.toml``.

The check of the response among runs has gaps. With its cycle of slack, a
response one idle cycle late passes among runs of one and of three beats,
and only runs of five beats catch it. Runs one idle cycle apart never start
in the gap cycle after the response, so whether a run that starts there is
discarded is not seen. On an idle ring the header follows the quiet cycle
at once, and only its data is checked there, not its delay. The limit of 20
cycles suits a core clock near 7.5 ns, since a read answered in 17 cycles
was seen at 33.3 ns in a trial.

Limits
------

The bench does not reach the code below, or cannot see a change in it at
the ports, for the reasons given. The last three rows are the mutants that
survive on the frozen RTL (29 of 30 and 18 of 20 caught). The mutant tool's
own proofs of them stopped at their time limit, so they are compared with
the unchanged RTL in simulation instead (Surviving mutants).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Reason
   * - ``hx_walker``, state ``PITCH``: ``pitch_load`` raised with a bad
       fourth word
     - The fault ends the walk. The registers that ``pitch_load`` loads are
       loaded again by the next array record before they are read. On a
       return (``resume``) the offset rebuild it starts ends about 14
       cycles later, before the next window's first reference is composed,
       and a root leaf takes its offset from ``element_x``, which the
       window start clears.
   * - ``hx_xform``: ``negate_x``, ``negate_y`` and ``columns_on_y`` loaded
       in every cycle except the one with ``pitch_load``
     - The parent transform is the same in the cycle before ``pitch_load``
       as in that cycle, and it does not change while the registers are
       read.
   * - ``hx_ring``, state ``NODE_PENDING`` waiting for the previous
       handshake
     - Only a ring reset during an access leaves the handshake running.
       At 40 ns and 7.5 ns it ends five ``ring_clk`` edges after the edge
       at which the access was issued. The earliest run that the node
       handles after such a reset completes its third beat at that same
       edge.
   * - ``hx_ring``, ``default`` of the node state
     - No state code leads there.
   * - ``hx_ring``, ``DROPS`` saturating
     - It needs 2\ :sup:`32` - 1 dropped pieces.
   * - ``hx_walker``, ``g_output[1]`` (``xr``): ``group_end`` clearing the
       end marker's coordinate
     - The clipper loads an end beat into its stage 1 data registers with
       ``stage1_valid`` low, so the coordinate reaches only data registers
       that the next trapezoid overwrites and bank write data while
       ``A_MEN`` is low. ``hold`` and ``trap_ready`` do not depend on it.
   * - ``hx_clip``, stage 3 ``is_first`` of bank 3 without a reset
     - The register keeps its value from the fall of the core reset to the
       next ``clk`` edge. At that edge ``offset_mask``, ``band_step``,
       ``stage2_rise``, ``lane`` and ``left`` still hold their reset values,
       so ``stage3_bottom_rise``, ``stage3_height_field`` and
       ``stage3_y_field`` of bank 3 load zero whichever value ``is_first``
       has, and ``shift_bottom`` is zero, so ``load_lane`` of bank 3 is 3 and
       the register loads 0.
   * - ``hx_walker``, ``g_output[2]`` (``yb``): ``group_valid`` without the
       skid term
     - It differs only when the output takes a beat from the skid while the
       held register is empty and the clipper stalls in the next cycle. The
       held register still holds that beat, because the walker cannot push
       while the skid is full, and with 8 bands the clipper never stalls two
       cycles in a row, so the reload comes at most three cycles after the
       beat left. ``element_y`` changes four cycles after that point at the
       earliest. The margin is one cycle and holds for ``BANDS`` = 8 only.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check of the sign-off tool changes the netlist that Yosys reads
from the RTL. Each survivor is kept in ``tests/survivors/`` as a patch to
``rtl/`` that makes the same change in the source. A patch starts with the
mutant's line from the sign-off report and a ``watch`` line that names the
register it changes.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - Patch
     - Mutant in the sign-off report
     - Register watched
   * - ``walker_group_end.patch``
     - 27, ``end_push`` stuck at 0 in ``group_end <= end_push`` of
       ``g_output[1]``, so the end marker's ``xr`` is never cleared
     - ``u_walker.g_output[1].g_coordinate.group_end``
   * - ``clip_is_first.patch``
     - 99, ``is_first`` of ``g_stage3[3]`` never reset. It loads its next
       value at every ``clk`` edge, also during a core reset.
     - ``u_clip.g_stage3[3].is_first``
   * - ``walker_group_valid.patch``
     - 100, ``skid_valid`` stuck at 0 in ``skid_valid || held_valid``, the
       next value of ``group_valid`` in ``g_output[2]``
     - ``u_walker.g_output[2].group_valid``

``make survivors`` runs ``tests/survivors/lockstep.py``. The script copies
the RTL of ``design.json`` once unchanged and once with each patch applied,
gives every copy its own module names, and builds the copies with the
testbench in Verilator. A generated ``hornet_hex`` passes the testbench's
inputs to every copy and returns the outputs of the unchanged copy alone, so
each run has exactly the stimulus of the bench on the unchanged RTL. At every
rising and falling edge of ``clk`` and ``ring_clk``, and again 1 ps after it,
every output port of each patched copy is compared with the unchanged copy's,
and the first difference is printed. At every rising edge of ``clk`` the
watched register is compared with its counterpart in the unchanged copy, to
show whether the runs exercise the mutant. The SRAM macros and the clock
gate cell use the kit's Verilog models.

The runs are the eleven bench runs of ``design.json`` and, for each seed from
3 to 22, ``+test=basic``, ``ready``, ``depth``, ``axierr``, ``core_reset``
and ``random``, the runs whose stimulus depends on ``+seed``. The case
``randomN`` of ``+test=random +seed=N`` is written into the build folder by
``model/gen_cases.py``. Every run is made from a start of all zeros and from
one of all ones (``+verilator+rand+reset+0`` and ``+verilator+rand+reset+1``),
262 runs in all, and each must end with ``BENCH PASS``. Built with
Verilator 5.046 they take 4,543,424 ``clk`` and 851,940 ``ring_clk`` cycles
together. No output of any patched copy differed from the unchanged copy's.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Patch
     - Runs with an output difference
     - ``clk`` cycles with the watched register changed
   * - ``walker_group_end.patch``
     - 0 of 262
     - 1,861,342 in 260 runs
   * - ``clip_is_first.patch``
     - 0 of 262
     - 299 in 152 runs
   * - ``walker_group_valid.patch``
     - 0 of 262
     - 5,014 in 172 runs

``is_first`` of bank 3 differs at the first ``clk`` edge of each run from all
ones, at 3.75 ns with ``rst_n`` low (131 cycles). In each of the 42
``+test=core_reset`` runs it also differs at the edge after 4 of the 51
resets of the reset sweep, which fall while the register is set (168
cycles). The mutant therefore meets core resets in the middle of a window,
and no output differs, for the reason given in the Limits table. For the
other two survivors the comparison is evidence over these runs and is not a
proof that they can never change an output.

``make survivors-selftest`` checks the comparison itself on mutant 109 of the
same report (``tests/survivors/selftest/clip_below_top.patch``). The mutant
inverts the load enable of ``stage1_bottom_offset`` and ``stage1_below_top``
in ``hx_clip``, and the bench catches it in ``+test=capacity``. The self-test
builds an unchanged copy and the mutated one and makes the eleven bench runs
from all zeros. It passes only when an output of the mutated copy differs in
at least one run, no output of the unchanged copy differs, and a patch whose
context no longer matches the RTL is refused. In its last run the mutated
copy differed in 10 of the 11 runs (all but ``+test=ring_reset``, in which
no transfer is made), first at ``rast_band_end`` at 1278.75 ns of
``+test=basic``.

Both targets fail with a non-zero exit status when a comparison fails, and
also when a tool (Verilator, make, a C++ compiler, GNU patch) or a file is
missing, a patch does not apply, the build fails, the bench fails on the
unchanged copy, a run exits with an error or does not end within 300 s, or a
line of the comparison's output cannot be read. ``make survivors`` also
fails when a watched register never changes. Both work in
``$(SURVIVORS_BUILD)``, by default ``build/survivors``.

Readings of the specification
-----------------------------

Where ``interface.rst`` leaves a choice, the bench reads it as follows.

- A beat passed on by the ring node is at ``ring_out`` in the ``ring_clk``
  cycle after the one in which it was at ``ring_in``.
- After a core reset, the first ring cycle is the one that starts at the
  first ``ring_clk`` rising edge after ``rst_n`` rises.
- A word is read only in a stream that starts at a word the walk uses, and
  the 32 words of read-ahead are counted from the last word used in that
  stream. A word is therefore expected when it lies in the 32 words after
  any word that the window uses.
- The core is out of reset at the second ``clk`` edge after ``rst_n`` rises,
  as the ring node is after ``ring_rst_n``, so ``cmd_ready``, a flop, is
  still low after that edge. With ``scan_mode`` high the core is out of
  reset when ``rst_n`` rises, and ``cmd_ready`` is expected high after the
  second edge.
- A word whose response differs between two reads is bad for the read that
  the walker uses. An array record is read again on the return from an
  element that descends, so a bad fourth word on that read ends the walk
  with the read flag, after the pieces of the element already walked.
- A burst counts as outstanding from its AR handshake to the R handshake of
  its last beat, so a burst may be issued in the cycle in which the eighth
  retires.
- A window's ``DB_BASE`` is the value written before its command was
  accepted, with the write answered before the command is offered.

Scan shift and reset simulations
--------------------------------

Two scripts check what the testbench cannot see: the stitched scan chains of
a gate-level netlist, and the state of the control outputs after reset in a
four-state simulation. Both run Icarus Verilog 13 or later with the kit's
cell models and the SRAM models built with ``FUNCTIONAL`` defined. Icarus 12
leaves the delayed signals of the models' timing checks undriven, which keeps
every kit flop at X, so an older version is refused. Each script fails with a
non-zero exit status on any finding, and also when a tool is missing, a file
cannot be read or built, or the simulation does not finish.

A netlist is simulated as written, except that every flop is wrapped with a
1 ns clock-to-output delay. The kit's flop models change ``Q`` in the time
step of the clock edge and the netlist's buffers have no delay, so without the
wrapper a flop four clock buffers further down the tree takes the new value
of the flop before it, and a chain loses a bit.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py NETLIST`` reads a flat netlist as OpenROAD writes it
and traces chain ``i`` from ``scan_in[i]`` through the ``SCD`` pin of each
scan flop and its ``Q`` net to ``scan_out[i]``. The trace passes buffers,
delay cells, inverters and ``assign`` statements. A flop's clock domain is
the input port reached by tracing its ``CLK`` pin back through buffers and
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Finding
     - Reported when
   * - Broken chain
     - A scan path reaches neither an ``SCD`` pin nor ``scan_out``, reaches
       more than one, or meets a flop twice
   * - Wrong end
     - Chain ``i`` ends at another ``scan_out`` bit, or holds no flop
   * - Length
     - A chain holds more than 512 flops
   * - Mixed domains
     - A chain holds flops clocked from both ``clk`` and ``ring_clk``
   * - Synchronizer at the end
     - The last flop of a chain is the ``first_stage`` of ``u_reset_core``,
       ``u_reset_ring`` or an instance named ``u_*sync*``
   * - Stray flop
     - A scan flop lies on no chain, or the netlist holds a flop or latch
       without scan
   * - Shift
     - A chain's ``scan_out`` differs from what went in

The shift runs with ``scan_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n``
high, both clocks in phase at 50 ns and every other input low. All chains
shift at once for ``2L + 5`` cycles, where ``L`` is the length of the longest
chain, which is a load of ``L + 4`` cycles and an unload. ``scan_out`` is
sampled at each falling edge, and ``scan_in`` is then driven with the next
bit. Once chain ``i`` of length ``n`` is full, ``scan_out[i]`` must equal the
bit driven ``n`` falling edges earlier, inverted when the path holds an odd
number of inverters. An X or Z is a mismatch.

Each chain's pattern is random with a fixed seed, except that every flop of
``u_reset_core``, ``u_reset_ring`` and the ring's ``hx_sync`` instances holds
0 at the end of the load, and the other flops of the chain hold both values.
A reset synchronizer that still drove its reset in scan mode would then clear
the flops behind it, and the unload would show it. The SRAM outputs reach
only ``D`` pins, which the scan multiplexers ignore while ``scan_en`` is high.

The script prints one line per chain with its scan input, clock domain,
length and result, then the stray flops, then a summary line.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck/xcheck.py`` builds ``scripts/xcheck/xcheck_tb.sv`` around
the RTL in ``design.json``, or around a netlist given with ``--netlist``.
``--rtl-dir`` takes the files of ``rtl/`` from another folder. The bench
holds ``scan_mode`` and ``scan_en`` low, ``rast_ready`` high and every other
input low. ``clk`` runs at 7.5 ns and ``ring_clk`` at 40 ns with its first
rising edge at 13.7 ns. Both resets are asserted at 20 ns, ``rst_n`` is
released at 175.8 ns and ``ring_rst_n`` at 203.1 ns, and the run continues
for 400 ``clk`` cycles after the release of ``rst_n``.

From the second ``clk`` edge after the resets are asserted, the control
outputs are sampled at every falling edge of their clock, and any bit that is
X or Z fails the run. The run also fails with fewer than 400 ``clk`` or 60
``ring_clk`` samples.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Clock
     - Outputs checked
   * - ``clk``
     - ``cmd_ready``, ``axi_arvalid``, ``axi_rready``, ``axi_arsize``,
       ``axi_arburst``, ``axi_arcache``, ``axi_arprot``, ``rast_valid``,
       ``rast_band_end``, ``rast_end``, ``rast_empty``, ``rast_err``
   * - ``ring_clk``
     - ``ring_out_valid``

``axi_araddr``, ``axi_arlen``, ``rast_data``, ``rast_band`` and
``ring_out_data`` are data qualified by a valid and are not checked, and
neither is ``scan_out``.

Icarus takes the else branch of an ``if`` on X and the ``default`` of a
``case`` on X. A register without a reset whose next value is chosen that way
becomes known without a reset, so the check finds a missing reset only where
the register's X feeds back into itself. With the reset of the walker's state
register removed, for example, the run still passes.

Self-tests
~~~~~~~~~~

``tests/cases/scan_shift/run.sh [NETLIST]`` derives bad netlists from a good
one (by default ``tests/cases/scan_shift/small.v``, two chains with a clock
tree four buffers deep and a clock gate). The good netlist must pass, and
each bad one must fail with its own message.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Netlist
     - Change
   * - ``cut``
     - ``SCD`` of the middle flop of chain 0 tied low
   * - ``swapped``
     - ``scan_out[0]`` and ``scan_out[1]`` exchanged
   * - ``bypass``
     - The gate that selects the core reset in scan mode is disconnected,
       and ``u_reset_core.second_stage`` drives the core reset
   * - ``mixed``
     - The last flop of chain 0 clocked from the other domain's port
   * - ``long``
     - 520 flops added at the end of chain 0
   * - ``ending``
     - A chain cut after a synchronizer's first stage, which then drives the
       chain's ``scan_out``

``tests/cases/xcheck/run.sh NETLIST`` runs the reset simulation on the
netlist, which must pass, and on a copy with the ``RESET_B`` pins of
``u_merge.skid_count`` tied high, which must report ``rast_valid`` as X. With
``RTL_DIR`` set it does the same on the RTL.

``tests/cases/clock_arrivals/run.sh`` gives the global-route stage's clock
arrival check (``check_clock_arrivals`` in ``flow/clock_arrivals.tcl``)
arrivals written in the test, with a limit of 1.0 ns: rises up to 0.9 ns
must pass, and a pin that rises by 1.5 ns, or has no arrival before global routing, must stop
the check. It runs in CI and in ``make signoff``.

The reset simulation runs on the synthesized and final netlists only.
Icarus 13 cannot build the RTL: it rejects the named structure pattern in
``hx_merge`` and the enumerations assigned from a conditional without a cast
in ``hx_ring`` and ``hx_merge``, and it stops on an internal assertion at a
field of an array of structures in ``hx_xform``.
