# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r19](runs/r19_layout.png)

Routed layout of run r19, the base revision (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden).

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, synthesis, size, floorplan, placement, power grid, scan chains, clock tree, routing, wire estimates and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views of both revisions, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

The RTL is frozen at commit `4dba3d4`. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The outline is frozen with it: core 2353.92 x 1568.70 um from 52% utilization and a 3:2 aspect, and a die of 2376.00 x 1583.82 um (3,763,156 um2, aspect 1.5002) with margins of whole sites and rows (`doc/plan.rst`, Floorplan).

There are two revisions from the same RTL. The base revision closes at 7.5 ns. The ECO revision takes the base revision's routed database to 7.2 ns by timing ECO rounds that resize cells (`make eco`), with macros, pins, power grid and clock tree frozen and at most 2% of instances added or moved.

## Targets and results

Figures of the base revision come from run r19 (`runs/r19_placement.rst`, `runs/r19_closure.rst`): the frozen RTL with the flow of commit `a2bf31b`, built in `build/r19` on 6 threads (detailed routing 12), with one routed repair round, and its whole sign-off runs (`signoff run signoff/hornet_hex.toml -D build=build/r19 -j 6 --record`, then again with `-j 5` once the feed points were moved onto r19's straps and the clock slew row was added to `signoff/pending`). The ECO revision's figures come from its first ECO round (`runs/eco_r1.rst`) in `build/r19/eco`. Flow figures are OpenSTA's with OpenRCX parasitics of each corner, from `make routed-timing` on the final database. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty; hold is also checked at the fast corner (1.32 V, -40 C).

| Target | Specification | Base revision, 7.5 ns (r19) | ECO revision, 7.2 ns | Run and commit |
| --- | --- | --- | --- | --- |
| Core clock | 7.5 ns base, 7.2 ns ECO | sign-off setup -0.131 ns on 6 of 15,988 endpoints (-0.714 ns in all), the stack macro's read data to the walker's restore registers (`signoff/pending`); flow -0.145 ns | from r19's final database -0.445 ns on 10 endpoints (-3.10 ns in all, `make routed-timing`); after ECO round 1 sign-off -0.430 ns on 9 endpoints (-2.628 ns in all), flow -0.444 ns; 7.2 ns is open (`signoff/pending`) | r19, `a2bf31b`; ECO round 1 `runs/eco_r1.rst` |
| Hold, slow and fast | 50 ps uncertainty | sign-off passes at every corner, worst +0.034 ns at the fast corner (flow +0.117 / +0.100 ns with a 0.1 ns repair margin) | sign-off passes at every corner, worst +0.034 ns | r19 |
| `rast_ready` to bank `B_REN` | 65% input delay | +0.312 ns (flow); every `rast_ready` path +0.157 ns | +0.387 ns, every `rast_ready` path +0.232 ns | r19 |
| Cells | about 32,000 standard cells as placed | 65,125 on the routed database (35,442 logic, 7,711 flops, 8,911 ties, 1,911 clock tree, 2,350 hold, 8,083 repair and port buffers, 506 branch buffers, 211 antenna diodes); 52,070 at synthesis, within the sign-off's size check (`doc/plan.rst`, Size) | the base count plus the ECO's changes | r19 |
| Outline | die 3:2 (aspect 1.497 to 1.503, at most 3,778,100 um2), 52% utilization | die 2376.00 x 1583.82 um, aspect 1.5002, 3,763,156 um2; core 2353.92 x 1568.70 um; 52.54% on the routed database | the same | r19, `5fcadb7` |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`) | the same | r19 |
| Global-route overflow | none before detailed routing | 27 gcells at the bank channels' ends; detailed routing was started with them (`runs/r19_placement.rst`) | | r19 |
| Detailed route | no violation | 0 router violations, 0 antenna violations after the repair round; sign-off's routing and antenna checks pass | 0 router violations, 0 antenna violations after round 1 | r19 |
| DRC, LVS | clean | sign-off passes both (the kit's main decks; the extra decks and density are left out, see Status) | sign-off passes both, the same decks | r19, ECO round 1 |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | sign-off passes, worst rail 0.45% (5.4 mV), with the feed points of `signoff/hornet_hex.power.toml` | passes, worst rail 0.47% (5.6 mV), in a rerun of power, IR, slack, clocks and electrical with the workload at 7.2 ns | r19, ECO round 1 |
| ECO changes | at most 2% of instances added or moved, no flop added or removed | | sign-off: 0 added, 0 removed, 2 moved, 3 resized, 137 nets rerouted, 0.003% against the 2% goal; frozen ports, logic, clock tree, pins, pin order and outline pass | ECO round 1 |
| Cull, descent, bucket, out rate | at least 95% each | 99, 100, 100, 100% | | bench in the r19 sign-off run |
| Band latency | at most 6 cycles | 4 cycles | | bench in the r19 sign-off run |
| Coverage | 90% of lines and branches | passes (99.9% of lines, 99.8% of branches) | | r19 sign-off run, and CI |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20; no output of the three survivors differed from the unchanged RTL over 262 lockstep runs (`make survivors`; a comparison over those runs, not a proof) | | r19 sign-off run, and CI |
| Whole sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass and 4 are N/A; slack, electrical and clocks are open and listed in `signoff/pending` (run 1 was SIGNOFF FAIL from the clock slew alone, before its pending row) | not signed off: SIGNOFF FAIL in its one whole run (26 checks pass): slack, electrical and clocks, whose rows were added to `signoff/pending` after it, and power and IR, because the power workload ran at 7.5 ns; with the workload at 7.2 ns a rerun of those five checks passed power (72.6 mW) and IR and left the other three open, SIGNOFF PARTIAL | r19, ECO round 1 |

## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size (frozen at `4dba3d4`), the self-checking testbench (eleven runs, coverage and mutant bars met in CI, the surviving mutants compared in lockstep with `make survivors`), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, placement with the merger beside its port, the clock tree, global and detailed routing and judged repair rounds on the routed database to the final database, the GDS and the hand-off views of both revisions, with the project's own checks in `make signoff`. The die is 3:2. In r19's whole sign-off run DRC (the kit's main decks), LVS, antenna, routing, IR drop, equivalence with the synthesized netlist and the RTL, crossings, gate-level simulation, bench, coverage and mutants pass.

Open, the base revision (not signed off); the first three items are in `signoff/pending` with their figures and causes:

- Setup at 7.5 ns misses by 0.131 ns on 6 of 15,988 endpoints (sign-off, func mode, slow corner). All six are the walker's restore and staging registers fed by the stack macro `u_stack.u_lo`: its read data arrives 5.57 ns after its clock and crosses the die through seven `sg13g2_buf_16` repeaters, because these registers take read data bits that also feed other loads and are placed with the walker rather than beside the stack's pins (`runs/r19_closure.rst`). Holding them at the stack, as `flow/channels.tcl` holds the registers that alone capture a macro output, is the next fix; sizing cannot close these paths.
- 20 slow-corner pins break their slew limit, the worst the stack input `u_stack.u_hi/A_DIN[8]` (1.185 ns against its Liberty limit of 0.595 ns). r19 ran one of the flow's two routed repair rounds; the second, which sees the first round's nets routed, was left out for time.
- One clock pin breaks the sign-off's 150 ps clock slew limit at the typical corner: `stack_enable` (155.26 ps), a register held in the stack channel and clocked straight from a trunk buffer north of the stack whose wire runs round the macro. The flow checks clock slew only at the slow and fast corners against 1 ns, so it never saw this limit (`signoff/pending`).
- Hold passes at sign-off with +0.034 ns at the fast corner, where the flow read +0.100 ns; the ECO has only those 34 ps to spend (`doc/plan.rst`, Placement).
- Global routing of r19 ended with 27 overflowing gcells at the bank channels' ends, and detailed routing was started with them (it ended clean).

Open, the ECO revision:

- 7.2 ns is open. After ECO round 1 the ECO revision misses by 0.430 ns on 9 endpoints at sign-off (-2.628 ns in all; flow -0.444 ns), the same stack read paths as at 7.5 ns. Sizing cannot close them, setup repair with buffering stops inside the incremental global route (RSZ-0074), and moving the capture registers towards the stack was not tried. Rounds 2 and 3 were not run (`runs/eco_r1.rst`).
- The ECO revision's one whole sign-off run ended SIGNOFF FAIL (26 checks pass, frozen, equivalence and the 2% goal among them): slack, electrical and clocks, listed in `signoff/pending` after it, and power and IR, because the workload ran at 7.5 ns. With the workload at 7.2 ns, a rerun of those five checks passed power and IR and left the other three open (SIGNOFF PARTIAL); no whole run has been made since. Release 1.0 is not marked, and the netlist freeze of the base revision is not declared, since neither revision is signed off.

Open, both:

- DRC runs the kit's main decks only. The extra (maximum) rule decks are left out (`[decks] extra_rules = false`), as a release run leaves them out above 10,000 cells: they run flat on one thread, and in r15's run two of the six (`extra0`, 181 rules, and `extra4`, the latch-up rules LU.c and LU.c1) had not ended after 135 minutes, while the other four found no violation. The kit's density rules are not run (`[decks] density` is not set), and the layout has no metal fill.
- The block has about twice the specification's 32,000 placed cells. Logic and flops alone are 43,063 at `BANDS` = 8, the lowest accepted value, and 8,911 ties hold the reset pins of flops without a reset and the macros' unused inputs. Sharing one tie among up to eight pins would remove about 7,900 cells; that is area recovery for a later revision (`doc/plan.rst`, Size).
- The output registers of the `rast_` port now sit beside the pins and need hold delay against `rast_ready`'s minimum input delay of zero; one delay cell still serves three of them on a shared net, on a path with +0.157 ns of setup slack (`runs/r19_closure.rst`).
- The four-state reset simulation runs on netlists only, because Icarus 13 cannot build the RTL (`doc/verification.rst`).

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

`make signoff` builds both revisions from the RTL to the GDS and the hand-off views: the base revision in `build/flow` (`make route`, `make repair` with two judged routed rounds, `make final`, `make views`, and `make routed-timing` at 7.5 and 7.2 ns), then the ECO rounds and the ECO revision in `build/flow/eco` (`make eco`, `make eco-final`). It runs the project's own checks on both routed databases and netlists (`check-floorplan`, `scan-shift`, `xcheck`, and the self-tests on the base revision), and then `signoff run` on `signoff/hornet_hex.toml` and `signoff/hornet_hex_eco.toml` with any `SIGNOFF_ARGS` (r19 used `-j 6 --record`). The design is flat, one level with no partition, so flat timing is the sign-off's own timing check. `make images` and `make layout-image` draw the placement, congestion and layout pictures.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, runs the scan shift and reset simulations' self-tests (the latter on the synthesized netlist), and runs the lockstep check of the surviving mutants and its self-test (`make survivors`, `make survivors-selftest`). It took 20 to 31 minutes in the last runs on a clean clone.
