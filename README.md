# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r31](runs/r31_layout.png)

Routed layout of the base revision from run r31 (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden).

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, synthesis, size, floorplan, placement, power grid, scan chains, clock tree, routing, wire estimates and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views of both revisions, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

There are two revisions from the same RTL. The base revision closes at 7.5 ns. The ECO revision takes the base revision's routed database to 7.2 ns by timing ECO rounds (`make eco`), with macros, pins, power grid and clock tree frozen and at most 2% of instances added or moved. The RTL is frozen at commit `d17a83c`, whose ring node answers an access while other runs pass one idle cycle apart. The outline is frozen with it: core 2353.92 x 1568.70 um from 52% utilization and a 3:2 aspect, and a die of 2376.00 x 1583.82 um (3,763,156 um2, aspect 1.5002) with margins of whole sites and rows (`doc/plan.rst`, Floorplan).

Both revisions are signed off from a clean checkout. Run r31 is `make -j2 signoff SIGNOFF_ARGS="-j 7 --record"` on a clean clone of commit `4179976` (`runs/r31_release.rst`, 1 h 41 min). The base revision's sign-off gave **SIGNOFF PASS** (30 checks passed; frozen, levels, faults and record not applicable), and the ECO revision's gave **SIGNOFF PASS** too (31 checks passed; levels, faults and record not applicable). The release bars (`signoff run --release` on r31's databases) pass for both revisions too, and release 1.0 is tagged `v1.0`.

## Targets and results

Figures come from r31. Sign-off timing is OpenSTA's in the sign-off tool, on its own extraction, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and 0.225 ns setup uncertainty. Flow figures are the flow's own, on OpenRCX parasitics of each corner.

| Target | Specification | Base revision, 7.5 ns | ECO revision, 7.2 ns |
| --- | --- | --- | --- |
| Core clock | 7.5 ns base, 7.2 ns ECO | setup passes at every corner in both modes, worst +0.148 ns (`rast_ready` to `u_merge.queue_read`); flow +0.142 ns | setup passes at every corner in both modes, worst +0.196 ns (`rast_ready` to `rast_data[36]`); flow +0.191 ns, from +0.037 ns before the rounds |
| Hold, slow and fast | 50 ps uncertainty | passes, worst +0.052 ns at the fast corner (`u_merge.queue_read` to `u_bank2.u_hi/B_ADDR[3]`), +0.223 ns at the slow; flow +0.090 / +0.227 ns | passes, +0.052 ns fast, +0.223 ns slow; flow +0.081 / +0.227 ns |
| Clock-pin slew, port skew | 150 ps at the typical corner; port registers within 0.5 ns of their mean | 49.4 ps; port skew on `clk` 0.336 ns at the slow corner (`u_merge.queue_count[0]`), 0.009 ns on `ring_clk` | the base's tree, frozen: 49.4 ps; port skew 0.336 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner (worst slew 0.925 ns against 1 ns) | 0 pins over at every corner |
| Detailed route, antennas | no violation | 0 router violations, 0 antenna nets; 3,990,073 um of signal wire, 445,026 vias | 0 router violations, 0 antenna nets; 8 nets routed again by the rounds |
| DRC, LVS | clean | 0 DRC violations (the kit's main decks, 590 rules; see Open); LVS 534,162 instances, 65,727 nets, 408 ports, no open, short or port fault | 0 DRC violations; LVS 534,158 instances, 65,728 nets, 408 ports |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | VDD 0.551%, VSS 0.375% at 69.3 mW (workload at 7.5 ns, typical corner) | VDD 0.573%, VSS 0.390% at 72.2 mW (workload at 7.2 ns) |
| ECO changes | at most 2% of instances added or moved, no flop added or removed | | 1 added (a delay cell at an SRAM input), 1 moved, 3 resized, 0 removed: 0.0030% against the 2% goal; ports, logic, clock tree, pins, pin order and outline unchanged (sign-off `frozen`) |
| Cells | about 32,000 standard cells as placed; the size check allows 48,000 logic cells and flops at synthesis, buffers and ties aside | 43,007 logic cells and flops at synthesis (52,014 in all), size check passes; 65,054 placed cells, about twice the specification's count (see Open) | 65,055 placed |
| Outline | die 3:2 (aspect 1.497 to 1.503, at most 3,778,100 um2), 52% utilization | die 2376.00 x 1583.82 um, aspect 1.5002, 3,763,156 um2; 52.53% | the same |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`); 7,712 scan flops | the same |
| Cull, descent, bucket, out rate | at least 95% each | 99%, 100%, 100%, 100% | |
| Band latency | at most 6 cycles | 4 cycles | |
| Coverage | 90% of lines and branches | lines 100%, branches 99.88% | |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; the three survivors compared in lockstep with the unchanged RTL (`make survivors`; a comparison over those runs, not a proof) | |
| Liberty views | port timing of the views as the block's | slow view: 748 slacks of 404 signal ports within 0.0005 ns of the block (`make views-check`) | the same check on the ECO revision's slow view: 748 slacks within 0.0005 ns |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 passed) | **SIGNOFF PASS** (31 passed) |

`runs/signoff.csv` holds both revisions' figures from r31, written by `signoff run --record`.

## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size, the self-checking testbench (eleven runs, coverage and mutant bars met), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, placement, the clock tree, global and detailed routing, a judged repair round on the routed database and a judged slew round after it, to the final database, the GDS and the hand-off views of both revisions, with the project's own checks in `make signoff`. Both revisions of r31 are signed off (SIGNOFF PASS), and the project's own floorplan check, scan shift, four-state reset simulation and view check pass on r31's databases. `signoff/pending` is empty.

The RTL is frozen at `d17a83c` and the flow at `4179976`. r31, a clean checkout of `4179976`, signed off both revisions (SIGNOFF PASS, 30 and 31 checks, and `signoff run --release` on its databases, 31 and 32 checks); its figures are in `runs/r31_release.rst` and `runs/signoff.csv`, and the test of the ring node's response among other runs is `+test=ring` (`doc/verification.rst`, Register checks).

Open:

- DRC runs the kit's main decks only in `make signoff`. The extra (maximum) rule decks are left out (`[decks] extra_rules = false`), as a release run leaves them out above 10,000 cells. They run flat on one thread each. A by-hand run of them on r30's GDS, which differs from r31's by one repeater and two nets (`signoff run --only drc` with `extra_rules = true` in a scratch copy of the configuration), found no marker in five of the six, and the sixth, `extra4` with the latch-up rules LU.c and LU.c1, had not ended after 2 h 19 min and was stopped (`runs/r31_release.rst`). The kit's density rules are not run (`[decks] density` is not set), and the layout has no metal fill. A stricter copy of the kit's antenna deck, run by hand on r31's GDS, finds three nets at cumulative ratios of 200.22 to 200.81 against 200, which that deck's notes allow to stand up to 220 (`runs/r31_release.rst`).
- The block has about twice the specification's 32,000 placed cells (65,054). Logic and flops alone are 43,007 at `BANDS` = 8, the lowest accepted value, and about 8,900 ties hold the reset pins of flops without a reset and the macros' unused inputs. Sharing one tie among up to eight pins would remove about 7,900 cells, which is area recovery for a later revision (`doc/plan.rst`, Size).
- The LEF abstract has no antenna values, so the chip's antenna check needs diodes at the block's pins (`doc/integration.rst`).
- The Liberty views' port timing holds `set_max_delay -ignore_clock_latency` only without that option, so a chip that bounds `rst_n` or `ring_rst_n` with it against the views reads the reset synchronizers' clock latency as extra slack (`doc/integration.rst`).
- The four-state reset simulation runs on netlists only, because Icarus 13 cannot build the RTL (`doc/verification.rst`).
- The test of a response among other runs has known gaps (`doc/verification.rst`, Register checks).
- 8,888 ties that drive nets with generated names keep generated names. No variation in them was seen, but synthesis is shown to repeat only by the runs so far (`runs/r29_release.rst`).
- A clock tree brought into each channel between the banks along the corridors (west strip, column gap, east strip) remains a proposal. Port skew passes at 0.336 ns without it.

Earlier runs, r01 to r30, are in `runs/README.rst` with their records. r20b, of the RTL before `d17a83c`, was the first signed-off base revision, and its ECO rounds the first signed-off ECO revision (`runs/r20b_closure.rst`, `runs/eco_r20b.rst`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `hx_pkg` holds `BANDS` and `SCAN_CHAINS` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model unit tests, generated cases, inputs of the own checks' self-tests, the surviving mutants' patches and lockstep check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, `flow.mk` with the settings, `final.mk` with the hand-off views and `eco.mk` with the ECO rounds |
| `scripts/` | the project's own checks: floorplan and chains, scan shift, four-state reset simulation |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, the feed points of the IR check, the pending list |
| `views/` | the pin order view, generated by `flow/pin_order.tcl` (`make views`) and compared by the sign-off with the rebuilt one |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog 13, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`. `build/` holds every generated result and is not committed.

## Building and tests

`make signoff` builds both revisions from the RTL to the GDS and the hand-off views: the base revision in `build/flow` (`make route`, `make repair` with one judged routed round, `make slew-round` with the judged slew round after it, `make final`, `make views`, and `make routed-timing` at 7.5 and 7.2 ns), then the ECO rounds and the ECO revision in `build/flow/eco` (`make eco`, `make eco-final`). It runs the project's own checks on both routed databases and netlists (`check-floorplan`, `scan-shift`, `xcheck`, `views-check`, and the self-tests on the base revision, among them `clock-arrivals-selftest`), and then `signoff run` on `signoff/hornet_hex.toml` and `signoff/hornet_hex_eco.toml` with any `SIGNOFF_ARGS` (r31 used `-j 7 --record`). With `make -j2 signoff` the base revision's checks and sign-off run beside the ECO rounds (`signoff-base`, `signoff-eco`); each stage keeps its pinned thread count, so the results do not depend on it. The design is flat, one level with no partition, so flat timing is the sign-off's own timing check. `make images` and `make layout-image` draw the placement, congestion and layout pictures.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, runs the scan shift and reset simulations' self-tests (the latter on the synthesized netlist) and the self-test of the global-route stage's clock arrival check, and runs the lockstep check of the surviving mutants and its self-test (`make survivors`, `make survivors-selftest`). It took about 10 minutes on a clean clone of `4179976` with an empty `HOME`.
