# hornet_hex

`hornet_hex` is one channel of the mask-database hierarchy expander in the render ASIC of a reticle-inspection tool, built in IHP SG13G2. A swath-window command names a window and a root cell. The block walks the compiled database over an AXI4 read port, transforms and culls cell references and arrays, cuts the leaf trapezoids at band boundaries, sorts the pieces into band buckets held in eight two-port SRAMs, and sends the window's pieces to its rasterizer in ascending band order. Control and status registers sit on a 25 MHz register ring. The walker's stack lives in two single-port SRAMs.

![routed layout of run r29](runs/r29_layout.png)

Routed layout of run r29, the latest clean-checkout run's final database of the base revision (cells, signal wires on Metal1 to Metal5, fillers and supply straps hidden). `runs/r20b_layout.png` is r20b's, the signed-off base revision's.

The specification is [doc/interface.rst](doc/interface.rst) (ports, records, walk and piece rules, registers, resets). [doc/plan.rst](doc/plan.rst) gives the units, pipelines, memories, clocking, synthesis, size, floorplan, placement, power grid, scan chains, clock tree, routing, wire estimates and budgets, [doc/integration.rst](doc/integration.rst) what the chip needs to know and the hand-off views of both revisions, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and [doc/verification.rst](doc/verification.rst) the testbench's runs and the project's own checks.

The RTL is frozen at commit `4dba3d4`. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The outline is frozen with it: core 2353.92 x 1568.70 um from 52% utilization and a 3:2 aspect, and a die of 2376.00 x 1583.82 um (3,763,156 um2, aspect 1.5002) with margins of whole sites and rows (`doc/plan.rst`, Floorplan).

There are two revisions from the same RTL. The databases of run r20b (the base revision) and of its ECO rounds are signed off (SIGNOFF PASS). The committed flow has not yet given SIGNOFF PASS from a clean checkout on this machine: the release runs r23, r25, r26, r27, r28 and r29 (`runs/r23_release.rst`, `runs/r25_release.rst`, `runs/r26_release.rst`, `runs/r27_release.rst`, `runs/r28_release.rst`, `runs/r29_release.rst`) failed the base sign-off, so release 1.0 is not marked (see Status). The latest, r29 (commit `8b0920c`), failed it on six slew pins only, the loads of one net (29 checks passed, port skew 0.294 ns). The base revision closes at 7.5 ns. The ECO revision takes the base revision's routed database to 7.2 ns by timing ECO rounds (`make eco`), with macros, pins, power grid and clock tree frozen and at most 2% of instances added or moved.

## Targets and results

Figures of the base revision come from run r20b (`runs/r20b_closure.rst`): r20's database to detailed routing (the frozen RTL with the flow of commit `544b780`; `runs/r20_placement.rst`, `runs/r20_closure.rst`) and one routed repair round of commit `f0c5b32`, judged by the rule of `be7ef8c`, built in `build/r20b` on 6 threads (detailed routing 12, the routed round's router 8). Its whole sign-off run is `signoff run signoff/hornet_hex.toml -D build=build/r20b -j 7 --record`, which gave **SIGNOFF PASS** (30 checks passed, 4 not applicable). Flow figures are OpenSTA's with OpenRCX parasitics of each corner, from `make routed-timing` on the final database. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty; hold is also checked at the fast corner (1.32 V, -40 C). The ECO revision's figures come from three ECO rounds on r20b's final database with the flow of this commit (`runs/eco_r20b.rst`, `build/r20b/eco`) and its whole sign-off run `signoff run signoff/hornet_hex_eco.toml -D build=build/r20b/eco -D base=build/r20b -j 8 --record`, which gave **SIGNOFF PASS** (31 checks passed, 3 not applicable).

Two clean-checkout runs of `make -j2 signoff SIGNOFF_ARGS="-j 7 --record"` followed:

