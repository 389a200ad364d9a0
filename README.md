# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three one-dimensional shears, each done as a 64-point FFT, a phase ramp and an inverse FFT, and returns trimmed 56 x 56 tiles on AXI4-Stream. Its parameters arrive on a register ring that runs through the 24 channels of the chip, and its `STATUS` register reports commits, resets and, from release 1.2, tiles that were cut short. The block is hardened flat in ASAP7 with eight 256 x 128 SRAMs on a 354.24 x 88.56 um outline, in two speed grades of the same RTL, outline and pins: release 1.0 at 1.0625 GHz (941 ps) and the faster grade at 1.125 GHz (888 ps), with 44,074 and 44,885 standard cells in release 1.3, 708 of them spare cells for metal-only fixes.

![Routed layout of the faster grade's spare database, delivered in release 1.3](doc/images/layout_fast.png)

![The same layout with a ring around each of the 59 spare clusters](doc/images/spares_fast.png)

## Targets and results

Release 1.3 is commit c468acd, which the release run built and signed off for both grades from a clean checkout in 160 minutes ([runs/release_1_3.rst](runs/release_1_3.rst)); the commits after it change only documents and run records, no file that the build reads. The same run rebuilds releases 1.0 (commit 26bd038), 1.1 (commit e056125) and 1.2 (commit ffa4b7d) and signs them off again with their recorded figures. In release 1.3 the delivered database of each grade is its spare database: release 1.2's ECO database with 59 clusters of spare cells in free sites ([runs/spares.rst](runs/spares.rst)). Figures are from the release run unless the row names another source, and the bracketed ones are release 1.2's where they differ. The spares count as cells in every figure, and the Vt shares are also given without them.

| Target | Limit | Release 1.0 grade, 941 ps | Faster grade, 888 ps | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | met at the grade's period | +11.5 ps WNS, 0 TNS (frozen +28.9) | +11.1 ps WNS, 0 TNS (frozen +26.6) | sign-off slack, func and shift modes |
| Hold at SS and FF, 8 ps uncertainty | met | +8.7 ps (FF) | +7.7 ps (FF) | sign-off slack |
| Pixel input and output delay | 425 ps, 375 ps | constrained and met | constrained and met | sign-off sdc and slack |
| Ring input and output delay | 2.0 ns | constrained and met | constrained and met | sign-off sdc and slack |
| SLVT share of cells | at most 35% | 4.7%, 4.8% without spares | 4.3%, 4.4% without spares | `make vt-mix` on the spare DEF |
| RVT share of cells | at least 30% | 94.0%, 93.9% without spares | 87.5%, 87.3% without spares | `make vt-mix` on the spare DEF |
| Static IR drop per rail | at most 3% | 0.78% (5.5 mV), 4 mW per SRAM | 0.83% (5.8 mV), 4.24 mW per SRAM | sign-off ir |
| Engine line latency | at most 176 cycles | 169 cycles, every line of every pass | 169 cycles, the same RTL | `make latency` on the patched RTL |
| Tile period | at most 12,900 cycles | 12,612 cycles | 12,612 cycles | bench figure `tile_cycles` |
| Outline | 31,371 to 31,372 um2 | 354.24 x 88.56 um, 31,371.5 um2 | the same | sign-off goal `die_area_um2` |
| Pins and power pins | equal to release 1.0's | equal, 145 pins and 1,511 shapes | equal | `make lef-compare` on each spare abstract |
| Clock skew of `clk` | 5% of the period, 47 and 44 ps | 25.5 ps at SS, 20.0 at TT, 19.2 at FF | 24.3 ps at SS, 23.8 at TT, 24.5 at FF | `make clock-report` on the spare DEF |
| Leakage at TT | below the grade's recovery bound, 1.08 and 1.07 mW | 1.061 mW (frozen 1.093), of which 1.031 mW is the SRAMs' | 1.059 mW (frozen 1.073) | sign-off power, goal of the spare configuration |
| Power at TT, sign-off workload | none | 78.55 mW | 83.17 mW | sign-off power |
| Spares | 59 clusters, 708 cells, every flip-flop within 25 um of a complete cluster | 708 added, 0 moved, farthest flip-flop 21.63 um | 708 added, 0 moved, 21.65 um | sign-off goals, `make spare-check` |
| Nets rerouted by the spares | at most 452 (118 tie nets and 334 others) | 172 (118 and 54) | 167 (118 and 49) | sign-off goal, `runs/spares_nets.txt` |
| ECO of release 1.2 | at most twice the estimate of 18 cells and about 55 nets, no cell moved | 18 cells added, 57 nets routed again, 0 moved | 18 cells, 58 nets, 0 moved | sign-off goals of the ECO |

The SRAM has a typical timing and power view only, so every figure that depends on its timing or power is an estimate.

## Status

Both grades are signed off in release 1.3, and so are releases 1.0, 1.1 and 1.2, which `make signoff` still rebuilds unchanged. Release 1.3 adds spare cells to each grade's base layers so that a later fix of the control logic can be made in metal alone ([doc/specification.rst](doc/specification.rst), section Spare cells). `flow/spares.tcl` puts 59 clusters of 12 RVT cells (2 scan flip-flops, NAND2, NOR2, 2 inverters, AOI22, OAI21, XOR2, a strong buffer and the cluster's tie-high and tie-low cells) into free sites on a grid over every standard-cell region of release 1.2's ECO database, with every input tied, every output open, no existing cell moved, and the spares and their tie nets dont_touch; the spare map in the hand-off views gives each spare's place, cluster and tie nets. Release 1.2 added `STATUS` bit 3, "tile cut short" ([doc/interface.rst](doc/interface.rst)), as a patch in `eco/` and a scripted ECO on the recovered databases. Each grade's frozen, recovered, ECO and spare layouts end the whole sign-off with release bars in SIGNOFF PASS, the pending list is empty, and the project's own checks pass on the recovered, the ECO and the spare databases, the checks of the LEF and Liberty views among them. The worst paths and what limits the clock are in [runs/worst_paths.rst](runs/worst_paths.rst).

