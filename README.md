# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three one-dimensional shears, each done as a 64-point FFT, a phase ramp and an inverse FFT, and returns trimmed 56 x 56 tiles on AXI4-Stream. Its parameters arrive on a register ring that runs through the 24 channels of the chip, and its `STATUS` register reports commits, resets and, from release 1.2, tiles that were cut short. The block is hardened flat in ASAP7 with eight 256 x 128 SRAMs on a 354.24 x 88.56 um outline, in two speed grades of the same RTL, outline and pins: release 1.0 at 1.0625 GHz (941 ps) and the faster grade at 1.125 GHz (888 ps), with 43,366 and 44,177 standard cells in release 1.2.

![Routed layout of the faster grade's ECO database, delivered in release 1.2](doc/images/layout_fast.png)

## Targets and results

Release 1.2 is commit ffa4b7d, which the release run built and signed off for both grades from a clean checkout in 126 minutes ([runs/release_1_2.rst](runs/release_1_2.rst)); the commits after it change only documents and run records, no file that the build reads. The same run rebuilds releases 1.0 (commit 26bd038) and 1.1 (commit e056125) and signs them off again with their recorded figures. In release 1.2 the delivered database of each grade is its ECO database: the recovered layout of release 1.1 with `STATUS` bit 3 added by a scripted ECO ([runs/eco_status.rst](runs/eco_status.rst)). Figures are from the release run unless the row names another source, and the bracketed ones are release 1.1's where they differ.

| Target | Limit | Release 1.0 grade, 941 ps | Faster grade, 888 ps | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | met at the grade's period | +11.5 ps WNS, 0 TNS (frozen +28.9) | +11.1 ps WNS, 0 TNS (frozen +26.6) | sign-off slack, func and shift modes |
| Hold at SS and FF, 8 ps uncertainty | met | +8.7 ps (FF) | +7.7 ps (FF) | sign-off slack |
| Pixel input and output delay | 425 ps, 375 ps | constrained and met | constrained and met | sign-off sdc and slack |
| Ring input and output delay | 2.0 ns | constrained and met | constrained and met | sign-off sdc and slack |
| SLVT share of cells | at most 35% | 4.8% | 4.4% | `make vt-mix` on the ECO DEF |
| RVT share of cells | at least 30% | 93.9% | 87.3% | `make vt-mix` on the ECO DEF |
| Static IR drop per rail | at most 3% | 0.78% (5.5 mV), 4 mW per SRAM | 0.83% (5.8 mV), 4.24 mW per SRAM | sign-off ir |
| Engine line latency | at most 176 cycles | 169 cycles, every line of every pass | 169 cycles, the same RTL | `make latency` on the patched RTL |
| Tile period | at most 12,900 cycles | 12,612 cycles | 12,612 cycles | bench figure `tile_cycles` |
| Outline | 31,371 to 31,372 um2 | 354.24 x 88.56 um, 31,371.5 um2 | the same | sign-off goal `die_area_um2` |
| Pins and power pins | equal to release 1.0's | equal, 145 pins and 1,511 shapes | equal | `make lef-compare` on each ECO abstract |
| Clock skew of `clk` | 5% of the period, 47 and 44 ps | 25.5 ps at SS | 24.3 ps at SS, 23.8 at TT, 24.5 at FF (24.4, 23.9, 24.5) | `make clock-report` on the ECO DEF |
| Leakage at TT | below the grade's frozen layout | 1.061 mW (frozen 1.093), of which 1.031 mW is the SRAMs' | 1.059 mW (frozen 1.073) | sign-off power, ECO goal |
| Power at TT, sign-off workload | none | 78.55 mW | 83.17 mW (83.16) | sign-off power |
| ECO size | at most twice the estimate of 18 cells and about 55 nets, no cell moved | 18 cells added, 57 nets routed again, 0 moved | 18 cells, 58 nets, 0 moved | sign-off goals of the ECO |

The SRAM has a typical timing and power view only, so every figure that depends on its timing or power is an estimate.

## Status

Both grades are signed off in release 1.2, and so are releases 1.0 and 1.1, which `make signoff` still rebuilds unchanged. Release 1.2 adds `STATUS` bit 3, "tile cut short" ([doc/interface.rst](doc/interface.rst)): the RTL and bench change is one patch in `eco/` that make applies to a copy, and `flow/eco_status.tcl` applies the change to each grade's recovered database with 4 flip-flops and 14 RVT gates in free sites, with no existing cell moved. Each grade's frozen, recovered and ECO layouts end the whole sign-off with release bars in SIGNOFF PASS, the pending list is empty, and the project's own checks pass on the recovered and the ECO databases, the checks of the LEF and Liberty views among them. The Liberty views' hold arcs of `m_axis_tready`, 7 to 20 ps harsher than flat timing in release 1.1, were traced to a setting of the view writer's timer and now agree with flat timing within 1.1 ps ([doc/integration.rst](doc/integration.rst)). The worst paths and what limits the clock are in [runs/worst_paths.rst](runs/worst_paths.rst).

Known weaknesses, none of which fails a check:

- One mutant of the engine's command queue survives: it changes only a comparison whose result cannot differ while at most three lines are in the engine.
- The equivalence check compares registers by behaviour, not one to one. The reference and the netlist have the same state bits, but the checker ended inconclusive when asked to pair them ([tools/README.rst](tools/README.rst)).
- The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would judge random state. The bench drives `ring_rst_n` at a phase that can fall on a rising `ring_clk` edge; both simulators resolve it the same way.
- The scan shift simulation runs without delays.
- The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin ([doc/integration.rst](doc/integration.rst)).
- The drc deck of the sign-off command samples windows of the die, not all of it.
- Inside the recovery, hold at SS and setup at TT and FF are not timed, and inside the ECO stage neither is shift mode; only sign-off checks them.
- The flow's own timer takes gate inputs that carry one signal as switching together, so its hold repair reads such paths up to 21 ps harsher than sign-off; only the views are written with that off.
- The Liberty check compares each arc at one point of its tables only, and the port arcs of releases 1.1 and 1.2 were not compared one by one.
- Sign-off counts five more nets routed again by the ECO than the stage took up; the difference was not traced net by net.
- The clock-to-output arcs of the Liberty views carry no OCV derate; the parent's own cell-delay derate must reach the block ([doc/integration.rst](doc/integration.rst)).
- The ASAP7 kit has one set of extraction rules, so the slow and the fast hand-off SPEF carry the same extraction.

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the same sign-off checks of lock, design and bench on the ECO's patched sources, the flow from synthesis to detailed placement with its floorplan check, the early sign-off on the placed DEF, the line-latency, four-state and scan shift checks, and the equivalence check of the placed netlist; then the faster grade's flow to detailed placement with its floorplan check, early sign-off and equivalence check. It took 13 minutes 27 seconds through `.ci/run` on a clean checkout on 15 cores, with an empty HOME, on commit fb7bb8b.

`make signoff` builds both grades side by side, each from the RTL to the frozen layout, the recovered layout, the ECO layout and the hand-off views of the recovered and the ECO database (`handoff` and `handoff_eco` in `build/flow` and `build/fast`), runs the whole sign-off of the three layouts with the release bars, and then the project's own checks on the recovered and the ECO database, the view checks and the ECO netlist's equivalence with the patched RTL among them; last it compares the LEF of the faster grade and of both ECOs with release 1.0's. `make final gds` builds release 1.0's frozen layout alone (about 4 minutes on 8 threads), `make recover recover-gds recover-views` its recovery and release 1.1's views (about 9 minutes), `make eco-synth eco-status eco-status-gds views` its ECO and release 1.2's views (about 8 minutes), and `GRADE=fast` does the same for the faster grade in `build/fast`.

The project needs the `signoff` command, Verilator, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence checker are named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with sizes, data flow, arithmetic, schedule, floorplan, clocking, the speed grades and release 1.2's ECO
- [doc/interface.rst](doc/interface.rst): ports, framing, registers, the commit handshake, the tile-cut flag and resets
- [doc/model.rst](doc/model.rst): the reference model, the bench vectors and the accuracy study
- [doc/verification.rst](doc/verification.rst): the project's own checks
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run of each finding
- [doc/integration.rst](doc/integration.rst): what the parent must provide, the views and what differs in the faster grade and in release 1.2
- [runs/README.rst](runs/README.rst): the runs that decided the layout