- r22 (`runs/r22_release.rst`, commit `7c0ee31`, on an earlier machine) rebuilt r20b's and the ECO rounds' databases. Every stage output equalled the run that first made it, by SHA-256. Its base sign-off gave SIGNOFF PASS, with 99 of 100 report figures equal to r20b's. The machine was shut down during its ECO sign-off.
- r23 (`runs/r23_release.rst`, commit `0ea73e3`, on this machine) matched r20's figures through global routing. Detailed routing departed from r20's in its first pass, and the routed round then left seven slew misses and one capacitance miss. These are single wires of about 280 um whose far-end slew is set by the wire, which the round's sizing cannot mend. Base revision: **SIGNOFF FAIL**, on `electrical` only. ECO revision: its three ECO rounds reached +0.054 ns at 7.2 ns (flow, extracted; 0 added, 2 moved, 9 resized against the base) and kept the base's slew and capacitance misses, which the rounds do not repair; its sign-off gave **SIGNOFF FAIL** on `electrical` only (setup +0.036 ns, hold +0.045 ns, 0.0030% of instances changed).

- r24 (`runs/r24_routes.rst`, commit `55c5a01`) ran the routed round with the route handling of `flow/routes.tcl` on a copy of r23's stages: slew and capacitance misses fell from 7 and 1 to 0, and its base sign-off gave **SIGNOFF PASS** (setup +0.103 ns, fast hold +0.051 ns). It is not a clean-checkout run.
- r25 (`runs/r25_release.rst`, commit `55c5a01`, clean checkout on this machine) synthesized another netlist than r23 from the same inputs (the cause is not found) and so placed and routed anew. Base revision: **SIGNOFF FAIL** on `electrical` (one SRAM input, `u_stack.u_hi/A_DIN[8]`, 0.6205 ns against 0.5952 ns) and on `rebuilt` (the pin placer ordered 324 pins differently from the committed view). Setup +0.101 ns, fast hold +0.0505 ns and every other check passed. The machine was shut down during its ECO rounds. The fixes of both failures (`78bf17c`, `18429ae`, `88b6f9a`) were in r26.
- r26 (`runs/r26_release.rst`, commit `88b6f9a`, clean checkout on a new machine of the same kind, about 2 h 15 min for both revisions) passed `rebuilt` (pins from the committed view) and `lock`, but synthesized yet another netlist. Global routing's estimate of one clock net that goes round `u_bank1.u_lo` put six leaf buffers 1.5 ns late, and hold repair at global routing added about 1,300 delay cells for a miss that the extraction does not show (0.35 ns of skew there). Base revision: **SIGNOFF FAIL** on setup (-0.575 ns), slew (10 pins, on those delay cells) and port skew (0.556 ns against 0.5 ns). ECO revision: **SIGNOFF FAIL** on slew and port skew; its setup passes at 7.2 ns (+0.016 ns, 0 added, 21 moved). Its fix, clock nets on Metal4 and Metal5 and a check of every clock pin's arrival before hold repair at global routing, is in the flow since `20ebd1a` and `77c3c9f`.
- r27a (`runs/r27a_clock_layers.rst`, commit `20ebd1a`, clean checkout) stopped at that check, whose limit was then 0.5 ns: with clock nets on Metal4 and Metal5 the 7,729 clock pins' arrivals rose from the tree stage's estimate to global routing's by 0.06 ns at the median and 0.63 ns at most, and by 0.71 and 1.81 ns with Metal2 to Metal5 on the same tree. The limit is 1.0 ns since `77c3c9f`.
- r27 (`runs/r27_release.rst`, commit `77c3c9f`, clean checkout, another netlist) kept setup through global routing (+0.118 ns at 7.5 ns, against -2.501 ns in r26) with 84 hold buffers there instead of about 1,300, and routed with 0 violations. Its routed round cleared hold and 69 of 72 slew pins, but its hold repair put an `sg13g2_buf_1` on a long routed net on the way from `rast_ready` to `u_bank2.u_hi/B_REN`, judged without its wire, and setup read -0.489 ns once extracted; the judge kept the unrepaired detailed route. Base sign-off, stopped after 23 minutes with DRC and LVS still running: **SIGNOFF FAIL** on antenna (156 nets), slew (77 pins), hold (-0.118 ns fast, 3 endpoints) and port skew (0.543 ns, `u_merge.state[3]`, as in r26); setup and the other checks that ended passed. The ECO revision was not run to the end. Since `45a9ea2` the round's hold repair may not buffer a net whose pins span more than 200 um. Trial r27b reran the round of `45a9ea2` on r27's detailed route: the round was kept (flow, extracted: setup +0.191 ns, hold +0.018 ns fast, 0 slew and capacitance pins, antennas repaired), and `signoff run --only antenna,parasitics,slack,clocks,electrical,routing` on its final database passed all but `clocks`: port skew 0.546 ns at `u_merge.state[3]` (sign-off setup +0.208 ns, hold +0.008 ns). Its other checks and its ECO rounds were not run; it is not a clean-checkout run. `runs/r27b_layout.png` is its final database.
- r28 (`runs/r28_release.rst`, commit `eb2ef8c`, clean checkout, another netlist) moved 25 clock buffers across a macro in the tree stage and routed with 0 violations (setup +0.106 ns extracted). Its routed round cleared the 71 slew pins and the 160 antenna nets but left one hold miss at the fast corner (-0.006 ns, extracted) on a net that the round's hold repair holds for its span, and the judge kept the unrepaired detailed route. Base sign-off: **SIGNOFF FAIL** on antenna, slew (76 pins) and hold (-0.0018 ns, one endpoint at the fast corner); port skew passed at 0.487 ns (limit 0.5 ns), setup +0.112 ns, DRC, LVS, IR drop (0.59%) and the 23 other checks passed. The ECO rounds were stopped in their first round. Since this record's commit the round ends its hold repair with delay cells at the register inputs that it left under its margin (`repair_endpoint_hold`); trial r28d ran that step alone on r28's round candidate: 14 delay cells, 27 nets routed again, extracted hold at the fast corner from -0.006 to +0.096 ns, setup +0.113 ns, 0 slew and capacitance pins (sign-off not run on it; a clean run of the step is next).
- r29 (`runs/r29_release.rst`, commit `8b0920c`, clean checkout) is the first run whose synthesis repeats: since that commit the tie cells and port buffers are named after the nets that they drive, and eight syntheses gave one netlist (`dc5fc2f7`; before, four gave three). Global routing overflowed in 40 gcells (r28: 128), detailed routing ended with 0 violations, and the routed round was kept: extracted setup +0.091 ns, hold +0.095 ns at the fast corner (12 delay cells at register inputs), antennas 164 to 0, slew pins 126 to 6. Base sign-off: **SIGNOFF FAIL** on `electrical` only, 6 slew pins at 1.081 ns against 1 ns, the loads of `net14181`, whose driver stands below `u_bank1.u_lo` and whose loads lie above it, so that its route goes round the bank; 29 checks passed, among them setup +0.098 ns, hold +0.078 ns (fast), port skew 0.294 ns (limit 0.5 ns), clock-pin slew 37.3 ps, antenna, DRC, LVS (534,711 instances, 65,735 nets) and IR drop (VDD 0.62%, VSS 0.46%). ECO revision: three ECO rounds took 7.2 ns from -0.014 to +0.037 ns (flow, extracted; 0 added, 1 moved, 1 resized) and kept the base's 6 slew pins; its sign-off gave **SIGNOFF FAIL** on `electrical` alone (setup +0.042 ns at 7.2 ns, hold +0.078 ns, frozen and the 2% goal passed at 0.0015%, 30 checks passed). The whole run took 4 h 53 min; `runs/signoff.csv` holds both revisions' figures from it.

