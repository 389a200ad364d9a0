# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three one-dimensional shears, each done as a 64-point FFT, a phase ramp and an inverse FFT, and returns trimmed 56 x 56 tiles on AXI4-Stream. Its parameters arrive on a register ring that runs through the 24 channels of the chip. The block is hardened flat in ASAP7 at 1.0625 GHz, with 44,000 standard cells and eight 256 x 128 SRAMs on a 354.24 x 88.56 um outline.

![Routed layout](doc/images/layout.png)

## Targets and results

Figures are from the whole sign-off run of the frozen outline on commit c5dfad0, recorded in [runs/frozen_signoff.rst](runs/frozen_signoff.rst) and `runs/signoff.csv`, unless the row names another source. No design input has changed since that commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | met at 941 ps | +30.5 ps WNS, 0 TNS | sign-off slack, func and shift modes |
| Hold at SS and FF, 8 ps uncertainty | met | +10.3 ps WNS (FF) | sign-off slack |
| Pixel input and output delay | 425 ps, 375 ps | constrained and met | sign-off sdc and slack |
| Ring input and output delay | 2.0 ns | constrained and met | sign-off sdc and slack |
| SLVT share of cells | at most 35% | 7.8% | `make vt-mix` on the routed DEF |
| RVT share of cells | at least 30% | 70.4% | `make vt-mix` on the routed DEF |
| Static IR drop per rail | at most 3% | 0.70% (4.9 mV) | sign-off ir, 4 mW per SRAM |
| Engine line latency | at most 176 cycles | 169 cycles, every line of every pass | `make latency` |
| Tile period | at most 12,900 cycles | 12,612 cycles | bench figure `tile_cycles` |
| Utilization at freeze | 54% | 54.0% | outline rule, [doc/specification.rst](doc/specification.rst) |

The SRAM has a typical timing view only, so every figure that depends on its timing or power is an estimate.

## Status

The RTL is frozen. Its synthesized standard-cell area was 5,688 um2, and with 11,236 um2 of SRAMs at 54% and 4:1 that fixed the outline at 354.24 x 88.56 um (328 rows). The whole sign-off of that layout ends in SIGNOFF PASS ([runs/frozen_signoff.rst](runs/frozen_signoff.rst)), and the project's own checks pass on it. One row stays in `signoff/pending`: the locked limits plan 100,000 cells where the statement of work plans about 50,000, so the size check is judged against the larger figure.

Known weaknesses, none of which fails a check:

- One mutant of the engine's command queue survives: it changes only a comparison whose result cannot differ while at most three lines are in the engine.
- The equivalence check compares registers by behaviour, not one to one, because synthesis removes 30 register bits that nothing reads (the top two bits of each translation, which the shift ignores).
- The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would judge random state.
- The scan shift simulation runs on the placed netlist before the clock tree and hold buffers, and without delays.
- The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin ([doc/integration.rst](doc/integration.rst)).
- The drc deck of the sign-off command samples windows of the die, not all of it.

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow from synthesis to detailed placement with its floorplan check, the early sign-off on the placed DEF, the line-latency, four-state and scan shift checks, and the equivalence check of the placed netlist. It took 6 minutes 41 seconds on a clean checkout on 15 cores.

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views, runs the whole sign-off and then the project's own checks. `make final gds views` builds the layout alone (about 5 minutes on 8 threads).

The project needs the `signoff` command, Verilator, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, the four-state simulator and the equivalence checker are named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with sizes, data flow, arithmetic, schedule, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, framing, registers, the commit handshake and resets
- [doc/model.rst](doc/model.rst): the reference model, the bench vectors and the accuracy study
- [doc/verification.rst](doc/verification.rst): the project's own checks
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run of each finding
- [doc/integration.rst](doc/integration.rst): what the parent must provide
- [runs/README.rst](runs/README.rst): the runs that decided the layout
