# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r20](runs/r20_layout.png)

Routed layout of run r20, the base revision (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden).

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, synthesis, size, floorplan, placement, power grid, scan chains, clock tree, routing, wire estimates and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views of both revisions, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

The RTL is frozen at commit `4dba3d4`. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The outline is frozen with it: core 2353.92 x 1568.70 um from 52% utilization and a 3:2 aspect, and a die of 2376.00 x 1583.82 um (3,763,156 um2, aspect 1.5002) with margins of whole sites and rows (`doc/plan.rst`, Floorplan).

There are two revisions from the same RTL. The base revision closes at 7.5 ns. The ECO revision takes the base revision's routed database to 7.2 ns by timing ECO rounds that resize cells (`make eco`), with macros, pins, power grid and clock tree frozen and at most 2% of instances added or moved.

## Targets and results

Figures of the base revision come from run r20 (`runs/r20_placement.rst`, `runs/r20_closure.rst`): the frozen RTL with the flow of commit `544b780` to global routing and `d43c5fd` from there, built in `build/r20` on 6 threads (detailed routing 12). Neither of its routed repair rounds was kept, so its final database is the routed database itself (`make final FINAL_FROM=build/r20/5_2_repair.odb`). Its whole sign-off run is `signoff run signoff/hornet_hex.toml -D build=build/r20 -j 11 --record`. Flow figures are OpenSTA's with OpenRCX parasitics of each corner, from `make routed-timing` on the final database. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty; hold is also checked at the fast corner (1.32 V, -40 C). The ECO revision has not been built on r20: its figures are those of ECO round 1 on r19's final database (`runs/eco_r1.rst`), the previous base.

