# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three one-dimensional shears, each done as a 64-point FFT, a phase ramp and an inverse FFT, and returns trimmed 56 x 56 tiles on AXI4-Stream. Its parameters arrive on a register ring that runs through the 24 channels of the chip. The block is hardened flat in ASAP7 at 1.0625 GHz, with 43,348 standard cells and eight 256 x 128 SRAMs on a 354.24 x 88.56 um outline.

![Routed layout of the recovered database](doc/images/layout.png)

## Targets and results

Release 1.0 is the layout that the release run built and signed off from a clean checkout of commit 26bd038 ([runs/release.rst](runs/release.rst)); the commits after it add only the run's records. The delivered database is the recovered one: the frozen layout after threshold-voltage recovery. Figures are from that run unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | met at 941 ps | +11.5 ps WNS, 0 TNS (frozen layout +28.9 ps) | sign-off slack, func and shift modes |
| Hold at SS and FF, 8 ps uncertainty | met | +8.7 ps WNS (FF) | sign-off slack |
| Pixel input and output delay | 425 ps, 375 ps | constrained and met | sign-off sdc and slack |
| Ring input and output delay | 2.0 ns | constrained and met | sign-off sdc and slack |
| SLVT share of cells | at most 35% | 4.8% | `make vt-mix` on the recovered DEF |
| RVT share of cells | at least 30% | 93.9% | `make vt-mix` on the recovered DEF |
| Static IR drop per rail | at most 3% | 0.78% (5.5 mV) | sign-off ir, 4 mW per SRAM |
| Engine line latency | at most 176 cycles | 169 cycles, every line of every pass | `make latency` |
| Tile period | at most 12,900 cycles | 12,612 cycles | bench figure `tile_cycles` |
| Outline | 31,371 to 31,372 um2 | 354.24 x 88.56 um, 31,371.5 um2 | sign-off goal `die_area_um2` |
| Clock skew of `clk` | at most 47 ps | 25.5 ps at SS | `make clock-report` |
| Leakage at TT | below the frozen layout's 1.093 mW | 1.061 mW, of which 1.031 mW is the SRAMs' | sign-off power, recovery goal |

The SRAM has a typical timing and power view only, so every figure that depends on its timing or power is an estimate.

## Status

The RTL is frozen. Its synthesized standard-cell area at the freeze was 5,688 um2, and with 11,236 um2 of SRAMs at 54% and 4:1 that fixed the outline at 354.24 x 88.56 um (328 rows), now a locked goal. After the freeze the translation registers were narrowed to the bits that reach the shift, which removed 30 register bits that nothing read ([runs/closure.rst](runs/closure.rst)). The layout has 40,165 synthesized and 43,348 placed cells, against an estimate of about 50,000. The recovery moved 8,338 cells to RVT, and standard-cell leakage fell by 45% at SS ([runs/recovery.rst](runs/recovery.rst)). Both the frozen and the recovered layout end the whole sign-off with release bars in SIGNOFF PASS, the pending list is empty, and the project's own checks pass on the recovered database. The worst paths and what limits the clock are in [runs/worst_paths.rst](runs/worst_paths.rst).

Known weaknesses, none of which fails a check:

- One mutant of the engine's command queue survives: it changes only a comparison whose result cannot differ while at most three lines are in the engine.
- The equivalence check compares registers by behaviour, not one to one. The reference and the netlist now have the same state bits, but the checker ended inconclusive when asked to pair them ([tools/README.rst](tools/README.rst)).
- The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would judge random state.
- The scan shift simulation runs without delays.
- The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin ([doc/integration.rst](doc/integration.rst)).
- The drc deck of the sign-off command samples windows of the die, not all of it.
- The recovery's margins rest on a slack correlation taken on the earlier frozen layout, and the recovered layout keeps 11.5 ps of setup.
- The ASAP7 kit has one set of extraction rules, so the slow and the fast hand-off SPEF carry the same extraction.

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow from synthesis to detailed placement with its floorplan check, the early sign-off on the placed DEF, the line-latency, four-state and scan shift checks, and the equivalence check of the placed netlist. It took 9 minutes 22 seconds on a clean checkout on 15 cores, with an empty HOME, on commit b0428ef while another sign-off ran beside it.

`make signoff` rebuilds everything from the RTL to the frozen layout, the recovered layout and the hand-off views of the recovered one (`build/flow/handoff`), runs the whole sign-off of both with the release bars, and then the project's own checks on the recovered database. `make final gds` builds the frozen layout alone (about 4 minutes on 8 threads), and `make recover recover-gds views` the recovery and the views (about 9 minutes).

The project needs the `signoff` command, Verilator, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence checker are named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with sizes, data flow, arithmetic, schedule, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, framing, registers, the commit handshake and resets
- [doc/model.rst](doc/model.rst): the reference model, the bench vectors and the accuracy study
- [doc/verification.rst](doc/verification.rst): the project's own checks
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run of each finding
- [doc/integration.rst](doc/integration.rst): what the parent must provide
- [runs/README.rst](runs/README.rst): the runs that decided the layout