The table gives r20b's figures. Where r23 or r25 differ, the Status section says so.

| Target | Specification | Base revision, 7.5 ns (r20b) | ECO revision, 7.2 ns | Run and commit |
| --- | --- | --- | --- | --- |
| Core clock | 7.5 ns base, 7.2 ns ECO | sign-off setup passes at every corner in both modes, worst +0.042 ns (`rast_ready` to `u_merge.read_room[0]`); flow +0.058 ns | sign-off setup passes at every corner in both modes, worst +0.041 ns; flow +0.049 ns (from -0.058 ns on 4 endpoints before the rounds) | r20b, `f0c5b32`; ECO `eco_r20b.rst`, this commit |
| Hold, slow and fast | 50 ps uncertainty | sign-off passes, worst +0.051 ns at the fast corner (`u_bank1.u_hi/A_ADDR[5]`), +0.180 ns at the slow; flow +0.086 / +0.172 ns | sign-off passes, +0.050 ns fast, +0.177 ns slow | r20b |
| `rast_ready` to bank `B_REN` | 65% input delay | +0.360 ns (flow); every `rast_ready` path +0.058 ns | | r20b |
| Clock-pin slew | 150 ps at the typical corner | sign-off passes: 43.96 ps at typical; port skew 0.498 ns on `clk` at the slow corner (limit 0.5 ns) | the base's tree, frozen: 43.96 ps, port skew 0.497 ns | r20b |
| Slew and capacitance | Liberty and SDC limits | sign-off passes, 0 pins over at every corner (worst slew 0.998 ns against 1 ns); flow 0 | sign-off passes, 0 pins over | r20b |
| Cells | about 32,000 standard cells as placed; the size check allows 48,000 logic cells and flops at synthesis, buffers and ties aside | 66,064 placed cells on the final database (`make check-floorplan`), about twice the specification's, listed as a miss; synthesis of `d17a83c`: 43,007 logic cells and flops, 52,014 cells in all, size check passes (`doc/plan.rst`, Size) | the base count plus the ECO's changes | r20b; synthesis `d17a83c` |
| Outline | die 3:2 (aspect 1.497 to 1.503, at most 3,778,100 um2), 52% utilization | die 2376.00 x 1583.82 um, aspect 1.5002, 3,763,156 um2; core 2353.92 x 1568.70 um; 52.94% on the final database | the same | r20b, `5fcadb7` |
| Scan chains | at most 512 flops, one clock each | 16 of 475 or 476 (`clk`), one of 97 (`ring_clk`) | the same | r20b |
| Global-route overflow | none before detailed routing | 117 gcells at the bank channels' ends (r20); detailed routing was started with them and ended clean (`runs/r20_placement.rst`) | | r20 |
| Detailed route | no violation | 0 router violations; sign-off routing and antenna pass (0 nets) | the same; 37 nets routed again by the rounds | r20b |
| DRC, LVS | clean | sign-off passes both, 0 DRC violations (the kit's main decks, 590 rules; the extra decks and density are left out, see Status); LVS 530,768 instances, 66,734 nets | sign-off passes both (LVS 530,769 instances, 66,739 nets) | r20b |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | sign-off passes, VDD 0.572%, VSS 0.499% at 70.08 mW, with the feed points of `signoff/hornet_hex.power.toml` | sign-off passes, VDD 0.596%, VSS 0.520% at 72.97 mW with the workload at 7.2 ns | r20b |
| ECO changes | at most 2% of instances added or moved, no flop added or removed | | 0 added, 0 removed, 1 moved, 10 resized (5 capture registers given the kit's shorter-setup scan flop), 0.0015% against the 2% goal; frozen ports, logic, clock tree, pins and outline unchanged | `eco_r20b.rst` |
| Cull, descent, bucket, out rate | at least 95% each | passes: 99%, 100%, 100%, 100% (bench in the sign-off run) | | r20b sign-off run |
| Band latency | at most 6 cycles | passes: 4 cycles (bench in the sign-off run) | | r20b sign-off run |
| Coverage | 90% of lines and branches | passes | | r20b sign-off run, and CI |
| Mutants caught | 85% of 30, 70% of 20 in control | passes; no output of the three survivors differed from the unchanged RTL over 262 lockstep runs (`make survivors`; a comparison over those runs, not a proof) | | r20b sign-off run, and CI |
| Liberty views | port timing of the views as the block's | slow view within 5 ps of the block on every port: 748 slacks of 404 signal ports, worst difference 0.0007 ns (`make views-check`) | the same check on the ECO revision's slow view: 748 slacks within 0.0007 ns | r20b |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 passed; frozen, levels, faults and record not applicable) | **SIGNOFF PASS** (31 passed; levels, faults and record not applicable) | r20b |

## Status

Closed: the specification and interface (`doc/`), the reference model and its cases, the RTL of every unit with all ten SRAM macros at full size (frozen at `4dba3d4`), the self-checking testbench (eleven runs, coverage and mutant bars met in CI, the surviving mutants compared in lockstep with `make survivors`), the constraints of both modes, and a flow that takes the design from RTL through scan stitching, placement with the merger beside its port and every only load of a macro output at its pin, the clock tree with leaf buffers for the registers that it leaves on trunk nets, global and detailed routing and a judged repair round on the routed database (SRAM-input hold delay beside each pin, slew repair without the weakest buffers, antenna repair) to the final database, the GDS and the hand-off views of both revisions, with the project's own checks in `make signoff`. The base revision's database from r20b is signed off (the release run r23 did not reproduce it; see below): r20b's whole sign-off run gave SIGNOFF PASS, and the project's own floorplan check, scan shift, four-state reset simulation and view check pass on its final database. Netlist freeze of the base revision is declared on r20b's final netlist (`build/r20b/6_final.v`: the frozen RTL `4dba3d4`, r20's flow of `544b780` to detailed routing and the routed round of `f0c5b32`), which the ECO revision starts from. The ECO revision is signed off as well: three ECO rounds on r20b's final database gave SIGNOFF PASS at 7.2 ns with 0.0015% of instances moved.

