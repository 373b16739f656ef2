# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r14](runs/r14_layout.png)

Routed layout of run r14 (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden).

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, floorplan, scan chains, clock tree, routing and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

The RTL is frozen at commit `4dba3d4`. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The outline is frozen with it: core 2353.92 x 1568.70 um, die 2374.08 x 1591.38 um (3,778,063 um2), from 52% utilization and a 3:2 aspect (`doc/plan.rst`, Floorplan).

## Targets and results

Figures come from run r14 (`runs/r14_frozen.rst`): the frozen RTL of commit `4dba3d4` with the flow of commit `a696f67`, 6 threads (detailed routing 12). Placement and clock-tree timing is OpenROAD's with estimated parasitics; routed timing and every other layout figure is the sign-off's, where the row says so. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty; hold is also checked at the fast corner (1.32 V, -40 C).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, base | 7.5 ns | placed +0.299 ns, after the tree +0.133 ns, global route -1.649 ns; routed sign-off -3.469 ns on 196 endpoints (slow, extracted; `signoff/pending`) | r14 |
| Core clock, ECO (same database) | 7.2 ns | placed +0.002 ns, after the tree -0.047 ns; routed not reported from the routed database yet | r14 |
| Hold, slow / fast | 50 ps uncertainty | after the tree +0.094 / +0.028 ns; routed sign-off -0.255 / -0.092 ns at SRAM inputs (28 and 40 endpoints) | r14 |
| `rast_ready` to bank `B_REN` | 65% input delay | +0.317 ns at 7.5 ns and +0.212 ns at 7.2 ns after the tree | r14 |
| Cells | at most 96,000 at synthesis (1.5 x 64,000) | 51,736 at synthesis (42,729 logic, 8,932 ties, 7,711 flops), 61,621 after the tree | r14 |
| Outline | 3:2, 52% on the routed database | core 2353.92 x 1568.70 um, aspect 1.5006; 51.95% on the routed database (1,047,346 um2 of cells without fillers, 871,111 um2 of macros) | r14 |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`); shift simulation passes on the placed and the final netlist | r14 |
| Global-route overflow | none before detailed routing | 2 after global route, 5 after the repairs | r14 |
| Detailed route | no violation | 500 router violations after a route stopped at four rounds, 176 antenna nets | r14 |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | 4.05% VDD, 3.83% VSS (sign-off; feed points in `signoff/hornet_hex.power.toml`) | r14 |
| Cull, descent, bucket, out rate | at least 95% each | 99, 100, 100, 100% | bench, CI of `a696f67` |
| Band latency | at most 6 cycles | 4 cycles | bench, CI of `a696f67` |
| Coverage | 90% of lines and branches | passes (in CI) | CI of `a696f67` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20; the three survivors cannot change an output (`doc/verification.rst`, Limits) | CI of `a696f67` |
| Whole sign-off | SIGNOFF PASS | not signed off: first whole run on r14, 17 checks passed, 10 failed, drc and lvs still running when the figures were taken (Status) | r14 |


## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size (frozen at `4dba3d4`), the self-checking testbench (eleven runs, coverage and mutant bars met in CI), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, the clock tree, global and detailed routing to the final database, the GDS and the hand-off views, with the project's own checks in `make signoff`.

Open (not signed off):

- The whole sign-off run of r14 (`signoff run signoff/hornet_hex.toml -D build=build/flow_b3`) was still in its deck checks (drc, lvs) when these figures were taken. Passed: lock, design, size, bench, equiv, coverage, placement, gatesim, mutants, grid, macros, parasitics, corners, power, constrained, exceptions, sdc. structure and crossings failed on unlisted constant ports and on the ring chain's scan output being timed against `clk`; both passed in a second run (`--only structure,crossings,slack`) with the `[[allow]]` entries and the SDC change of the landing commit. Failed and listed in `signoff/pending` with figures and causes: routing, antenna, electrical, slack, clocks, rtl and ir, with drc and lvs, whose failure follows from the stopped route.
- The RTL match (`rtl`) finds 12 registers whose next states differ from the RTL and 4 without a partner, among them the bucket's tail pointers and a bank address bit; not analysed yet. The bench passes on the synthesized and final netlists.
- Static IR drop is 4.05% on VDD and 3.83% on VSS against 3%: by the strap positions, the east strip and the column gap lack a TopMetal1 strap of one net each. Straps of both nets there are the fix.
- Detailed routing has not been run to the end: r14 stopped it after four rounds (500 violations) to reach the sign-off run, and no antenna round followed. A full route and the antenna rounds come next.
- Slew, capacitance and timing on the routed database: nets that global routing took round the bank macros after the slew repair leave 1,954 slow-corner slew violations, setup -3.47 ns and recovery -1.64 ns at 7.5 ns; SRAM input hold misses by 0.26 ns. They need repair on the routed database, which is also where the 7.2 ns ECO starts. 7.2 ns was within 0.05 ns after the tree.
- Global route leaves 5 overflows after the repairs, against the rule of none before detailed routing.
- The placed count (about 62,000 after the tree) is far above the planned 32,000: 8,932 ties hold the reset pins of flops without a reset and the macros' unused pins. One tie for up to eight pins would remove about 7,900 cells; not done.
- The hand-off views (`make views`: LEF, Liberty for slow, typical and fast, SPEF, SDC) have been built only on a stand-in database, not on r14.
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

`make signoff` builds everything from the RTL to the GDS and the hand-off views in `build/flow` (`make route`, `make final`, `make views`), runs the project's own checks on the routed database and netlist (`check-floorplan`, `scan-shift`, `xcheck` and their self-tests), and then `signoff run signoff/hornet_hex.toml`. The design is flat, one level with no partition, so flat timing is the sign-off's own timing check.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, and runs the scan shift and reset simulations' self-tests, the latter on the synthesized netlist.