Known weaknesses, none of which fails a check:

- One mutant of the engine's command queue survives: it changes only a comparison whose result cannot differ while at most three lines are in the engine.
- The equivalence check compares registers by behaviour, not one to one. The reference and the netlist have the same state bits, but the checker ended inconclusive when asked to pair them ([tools/README.rst](tools/README.rst)).
- The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would judge random state. The bench drives `ring_rst_n` at a phase that can fall on a rising `ring_clk` edge; both simulators resolve it the same way.
- The scan shift simulation runs without delays.
- The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin ([doc/integration.rst](doc/integration.rst)).
- The drc deck of the sign-off command samples windows of the die, not all of it.
- Inside the recovery, hold at SS and setup at TT and FF are not timed, inside the ECO stage neither is shift mode, and the spare stage does not time TT; only sign-off checks them.
- The flow's own timer takes gate inputs that carry one signal as switching together, so its hold repair reads such paths up to 21 ps harsher than sign-off; only the views are written with that off.
- The Liberty check compares each arc at one point of its tables only, and the port arcs of releases 1.1, 1.2 and 1.3 were not compared with each other one by one; each release's views are held to flat timing of their own database.
- The reason given for each existing net that the spare stage's router moved rests on its distance to the new cells and wires, since the router reports only counts of violations; two nets of the faster grade lie 0.14 and 0.17 um from the nearest spare, and three of its clock leaf nets moved their wires with pins and buffers unchanged ([runs/spares.rst](runs/spares.rst)). Release 1.2's gap of five nets in each grade was traced the same way.
- The tie nets run on M1 to M3, but about half of them also take short M4 jogs, since the stage gives them no layer bound of their own.
- No metal change has been made with the spares; only one pin was disconnected and reconnected in the stage's second session. A spare flip-flop used by a fix is unscanned until the same change stitches it into a chain.
- The spare check counts clusters and cells per region but judges only the totals. The I/O column's clusters are found in each grade's layout, so a spare name can stand at another place in the other grade.
- The clock-to-output arcs of the Liberty views carry no OCV derate; the parent's own cell-delay derate must reach the block ([doc/integration.rst](doc/integration.rst)).
- The ASAP7 kit has one set of extraction rules, so the slow and the fast hand-off SPEF carry the same extraction.

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the same sign-off checks of lock, design and bench on the ECO's patched sources, the flow from synthesis to detailed placement with its floorplan check, the early sign-off on the placed DEF, the line-latency, four-state and scan shift checks, and the equivalence check of the placed netlist; then the faster grade's flow to detailed placement with its floorplan check, early sign-off and equivalence check. It took 13 minutes 28 seconds through `.ci/run` on a clean checkout on 15 cores, with an empty HOME, on commit c468acd, beside the release run.

`make signoff` builds both grades side by side, each from the RTL to the frozen layout, the recovered layout, the ECO layout, the spare layout and the hand-off views of the recovered, the ECO and the spare database (`handoff`, `handoff_eco` and `handoff_spares` in `build/flow` and `build/fast`), runs the whole sign-off of the four layouts with the release bars, and then the project's own checks on the recovered, the ECO and the spare database, the view checks, the spare check and the equivalence of the ECO and spare netlists with the patched RTL among them; last it compares the LEF of the faster grade, of both ECOs and of both spare databases with release 1.0's. `make final gds` builds release 1.0's frozen layout alone (about 4 minutes on 8 threads), `make recover recover-gds recover-views` its recovery and release 1.1's views (about 9 minutes), `make eco-synth eco-status eco-status-gds eco-views` its ECO and release 1.2's views (about 8 minutes), `make spares spares-gds spares-views` its spares and release 1.3's views (about 8 minutes), and `GRADE=fast` does the same for the faster grade in `build/fast`.

The project needs the `signoff` command, Verilator, OpenROAD, KLayout with its Python module, ImageMagick for the pictures, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence checker are named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with sizes, data flow, arithmetic, schedule, floorplan, clocking, the speed grades, release 1.2's ECO and release 1.3's spare cells
- [doc/interface.rst](doc/interface.rst): ports, framing, registers, the commit handshake, the tile-cut flag and resets
- [doc/model.rst](doc/model.rst): the reference model, the bench vectors and the accuracy study
- [doc/verification.rst](doc/verification.rst): the project's own checks
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run of each finding
- [doc/integration.rst](doc/integration.rst): what the parent must provide, the views and what differs in the faster grade and in releases 1.2 and 1.3
- [runs/README.rst](runs/README.rst): the runs that decided the layout