Open, the base revision:

- Release runs from a clean checkout have not yet given SIGNOFF PASS on this kind of machine. r29 (`8b0920c`) failed on 6 slew pins alone (1.081 ns against 1 ns), the loads of `net14181`: its driver, a placement repeater, stands below `u_bank1.u_lo` and seven of its eight loads above it, and its route runs 2,487 um through the east strip instead of about 450 um round the bank's near end, where the column gap is full (`runs/r29_release.rst`). A second routed round of the same kind (trial r29b) cleared those pins and made nine new ones on nets that it routed again, and was not kept; it is not in the flow. Open: repeaters and drivers placed on the side of a bank where their loads lie, and room for vertical routes in the column gap, ahead of routing.
- Since r29 the flow has two changes that no full run has yet used: the global-route stage trades the clock pins of a port-path register more than 0.25 ns from the mean with a nearby register off the port paths (`flow/port_clocks.tcl`, `c3a24ea`; on r28's tree one trade took the latest port register from +0.520 to +0.171 ns, on r29's tree none was needed), and the routed round's judge counts antennas and keeps a round that leaves fewer of five classes failing (`aa4189d`; on r28's files it keeps the round that r28's judge set aside). CI passes on the head that holds them.
- r28 (`eb2ef8c`) failed on the routed round's rejection: the round's hold repair held a long net and left one register input 6 ps short at the fast corner, and its judge, which keeps no round that worsens hold, kept the detailed route with 71 slew pins and 160 antenna nets for that (`runs/r28_release.rst`). The judge weighs each class on its own and does not weigh a cleared class against a new miss; the register-input step since this commit is meant to leave it no such choice. r27 (`77c3c9f`) failed on the routed round's rejection and on port skew (above; `runs/r27_release.rst`); the round's fix (`45a9ea2`) has been tried on r27's routed database only (r27b, where antenna, slew, hold and setup then passed at sign-off and port skew did not), and no clean run of it has been made. r26 (`88b6f9a`) failed on setup, slew and port skew after hold repair at global routing acted on a clock net's estimate (above; `runs/r26_release.rst`). Before r26: r25 (`55c5a01`) failed on one slew pin, an SRAM input at the end of a net that the routed round's legalization had moved by 2.4 um and rerouted (524 to 587 um), and on the pin view (below). Since `78bf17c` the routed round holds unchanged cells during legalization, as the ECO rounds do; on r25's routed database the same repairs then routed 693 nets again instead of 1,591 (trial r25b, stopped before its extraction).
- Synthesis repeats since `8b0920c`, with one exception left open. Before it, of ten syntheses of one commit with equal inputs five gave r23's netlist and the others three other netlists (`runs/r25_release.rst`), so that each clean run up to r28 placed and routed a new netlist. The netlists differed only in which tie cell or port buffer drove which net; the ties and port buffers are now named after the nets that they drive, and eight syntheses gave one netlist (`runs/r29_release.rst`). The order inside Yosys that varied is not found, and 8,888 ties that drive nets with generated names keep generated names (no variation among them was seen).
- The committed flow does not reproduce r20b on every machine. The release run r23, from a clean checkout of `0ea73e3` on this machine, gave the same figures as r20 through global routing. Its detailed routing departed in its first pass (28,693 violations against 28,610, at 12 threads on both). Its routed round left 7 slew pins (up to 2.866 ns against 1 ns, slow corner) and one capacitance pin (0.44 pF against 0.30 pF), so sign-off's `electrical` check failed.
  - The pins: `_70195_/A2`, `_70264_/A2` and `_70275_/A2` with their drivers `_70193_` and `place14770`, and `u_clip.window_top[10]` D. The first three are loads of single wires about 280 um long from the merger's region in the centre channel.
  - Cause: the slew at the far end comes from the wire's resistance. The routed round only sizes cells, and placement's and global route's repairs judged these wires with the platform's resistance, which the wire estimates do not correlate with the extraction (`doc/plan.rst`, Wire estimates).
  - r20b's round had cleared the same pins on r20's routing.
  - A second routed round of the same kind, run by hand on a copy of r23's build (r23b), resized the drivers and left 3 slew pins, the far ends of the long wires (up to 1.53 ns).
  - Since `55c5a01` the routed round keeps a rerouted net on its last route where the new one is far longer, and puts a repeater at the middle of a long route whose far load still misses its slew limit (`flow/routes.tcl`); on r23's routing this cleared every slew and capacitance miss (r24). Repeaters sized for routed wires ahead of routing are still open: global routing reports 11 to 13 slew misses by its own estimates.
  - r23's setup (+0.074 ns flow), hold, clocks, DRC, LVS, IR drop and antenna checks passed.