| Target | Specification | Base revision, 7.5 ns (r20) | ECO revision, 7.2 ns | Run and commit |
| --- | --- | --- | --- | --- |
| Core clock | 7.5 ns base, 7.2 ns ECO | sign-off setup passes at every corner in both modes, worst +0.073 ns; flow +0.091 ns, no failing endpoint (r19: sign-off -0.131 ns on 6 endpoints) | r20's final database at 7.2 ns: -0.028 ns on 8 endpoints, -0.118 ns in all (flow); ECO round 1 on r19: sign-off -0.430 ns on 9 endpoints | r20, `d43c5fd`; ECO round 1 `runs/eco_r1.rst` |
| Hold, slow and fast | 50 ps uncertainty | sign-off -0.055 ns on 7 endpoints at the slow corner (a bank's write data into `u_bank3.u_hi/A_DIN[30]`) and -0.081 ns on 12 at the fast corner (`rast_ready` into `u_bank2.u_hi/B_REN`); flow -0.076 ns (slow) and -0.046 ns (fast) at two SRAM inputs (`signoff/pending`) | on r19: passes at every corner, worst +0.034 ns | r20 |
| `rast_ready` to bank `B_REN` | 65% input delay | +0.371 ns (flow); every `rast_ready` path +0.091 ns | | r20 |
| Clock-pin slew | 150 ps at the typical corner | sign-off passes (clock-pin slew 43.9 ps at typical, port skew, tree); clock skew 1.22 ns, insertion 2.51 ns at the slow corner; flow 0.064 ns at the slow corner | on r19: 155.26 ps (`signoff/pending`) | r20 |
| Slew and capacitance | Liberty and SDC limits | sign-off 99 slow-corner and 3 typical-corner slew pins, the worst `_70275_/A2` 1.586 ns against 1 ns, no capacitance miss; flow 95 slew pins, no capacitance miss (`signoff/pending`) | on r19: 20 slew pins | r20 |
| Cells | about 32,000 standard cells as placed | 65,627 placed cells on the routed database (sign-off and `make check-floorplan`); 52,070 at synthesis, within the sign-off's size check (`doc/plan.rst`, Size; r19's breakdown there) | the base count plus the ECO's changes | r20 |
| Outline | die 3:2 (aspect 1.497 to 1.503, at most 3,778,100 um2), 52% utilization | die 2376.00 x 1583.82 um, aspect 1.5002, 3,763,156 um2; core 2353.92 x 1568.70 um; 52.84% on the routed database | the same | r20, `5fcadb7` |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`) | the same | r20 |
| Global-route overflow | none before detailed routing | 117 gcells at the bank channels' ends; detailed routing was started with them and ended clean (`runs/r20_placement.rst`) | | r20 |
| Detailed route | no violation | 0 router violations in 8 rounds; sign-off routing passes, antenna fails on 131 nets (ratios up to 327.81 against 200), because the flow repairs antennas in the routed rounds and none was kept (`signoff/pending`) | on r19: 0 router and antenna violations after round 1 | r20 |
| DRC, LVS | clean | sign-off passes both, 0 DRC violations (the kit's main decks; the extra decks and density are left out, see Status) | on r19: sign-off passes both | r20 |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | sign-off passes, worst rail 0.57% at 70.1 mW, with the feed points of `signoff/hornet_hex.power.toml` | on r19: 0.47% | r20 |
| ECO changes | at most 2% of instances added or moved, no flop added or removed | | on r19: 0 added, 0 removed, 2 moved, 3 resized, 0.003% against the 2% goal | ECO round 1 |
| Cull, descent, bucket, out rate | at least 95% each | passes (bench in the sign-off run) | | bench in the r20 sign-off run |
| Band latency | at most 6 cycles | passes (bench in the sign-off run) | | bench in the r20 sign-off run |
| Coverage | 90% of lines and branches | passes | | r20 sign-off run, and CI |
| Mutants caught | 85% of 30, 70% of 20 in control | passes; no output of the three survivors differed from the unchanged RTL over 262 lockstep runs (`make survivors`; a comparison over those runs, not a proof) | | r20 sign-off run, and CI |
| Liberty views | port timing of the views as the block's | slow view within 5 ps of the block on every port: 748 slacks of 404 signal ports within 0.6 ps (`make views-check`) | | r20 |
| Whole sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, 27 checks pass and 4 are N/A; antenna failed (its row was added to `signoff/pending` during the run), slack (hold) and electrical are open in `signoff/pending` | not signed off: on r19, SIGNOFF FAIL in its one whole run; a rerun of five checks with the workload at 7.2 ns passed power and IR, SIGNOFF PARTIAL | r20, ECO round 1 |

## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size (frozen at `4dba3d4`), the self-checking testbench (eleven runs, coverage and mutant bars met in CI, the surviving mutants compared in lockstep with `make survivors`), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, placement with the merger beside its port and every only load of a macro output at its pin, the clock tree with leaf buffers for the registers that it leaves on trunk nets, global and detailed routing and judged repair rounds on the routed database to the final database, the GDS and the hand-off views of both revisions, with the project's own checks in `make signoff`. The Liberty views are written without driving cells and their port timing is checked against the block's (`make views-check`). In r20's whole sign-off run setup, clocks, routing, IR drop, equivalence with the synthesized netlist and the RTL, crossings, gate-level simulation, bench, coverage and mutants pass, as do the project's own floorplan check, scan shift, four-state reset simulation and view check on its final database.

Open, the base revision (not signed off); the items are in `signoff/pending` with their figures and causes:

- Hold misses at two SRAM inputs: a bank's write data into `u_bank3.u_hi/A_DIN[30]` at the slow corner (-0.076 ns in the flow, the macro's hold time is 0.98 ns and its clock arrives 0.58 ns after the register's) and `rast_ready` into `u_bank2.u_hi/B_REN` at the fast corner (-0.046 ns). Both routed repair rounds that fixed them were rejected by their judge, because hold repair put its delay at the driver's end of the `B_REN` branches, in the centre channel, where a weak cell drives the wire round the macro: setup on `rast_ready` to `B_REN` read -0.409 ns (delay cells) and -1.406 ns (plain buffers) once routed. The next fix is to put the SRAM inputs' hold delay after the branch buffer beside the pin (`runs/r20_closure.rst`).
- 131 nets break an antenna rule at sign-off, because the flow repairs antennas at the end of each routed repair round and neither of r20's rounds was kept (they had taken 138 and 136 violations to 0). r19's final database, from a kept round, passes the antenna check.
- 99 slow-corner pins over their slew limit at sign-off (95 in the flow), because no routed repair round was kept. Both rejected rounds left 9 to 14, the stack inputs `u_stack.u_hi/A_DIN[7:10]` (up to 1.2 ns against 0.595 ns) among them: their nets come from the walker north of the stack and run round `u_stack.u_lo`, and the rounds size their repeaters by straight-line estimates.
- The clock tree clusters sinks on both sides of a macro. At global routing a level-7 net runs from bank 2's channel round `u_bank2.u_hi` to a leaf buffer, and hold repair there started from -0.758 ns on 993 endpoints (r19: -0.461 ns on 678), which puts hold buffers on setup paths (`runs/r20_placement.rst`).
- Global routing of r20 ended with 117 overflowing gcells at the bank channels' ends (r19: 27); detailed routing resolved them in 8 rounds.
- The pins are placed by the flow in each run, so the pin order changed from r19 to r20 (`views/hornet_hex.pins` is r20's). Fixing the pins to the committed order is open.

Open, the ECO revision:

- The ECO revision has not been rebuilt on r20. Its only whole sign-off run was of ECO round 1 on r19's database (SIGNOFF FAIL: slack -0.430 ns, electrical, clocks, and power and IR with the workload at 7.5 ns; a rerun of five checks with the workload at 7.2 ns passed power and IR). r20's final database misses 7.2 ns by 0.028 ns on 8 endpoints in the flow, within reach of sizing. Release 1.0 is not marked, and the netlist freeze of the base revision is not declared, since neither revision is signed off.

Open, both:

- DRC runs the kit's main decks only. The extra (maximum) rule decks are left out (`[decks] extra_rules = false`), as a release run leaves them out above 10,000 cells: they run flat on one thread, and in r15's run two of the six (`extra0`, 181 rules, and `extra4`, the latch-up rules LU.c and LU.c1) had not ended after 135 minutes, while the other four found no violation. The kit's density rules are not run (`[decks] density` is not set), and the layout has no metal fill.
- The block has about twice the specification's 32,000 placed cells. Logic and flops alone are 43,063 at `BANDS` = 8, the lowest accepted value, and 8,911 ties hold the reset pins of flops without a reset and the macros' unused inputs. Sharing one tie among up to eight pins would remove about 7,900 cells; that is area recovery for a later revision (`doc/plan.rst`, Size).
- The Liberty views' port timing holds `set_max_delay -ignore_clock_latency` only without that option, so a chip that bounds `rst_n` or `ring_rst_n` with it against the views reads the reset synchronizers' clock latency as extra slack (`doc/integration.rst`).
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

`make signoff` builds both revisions from the RTL to the GDS and the hand-off views: the base revision in `build/flow` (`make route`, `make repair` with two judged routed rounds, `make final`, `make views`, and `make routed-timing` at 7.5 and 7.2 ns), then the ECO rounds and the ECO revision in `build/flow/eco` (`make eco`, `make eco-final`). It runs the project's own checks on both routed databases and netlists (`check-floorplan`, `scan-shift`, `xcheck`, `views-check`, and the self-tests on the base revision), and then `signoff run` on `signoff/hornet_hex.toml` and `signoff/hornet_hex_eco.toml` with any `SIGNOFF_ARGS` (r20 used `-j 11 --record`). The design is flat, one level with no partition, so flat timing is the sign-off's own timing check. `make images` and `make layout-image` draw the placement, congestion and layout pictures.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, runs the scan shift and reset simulations' self-tests (the latter on the synthesized netlist), and runs the lockstep check of the surviving mutants and its self-test (`make survivors`, `make survivors-selftest`). It took 20 to 31 minutes in the last runs on a clean clone.
