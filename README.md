# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r16](runs/r16_layout.png)

Routed layout of run r16 (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden).

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, synthesis, floorplan, power grid, scan chains, clock tree, routing, wire estimates and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

The RTL is frozen at commit `4dba3d4`. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The outline is frozen with it: core 2353.92 x 1568.70 um, die 2374.08 x 1591.38 um (3,778,063 um2), from 52% utilization and a 3:2 aspect (`doc/plan.rst`, Floorplan).

## Targets and results

Figures come from run r16 (`runs/r16_routed.rst`): the frozen RTL of commit `4dba3d4` with the flow of commit `be085aa`, built in `build/r16` on 6 threads (detailed routing 12), and its whole sign-off runs (`make signoff SIGNOFF_ARGS="-j 12 --record"` with `BUILD=build/r16`, then `signoff run` again once the pending list was brought up to date). Placement, clock-tree and global-route timing is OpenROAD's with estimated parasitics; routed figures are the sign-off's where the row says so. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty; hold is also checked at the fast corner (1.32 V, -40 C).

The flow at the head of `main` differs from r16's in one step: its wire estimates are scaled to the extraction (`doc/plan.rst`, Wire estimates). A trial of it, r17 (`runs/r17_correlation.rst`), was built through detailed routing and extraction only; its figures are in the last column where given.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, base | 7.5 ns | placed -0.160 ns, after the tree -0.459 ns, global route -0.785 ns; routed sign-off -1.258 ns on 85 of 15,988 endpoints (func, slow; `signoff/pending`). r17: routed -0.465 ns before any routed repair (OpenSTA, extracted) | r16 |
| Core clock, ECO (same database) | 7.2 ns | routed -1.544 ns (OpenSTA on the final database with the views' parasitics, `make routed-timing`); the ECO has not started | r16 |
| Hold, slow / fast | 50 ps uncertainty | routed sign-off passes at every corner, SRAM inputs included (worst +0.016 ns; flow: +0.124 / +0.033 ns) | r16 |
| `rast_ready` to bank `B_REN` | 65% input delay | routed +0.230 ns at 7.5 ns and -0.063 ns at 7.2 ns (`make routed-timing`) | r16 |
| Cells | at most 96,000 at synthesis (1.5 x 64,000) | 52,070 at synthesis (43,063 logic, 8,932 ties, 7,711 flops), 63,034 placed on the routed database | r16 |
| Outline | 3:2, 52% on the routed database | core 2353.92 x 1568.70 um, aspect 1.5006; 51.91% on the routed database (1,045,764 um2 of cells without fillers, 871,111 um2 of macros) | r16 |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`); shift simulation passes on the final netlist | r16 |
| Global-route overflow | none before detailed routing | 0 after global route and 0 after its repairs | r16 |
| Detailed route | no violation | 0 router violations; sign-off's routing and antenna checks pass | r16 |
| DRC, LVS | clean | sign-off passes both (the kit's main decks; the extra decks are left out, as at a release, see Status) | r16 |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | 0.73% VDD, 0.64% VSS (sign-off; feed points in `signoff/hornet_hex.power.toml`) | r16 |
| Cull, descent, bucket, out rate | at least 95% each | 99, 100, 100, 100% | bench in the r16 sign-off run |
| Band latency | at most 6 cycles | 4 cycles | bench in the r16 sign-off run |
| Coverage | 90% of lines and branches | passes | r16 sign-off run, and CI |
| Mutants caught | 85% of 30, 70% of 20 in control | passes; the survivors cannot change an output (`doc/verification.rst`, Limits) | r16 sign-off run, and CI |
| Whole sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 27 checks pass and 5 are N/A; slack and electrical are open and listed in `signoff/pending`. DRC ran without the extra rule decks (Status) | r16 |

## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size (frozen at `4dba3d4`), the self-checking testbench (eleven runs, coverage and mutant bars met in CI), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, the clock tree, global and detailed routing and two repair rounds on the routed database to the final database, the GDS and the hand-off views, with the project's own checks in `make signoff`. In r16's whole sign-off run DRC and LVS pass (r15's faults at the macros' lower edges are gone with the row that abutted them), and so do the antenna, clock, routing, RTL-match and IR checks.

Open (not signed off), each in `signoff/pending` with its figure:

- Setup at 7.5 ns misses by 1.258 ns on 85 endpoints at the slow corner (sign-off, func mode), and 206 slow-corner pins break the 1 ns slew limit, one output drives 379 fF against 300. The routed repair rounds judge every net that they create with wire-load estimates (EST-0027), so their buffers are too weak for the routed wires: r16's first round took the slow corner from -1.437 to -3.857 ns by the extraction that followed it, and the second round back to -1.244 ns (`runs/r16_routed.rst`). The fix is in the stages before routing: with wire estimates scaled to the extraction (r17) the routed database read -0.465 ns and 554 slew pins before any routed repair, against r16's -1.437 ns and 1,754. r17's repair rounds, GDS and sign-off have not been run; the routed rounds are also to size cells rather than add buffers. Hold, recovery and removal pass.
- The 7.2 ns ECO has not started. From r16's routed database 7.2 ns misses by 1.544 ns (`make routed-timing`).
- At placement and after the tree of r17 every failing path starts at `rast_ready` (65% of the period outside the block); the worst reaches `u_merge.read_room[1]` through nine wire buffers, because the placer is not timing-driven and put the merger's flops west of the east bank column.
- DRC ran the kit's main decks only. The extra (maximum) rule decks are left out (`[decks] extra_rules = false`), as a release run leaves them out above 10,000 cells: they run flat on one thread, and in r15's run two of the six (`extra0`, 181 rules, and `extra4`, the latch-up rules LU.c and LU.c1) had not ended after 135 minutes, while the other four found no violation. The kit's density rules are not run (`[decks] density` is not set), and the layout has no metal fill.
- The placed count (about 63,000) is far above the planned 32,000: 8,932 ties hold the reset pins of flops without a reset and the macros' unused pins. One tie for up to eight pins would remove about 7,900 cells; not done.
- The four-state reset simulation runs on netlists only, because Icarus 13 cannot build the RTL (`doc/verification.rst`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `hx_pkg` holds `BANDS` and `SCAN_CHAINS` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | model unit tests, generated cases, inputs of the own checks' self-tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, `flow.mk` with the settings and `final.mk` with the hand-off views |
| `scripts/` | the project's own checks: floorplan and chains, scan shift, four-state reset simulation |
| `signoff/` | sign-off configuration, the specification's limits, the feed points of the IR check, the pending list |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog 13, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`. `build/` holds every generated result and is not committed.

## Building and tests

`make signoff` builds everything from the RTL to the GDS and the hand-off views in `build/flow` (`make route`, `make repair`, `make final`, `make views`), reports routed timing at 7.5 and 7.2 ns (`make routed-timing`), runs the project's own checks on the routed database and netlist (`check-floorplan`, `scan-shift`, `xcheck` and their self-tests), and then `signoff run signoff/hornet_hex.toml` with any `SIGNOFF_ARGS` (r16 used `-j 12 --record`). The design is flat, one level with no partition, so flat timing is the sign-off's own timing check.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, and runs the scan shift and reset simulations' self-tests, the latter on the synthesized netlist.