- Port skew on `clk`: the sign-off holds the port registers' clock arrivals within 0.5 ns of their mean at the slow corner. r20b read 0.498 ns, r26 0.556 ns, r27 0.543 ns and r27b 0.546 ns, the last three at `u_merge.state[3]`; r28 read 0.487 ns and passed, with no margin to speak of; r29 read 0.294 ns (`u_merge.state[1]`, 404 port registers). Cause: the bank macros block every clock wire that would cross them upright (Metal4 is barred over them, Metal5 runs across, and the specification's top layer is Metal5), so each tree wire whose ends lie on opposite sides of a bank is routed round the bank's end. On r28's tree at global routing the registers with no such crossing on their clock path read at most +0.13 ns against the mean, those with one up to +0.51 ns (`runs/r28_release.rst`); with clock nets allowed on TopMetal1 (a diagnosis only) the same tree's spread fell from 0.76 to 0.33 ns. Since `e85385b` the tree stage moves a buffer at a macro's edge to the side where fewer of its wires cross (trial r27c, `runs/r27c_clock_sides.rst`). Two further changes were tried on r28's tree and not kept (r28a: loads moved to a buffer of the same level on their side; r28b: delay chains on early branches at global routing). On r28's tree, global routing of the clock nets alone put the port registers within +0.16 ns of the mean, against +0.51 ns with every net routed, so the crossings decide where the clock comes late and the congestion round the banks how late (`runs/r29_release.rst`). Open: a tree that brings the clock into each channel between the banks along the corridors (the west strip, the gap between the bank columns, the east strip).
- The macros' clock arrives about 1.1 ns after the registers' at the slow corner (3.33 against 2.22 ns at `u_bank1.u_hi`), through seven `delaybuf_*_clk` buffers that the tree builder adds to balance the macro tree. It causes the SRAM inputs' hold needs (with the macros' 0.98 ns hold time) and limits the SRAM read paths at 7.2 ns.
- The clock tree clusters sinks on both sides of a macro; at global routing hold repair started from -0.758 ns on 993 endpoints in r20 (`runs/r20_placement.rst`).
- Global routing of r20 ended with 117 overflowing gcells at the bank channels' ends (r19: 27); detailed routing resolved them in 8 rounds.
- The routed database is repaired for antennas only in the routed round: a round that its judge rejects leaves the routed database's antennas (r20: 131 nets). An antenna repair in the detailed-route stage was written (`flow/antennas.tcl`) and taken out again so that the stage stays r20's.
- Hold delay beside each SRAM pin from placement on (r21) put 2,354 delay cells at the pin edges and overflowed global routing (691 gcells, -2.184 ns; `runs/r21_placement.rst`), so only the routed and ECO rounds use it.
- Until `18429ae` the pins were placed by the flow in each run, and r25's netlist gave another order than the committed view (r20's). Since then every build places them where `views/hornet_hex.pins` puts them; with r23's netlist this gave the committed view and r23's global placement unchanged, and r26's sign-off passed `rebuilt` with it.
- Thin margins in r20b's sign-off: port skew on `clk` is 0.498 ns at the slow corner against its 0.5 ns limit (the ECO revision 0.497 ns), setup +0.042 ns and fast-corner hold +0.051 ns. The flow read 16 ps more setup and 35 ps more fast hold than the sign-off on this database (`doc/plan.rst`, Wire estimates).
- The judge of the routed round now keeps a round that spends setup slack while setup stays met (r20b's spent 33 ps at 7.5 ns); that slack is the ECO's starting point at 7.2 ns, and the judge does not weigh it.

The ECO revision is signed off (SIGNOFF PASS at 7.2 ns, `runs/eco_r20b.rst`).

- The rounds as run: round 1 resized 5 cells for setup and gave the kit's `sg13g2_sdfbbp_1`, whose setup time is about 0.11 ns shorter, to the five merger registers that capture a bank's read data straight from the macro (`flow/capture_flops.tcl`); rounds 2 and 3 changed nothing. Sizing alone (attempt 1) had left -0.058 ns, because the worst paths hold no cell between the macro's output and the register, and the macro clock's 1.1 ns lateness (above) is frozen with the tree.
- Open: the release run r29 rebuilt the ECO rounds on its own base database (`runs/r29_release.rst`): +0.037 ns at 7.2 ns (flow), sign-off **SIGNOFF FAIL** on `electrical` alone, the base's 6 slew pins, which the ECO rounds do not repair (setup +0.042 ns, hold +0.078 ns, 0.0015% of instances changed).
- The release run r23 rebuilt the ECO rounds on its own base database (`runs/r23_release.rst`): its three ECO rounds reached +0.054 ns at 7.2 ns (flow, extracted; 0 added, 2 moved, 9 resized against the base) and kept the base's slew and capacitance misses, which the rounds do not repair; its sign-off gave **SIGNOFF FAIL** on `electrical` only (setup +0.036 ns, hold +0.045 ns, 0.0030% of instances changed). r22 rebuilt the ECO rounds byte for byte but has no ECO verdict.

| ECO round | Base | Paths taken on | Resized | Added | Moved | Nets rerouted | Setup at 7.2 ns, slow (flow) | Hold slow / fast (flow) | Budget used |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 (`eco_r1.rst`) | r19 | the stack's read data across the die | 3 | 0 | 2 | | -0.445 ns before; -0.430 ns at sign-off after | +0.117 / +0.100 ns | 2 of 1,302 |
| 1 (`eco_r20b.rst`) | r20b | the merger's capture registers of bank read data | 10 | 0 | 1 | 37 | -0.058 to +0.049 ns | +0.170 / +0.086 ns | 1 of 1,321 |
| 2, 3 (`eco_r20b.rst`) | r20b | one endpoint inside the 0.05 ns margin; nothing changed | 0 | 0 | 0 | 0 | +0.049 ns | +0.170 / +0.086 ns | 1 of 1,321 |
| 1 to 3 (`r29_release.rst`) | r29 | the `rast_ready` paths that missed (5 endpoints, round 1), then endpoints inside the 0.05 ns margin | 1 | 0 | 1 | 9 (sign-off: 114 against the base) | -0.014 to +0.037 ns (sign-off +0.042 ns) | +0.217 / +0.093 ns | 1 moved, 0.0015% |
| 1 to 3 (`r23_release.rst`) | r23 | the capture registers (round 1), then one endpoint inside the 0.05 ns margin in each of rounds 2 and 3 | 9 | 0 | 2 | 190 | -0.049 to +0.054 ns (sign-off +0.036 ns) | +0.171 / +0.082 ns | 2 moved, 0.0030% |

Release:

- Release 1.0 is not marked. r22, a clean-checkout `make signoff` of `7c0ee31`, rebuilt r20b and its ECO rounds byte for byte and gave SIGNOFF PASS for the base revision. Its machine was shut down during the ECO sign-off, and its build was lost. r23, a clean-checkout run of `0ea73e3` on this machine, reached the end of its base sign-off in about 4 h 20 min and failed it on slew (above). r25, a clean-checkout run of `55c5a01`, failed its base sign-off on one slew pin and the pin view, and its machine was shut down during the ECO rounds. r26, a clean-checkout run of `88b6f9a` with those fixes, failed both sign-offs on the clock-net estimate at global routing (`runs/r26_release.rst`). r27, a clean-checkout run of `77c3c9f` with that fixed, failed its base sign-off on the routed round's rejection and on port skew (`runs/r27_release.rst`). r28, a clean-checkout run of `eb2ef8c`, failed its base sign-off on the routed round's rejection (antenna, slew, one hold endpoint), with port skew passing at 0.487 ns (`runs/r28_release.rst`). r29, a clean-checkout run of `8b0920c`, failed its base sign-off on 6 slew pins of one net only (`runs/r29_release.rst`). A clean run passing both sign-offs is what release 1.0 needs.

Open, both:

- DRC runs the kit's main decks only. The extra (maximum) rule decks are left out (`[decks] extra_rules = false`), as a release run leaves them out above 10,000 cells: they run flat on one thread, and in r15's run two of the six (`extra0`, 181 rules, and `extra4`, the latch-up rules LU.c and LU.c1) had not ended after 135 minutes, while the other four found no violation. The kit's density rules are not run (`[decks] density` is not set), and the layout has no metal fill. A stricter copy of the kit's antenna deck (diodes give no relaxed limit; a net counts as protected only with a diode of more than 0.16 um2) was run by hand once, on r29's GDS: 0 violations (`runs/r29_release.rst`); it is not part of `make signoff`.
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

`make signoff` builds both revisions from the RTL to the GDS and the hand-off views: the base revision in `build/flow` (`make route`, `make repair` with one judged routed round, `make final`, `make views`, and `make routed-timing` at 7.5 and 7.2 ns), then the ECO rounds and the ECO revision in `build/flow/eco` (`make eco`, `make eco-final`). It runs the project's own checks on both routed databases and netlists (`check-floorplan`, `scan-shift`, `xcheck`, `views-check`, and the self-tests on the base revision, among them `clock-arrivals-selftest`), and then `signoff run` on `signoff/hornet_hex.toml` and `signoff/hornet_hex_eco.toml` with any `SIGNOFF_ARGS` (r20b used `-j 7 --record`). With `make -j2 signoff` the base revision's checks and sign-off run beside the ECO rounds (`signoff-base`, `signoff-eco`); each stage keeps its pinned thread count, so the results do not depend on it. The design is flat, one level with no partition, so flat timing is the sign-off's own timing check. `make images` and `make layout-image` draw the placement, congestion and layout pictures.

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the committed cases are what the generator writes, runs `signoff run signoff/hornet_hex.toml --only lock,design,bench,coverage,mutants`, builds the flow through global placement, runs `signoff run --early` on that database, runs the floorplan check and its self-test, runs the scan shift and reset simulations' self-tests (the latter on the synthesized netlist) and the self-test of the global-route stage's clock arrival check, and runs the lockstep check of the surviving mutants and its self-test (`make survivors`, `make survivors-selftest`). It took 20 to 31 minutes in the last runs on a clean clone.
