# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three one-dimensional shears, each done as a 64-point FFT, a phase ramp and an inverse FFT, and returns trimmed 56 x 56 tiles on AXI4-Stream. Its parameters arrive on a register ring that runs through the 24 channels of the chip, and its `STATUS` register reports commits, resets, from release 1.2 tiles that were cut short and from release 1.4 beats whose TLAST was out of place. The block is hardened flat in ASAP7 with eight 256 x 128 SRAMs on a 354.24 x 88.56 um outline, in two speed grades of the same RTL, outline and pins: release 1.0 at 1.0625 GHz (941 ps) and the faster grade at 1.125 GHz (888 ps). Release 1.4 has 44,074 and 44,885 standard cells, 708 of them spare cells for metal-only fixes, of which its metal-only change uses 37 and 45. Release 2.0 is a new base of both grades with release 1.4's function, in which each SRAM is clocked only in the cycles in which it is accessed: it cuts the power at TT on the sign-off workload from 78.57 to 58.60 mW and from 83.19 to 62.34 mW, with 45,456 and 44,736 placed cells, 768 of them spare cells.

![Routed layout of the faster grade's low-power base, delivered in release 2.0, with a white ring around each SRAM clock gate (release run of release 2.0)](doc/images/gates_lp_fast.png)

## Targets and results

### Release 2.0

Release 2.0 is commit 188dba9. Its release run cloned it into an empty folder, linked `build` to an empty folder and ran the two parts of `make signoff` side by side: `make signoff-base` built, signed off and checked both grades of the low-power base in 1 hour 53 minutes with exit 0, and `make signoff-releases` rebuilt and signed off releases 1.0 to 1.4 in 4 hours 23 minutes ([runs/release_2_0.rst](runs/release_2_0.rst)). All twelve sign-off runs ended in SIGNOFF PASS with the release bars (29 items passed in each base, 29 or 30 in the older layouts), every abstract compared equal to release 1.0's, sign-off's `equiv` passed in all twelve, and the project's own equivalence check proved the ECO, spare and metal netlists of both grades and both bases' netlists equal to their RTL. Every own check passed on both bases; `make signoff-releases` ended with exit 2 from one own check of release 1.4, `make metal-spare-check`, the listed reach miss of its metal databases (section Status), as in release 1.4's repeated run, so `make signoff` as a whole exits 2. Commits after 188dba9 change only the first step of `make signoff-base`, so that it also runs alone on a clean checkout, add a unit bench of the SRAM wrapper to `make test`, and change documents. In release 2.0 the delivered database of each grade is its low-power base's spare database. The figures are from the release run, the same as those of the recording runs; release 1.4's figures are from its metal database.

| Target | Limit | Release 1.0 grade, 941 ps | Faster grade, 888 ps | Source |
|---|---|---|---|---|
| Power at TT, sign-off workload | at most 64.0 and 68.0 mW | 58.60 mW (release 1.4: 78.57; predicted 59.1) | 62.34 mW (release 1.4: 83.19; predicted 62.6) | sign-off power |
| SRAM pins' Liberty power | none | 3.17 mW (release 1.4: 22.89; predicted 3.36) | 3.36 mW (release 1.4: 24.26; predicted 3.56) | `make lp-power` |
| Clock network, sequential, combinational | none | 3.79, 10.32, 8.29 mW (release 1.4: 4.09, 10.42, 8.14) | 4.25, 10.98, 8.81 mW (release 1.4: 4.24, 10.96, 8.78) | sign-off power |
| SRAM clock pulses a cycle, all eight SRAMs | none | 1.102 (release 1.4: 8; steady state 1.172) | 1.102 | workload activity, `make lp-power` |
| Leakage at TT | at most 1.08 and 1.07 mW | 1.054 mW | 1.062 mW | sign-off goal |
| Setup, func and shift at SS | met | +11.5 ps and +355.5 ps, TNS 0 | +10.2 ps and +347.4 ps, TNS 0 | sign-off slack |
| Hold at FF, both modes | met | +9.4 ps | +9.7 ps | sign-off slack |
| Pixel input and output delay, ring input and output delay | 425 ps, 375 ps; 2.0 ns | constrained and met, `s_axis_tlast` included | constrained and met | sign-off sdc and slack |
| Outline | 31,371 to 31,372 um2 | 354.24 x 88.56 um, 31,371.5 um2 | the same | sign-off goal `die_area_um2` |
| Clock skew of `clk` at SS, TT, FF | 47 and 44 ps | 26.1, 17.9, 13.8 ps | 19.2, 16.5, 17.2 ps | `make clock-report` |
| SRAMs' lead on their registers at SS, TT, FF | none; hold buffers on SRAM nets as few as possible | 73.3, 48.5, 33.5 ps, no SRAM net with a hold buffer | 94.9, 59.8, 38.9 ps, 3 write-data nets with a hold buffer | `make clock-report` |
| Static IR drop | at most 3% | 1.08% (7.5 mV) | 1.29% (9.0 mV) | sign-off ir |
| RVT and SLVT shares | at least 30%, at most 35% | 91.2% and 3.4% (91.1% and 3.5% without spares) | 88.0% and 4.8% (87.8% and 4.9%) | `make lp-vt-mix` |
| Cells | plan of 100,000 | 41,179 logic, 45,456 placed with 768 spares | 40,774 logic, 44,736 placed with 768 spares | sign-off size |
| Spares | 64 clusters, 768 cells, every flip-flop within 25 um of a complete cluster | 64, 768, farthest flip-flop 22.1 um | 64, 768, 21.6 um | `make spare-check` with the base's counts |
| Line latency and tile period | 176 and 12,900 cycles | 169 and 12,612 | 169 and 12,612 | `make latency`, bench figure |
| Scan | 16 chains | 12 of 490, 3 of 489 (inverting), 266 on `ring_clk`; shift simulation passes | the same lengths | `make lp-checks` |
| Equivalence, four-state | proved, no unknown control output | equivalent; passes | equivalent; passes | `make lp-equivalence`, `make lp-checks` |
| Pins and abstract | equal to release 1.0's | equal, 145 pins and 1,511 shapes; Liberty views within 1.2 ps of flat timing | equal; within 0.7 ps | `make lp-lef-compare`, `make lp-view-checks` |

### Release 1.4

![Routed layout of the faster grade's metal database, delivered in release 1.4 (release run of release 1.4)](doc/images/layout_fast.png)

![The same layout with the wiring of the metal change in white and a ring around each spare that it uses (release run of release 1.4)](doc/images/metal_fast.png)


Release 1.4 is commit e267d56, which the release run built and signed off for both grades from a clean checkout in 3 hours 56 minutes ([runs/release_1_4.rst](runs/release_1_4.rst)). All ten sign-off runs ended in SIGNOFF PASS, but that run ended with exit 2 because the faster grade's equivalence target stopped in a script of its own, fixed in commit 03681a6. The release run was repeated from a clean checkout of commit 54b443e in 4 hours 19 minutes: all ten sign-off runs ended in SIGNOFF PASS with the release bars, every abstract compared equal, both metal netlists were proved equivalent, and every own check passed except `make metal-spare-check`, which now judges the spares' reach against 25 um and stands in `signoff/pending` (section Status); that miss alone gave the run its exit status 2. The other commits after e267d56 change only documents and run records. The same run rebuilds releases 1.0 (commit 26bd038), 1.1 (commit e056125), 1.2 (commit ffa4b7d) and 1.3 (commit c468acd) and signs them off again with their recorded figures. In release 1.4 the delivered database of each grade is its metal database: release 1.3's spare database with `STATUS` bit 4 built from its spare cells in metal alone ([runs/metal_eco.rst](runs/metal_eco.rst)). Figures are from the release run unless the row names another source, and the bracketed ones are release 1.3's where they differ. The spares count as cells in every figure, and the Vt shares are also given without the spares that the change left unused.

| Target | Limit | Release 1.0 grade, 941 ps | Faster grade, 888 ps | Source |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | met at the grade's period | +11.5 ps WNS, 0 TNS (frozen +28.9) | +11.1 ps WNS, 0 TNS (frozen +26.6) | sign-off slack, func and shift modes |
| Hold at SS and FF, 8 ps uncertainty | met | +8.7 ps (FF) | +8.0 ps (FF) (+7.7) | sign-off slack |
| Pixel input and output delay | 425 ps, 375 ps | constrained and met, `s_axis_tlast` included | constrained and met | sign-off sdc and slack |
| Ring input and output delay | 2.0 ns | constrained and met | constrained and met | sign-off sdc and slack |
| SLVT share of cells | at most 35% | 4.7%, 4.7% without unused spares | 4.3%, 4.4% without unused spares | `make metal-vt-mix` |
| RVT share of cells | at least 30% | 94.0%, 93.9% without unused spares | 87.5%, 87.3% without unused spares | `make metal-vt-mix` |
| Static IR drop per rail | at most 3% | 0.78% (5.5 mV), 4 mW per SRAM | 0.83% (5.8 mV), 4.24 mW per SRAM | sign-off ir |
| Engine line latency | at most 176 cycles | 169 cycles, every line of every pass | 169 cycles, the same RTL | `make latency` on the twice-patched RTL |
| Tile period | at most 12,900 cycles | 12,612 cycles | 12,612 cycles | bench figure `tile_cycles` |
| Outline | 31,371 to 31,372 um2 | 354.24 x 88.56 um, 31,371.5 um2 | the same | sign-off goal `die_area_um2` |
| Pins and power pins | equal to release 1.0's | equal, 145 pins and 1,511 shapes | equal | `make lef-compare` on each metal abstract |
| Clock skew of `clk` | 5% of the period, 47 and 44 ps | 25.5 ps at SS, 20.0 at TT, 19.2 at FF | 24.4 ps at SS, 23.9 at TT, 24.5 at FF (24.3, 23.8, 24.5) | `make clock-report` on the metal DEF |
| Leakage at TT | below the grade's recovery bound, 1.08 and 1.07 mW | 1.061 mW (frozen 1.093), of which 1.031 mW is the SRAMs' | 1.059 mW (frozen 1.073) | sign-off power, goal of the metal configuration |
| Power at TT, sign-off workload | none | 78.57 mW (78.55) | 83.19 mW (83.17) | sign-off power |
| Metal-only ECO of release 1.4 | no cell added, removed, resized or moved; M6 to M9, V5 to V9 and base layers unchanged | 0, 0, 0, 0; 37 spares used (8 flip-flops, 3 of them clones) | 0, 0, 0, 0; 45 spares used (10 flip-flops, 5 clones) | sign-off frozen and goals, `reports/metal_eco/used.tsv` |
| Nets rerouted by the metal change | the nets joined plus 5: 95 and 108 | 90 (37 new, 53 with pins changed, none moved otherwise), on M1 to M5 and V1 to V4 | 103 (45 new, 58) | sign-off goal, `make metal-net-changes` |
| Spares left | every unused spare tied, open and dont_touch; every flip-flop within 25 um of a complete cluster | 671 cells, 50 complete clusters; reach missed: farthest flip-flop 45.2 um (21.6 before), 1,076 beyond 25 um | 663 cells, 46 clusters; reach missed: 69.0 um (21.7 before), 1,786 beyond 25 um | `make metal-spare-check` |
| Spares of release 1.3 | 59 clusters, 708 cells | 708 | 708 | `make spare-check` on the spare DEF |
| ECO of release 1.2 | at most twice the estimate of 18 cells and about 55 nets, no cell moved | 18 cells added, 57 nets routed again, 0 moved | 18 cells, 58 nets, 0 moved | sign-off goals of the ECO |

The SRAM has a typical timing and power view only, so every figure that depends on its timing or power is an estimate.

## Status

Release 2.0 delivers both grades of the low-power base ([doc/specification.rst](doc/specification.rst), section Low-power base; [runs/low_power_base.rst](runs/low_power_base.rst)): release 1.4's function in plain RTL (`rtl_lp` holds the six files that differ from release 1.0's), a clock gate of the kit beside each SRAM in its buffer's channel, enabled in exactly the cycles in which that SRAM is read or written and held open in reset and in shift, laid out anew in release 1.0's outline and pins with threshold-voltage recovery and 64 spare clusters in the base. Each grade's base ends the whole sign-off with the release bars in SIGNOFF PASS and passes the project's own checks. Releases 1.0 to 1.4, which `make signoff` still rebuilds unchanged, are signed off again in the same run. Release 1.4 adds `STATUS` bit 4, "TLAST out of place" ([doc/interface.rst](doc/interface.rst)): the input unit checks `s_axis_tlast` on every beat of the tile that it fills, a flag in the `clk` domain keeps the result until a commit is taken, and the ring reads it through a two-flip-flop synchronizer. It goes in as a second RTL and bench patch in `eco/` and as a metal-only change of each grade's spare database ([doc/specification.rst](doc/specification.rst), section Metal-only ECO): `flow/metal_eco.tcl` maps the new logic onto spare cells found by query, clones registers whose copies have too little slack, clocks and scans the used spare flip-flops, and routes the changed nets on M2 to M5 with every other wire held as special wiring, so that no cell and no wire outside the change moves. Release 1.3 put 59 clusters of 12 RVT spare cells into free sites of release 1.2's ECO database, and release 1.2 added `STATUS` bit 3, "tile cut short", as an ECO on the recovered databases. Each grade's frozen, recovered, ECO, spare and metal layouts end the whole sign-off with release bars in SIGNOFF PASS in release 2.0's run, and the project's own checks pass on the recovered, the ECO, the spare and the metal databases, the checks of the LEF and Liberty views among them, except `make metal-spare-check` on the metal databases (below). The worst paths and what limits the clock are in [runs/worst_paths.rst](runs/worst_paths.rst).

One of the project's own checks fails, and stands in `signoff/pending`: release 1.4's metal change leaves fewer whole spare clusters near the input unit and the controller, and `make metal-spare-check` now holds the clusters left whole to the plan's own reach of 25 um, a rule fixed before any change was made (a second change needs its spares as near as the first did). The farthest flip-flop lies 45.2 um from a complete cluster in the release 1.0 grade and 69.0 um in the faster grade, with 1,076 and 1,786 flip-flops beyond 25 um. Release 1.4's own figures had set the bound to 70 um from that measurement. A metal change cannot add clusters, so the miss stays with release 1.4, and the low-power base gives the I/O column twice as many clusters.

Known weaknesses, none of which fails a check:

- One mutant of the engine's command queue survives: it changes only a comparison whose result cannot differ while at most three lines are in the engine.
- The equivalence check compares registers by behaviour, not one to one. The reference and the netlist have the same state bits, but the checker ended inconclusive when asked to pair them ([tools/README.rst](tools/README.rst)).
- The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would judge random state. The bench drives `ring_rst_n` at a phase that can fall on a rising `ring_clk` edge; both simulators resolve it the same way.
- The scan shift simulation runs without delays.
- The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin ([doc/integration.rst](doc/integration.rst)).
- The drc deck of the sign-off command samples windows of the die, not all of it.
- Inside the recovery, hold at SS and setup at TT and FF are not timed, inside the ECO stage neither is shift mode, and the spare and metal stages do not time TT; only sign-off checks them.
- The flow's own timer takes gate inputs that carry one signal as switching together, so its hold repair reads such paths up to 21 ps harsher than sign-off; only the views are written with that off.
- The Liberty check compares each arc at one point of its tables only, and the port arcs of releases 1.1 to 1.4 were not compared with each other one by one; each release's views are held to flat timing of their own database.
- The reason given for each existing net that the spare stage's router moved rests on its distance to the new cells and wires, since the router reports only counts of violations; two nets of the faster grade lie 0.14 and 0.17 um from the nearest spare, and three of its clock leaf nets moved their wires with pins and buffers unchanged ([runs/spares.rst](runs/spares.rst)). Release 1.2's gap of five nets in each grade was traced the same way.
- The tie nets run on M1 to M3, but about half of them also take short M4 jogs, since the stage gives them no layer bound of their own.
- The equivalence checker found no partner for a spare flip-flop that clones an existing register and ended inconclusive on the literal metal netlist; it proves a copy in which the used spares carry their registers' names and each clone's loads are moved to its register. Sign-off's `equiv` and `rtl` compare the literal netlist, clones included ([doc/verification.rst](doc/verification.rst)).
- A commit taken at the beat right after a beat with TLAST out of place clears bit 4 one `clk` period after it was set. The base's bench patch tests that case at the ports on release 1.4's RTL and on the base, but whether a `STATUS` read catches the one-period pulse depends on the phase of `ring_clk`, so the test accepts either value up to the third `ring_clk` edge after the take.
- The bench's planted TLAST faults ran at 941 ps in the simulator only; the sign-off bench runs the shared runs at both periods in Verilator. The mapping onto spares is shown right by sign-off's `equiv` and `rtl`, not by faults planted in the metal netlist.
- The metal stage picks taps, clones and leaves by its own timer's slack, which reads some paths harsher than sign-off; its thresholds (100 ps for a tap, 30 ps for a leaf) were set from the faster grade's first runs.
- The spare check counts clusters and cells per region but judges only the totals. The I/O column's clusters are found in each grade's layout, so a spare name can stand at another place in the other grade.
- The clock-to-output arcs of the Liberty views carry no OCV derate; the parent's own cell-delay derate must reach the block ([doc/integration.rst](doc/integration.rst)).
- The ASAP7 kit has one set of extraction rules, so the slow and the fast hand-off SPEF carry the same extraction.
- Low-power base: the top-level bench never raises `scan_en`; the SRAM gates in shift are simulated only by the wrapper's unit bench (`make sram-gate`), and sign-off sets aside the mutants that show only in shift.
- Low-power base: the faster grade keeps hold buffers on 3 SRAM write-data nets, which the clock tree stage added against its placement estimate; its routed layout was not timed without them. The release 1.0 grade has none, like release 1.4.
- Low-power base: the I/O column has 10 spare clusters in place of 5, but whether a second change of release 1.4's size keeps every flip-flop within 25 um of a complete cluster was not shown, since no change was made on the base.
- Low-power base: the static IR drop rose to 1.08% and 1.29% from release 1.4's 0.78% and 0.83%, although the power fell. The worst node of each grade lies at the SRAM branches' `BUFx12` buffers, which the clock tree stage sets beside their driver at the clock root, side by side ([runs/low_power_base.rst](runs/low_power_base.rst), section Sign-off); spreading them was not tried.

## Building and testing

The test command is `make test`. It runs the model tests, the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the same sign-off checks of lock, design and bench on release 1.2's patched sources and on release 1.4's twice-patched sources, the new bench runs on release 1.3's RTL where each must fail (`make metal-bench-old`), the flow from synthesis to detailed placement with its floorplan check, the early sign-off on the placed DEF, the line-latency, four-state and scan shift checks, and the equivalence check of the placed netlist; then the faster grade's flow to detailed placement with its floorplan check, early sign-off and equivalence check; and for the low-power base the sign-off checks of its sources with coverage and mutants, its planted bench faults (`make lp-bench-fault`), the unit bench of its SRAM wrapper in reset, access and shift with three planted faults (`make sram-gate`) and its flow to detailed placement with the floorplan check, early sign-off and equivalence check. It took 32 minutes through `.ci/run` on a clean checkout of commit 2acd971 on 15 cores, with an empty HOME and nothing else running (53 minutes on commit a67d161 beside a release run and two sign-off runs).

`make signoff` runs two targets one after the other. `make signoff-releases` builds both grades side by side, each from the RTL to the frozen layout, the recovered layout, the ECO layout, the spare layout, the metal layout and the hand-off views of the recovered, the ECO, the spare and the metal database (`handoff`, `handoff_eco`, `handoff_spares` and `handoff_metal` in `build/flow` and `build/fast`), runs the whole sign-off of the five layouts with the release bars, and then the project's own checks on the recovered, the ECO, the spare and the metal database, the view checks, the spare checks and the equivalence of the ECO, spare and metal netlists with their RTL among them; then it compares the LEF of the faster grade, of both ECOs, of both spare and of both metal databases with release 1.0's. `make signoff-base` builds release 1.0's reference abstract (`make recover-views`) and then both grades of the low-power base side by side (`make lp-signoff-grade GRADE=lp` and `GRADE=lp_fast`: layout, views, sign-off with the release bars and the project's own checks into `build/lp` and `build/lp_fast`). In release 2.0's run the two parts ran side by side from one checkout, the second started once the first had built release 1.0's layouts and views (4 hours 23 minutes and 1 hour 53 minutes; [runs/release_2_0.rst](runs/release_2_0.rst)); run so, four sign-off runs of 8 jobs can meet, and the machine of that run had 16 GB of swap beside its 47 GB of memory. One grade of the base takes about 40 minutes from the RTL to its spare database on 4 threads, and a sign-off run of it about 50 minutes beside other runs. `make final gds` builds release 1.0's frozen layout alone (about 4 minutes on 8 threads), `make recover recover-gds recover-views` its recovery and release 1.1's views (about 9 minutes), `make eco-synth eco-status eco-status-gds eco-views` its ECO and release 1.2's views (about 8 minutes), `make spares spares-gds spares-views` its spares and release 1.3's views (about 8 minutes), `make metal-synth metal-eco metal-eco-gds metal-views` its metal change and release 1.4's views (about 8 minutes, the stage itself under a minute), and `GRADE=fast` does the same for the faster grade in `build/fast`.

The project needs the `signoff` command, Verilator, OpenROAD, KLayout with its Python module, ImageMagick for the pictures, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, the simulator and the equivalence checker are named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with sizes, data flow, arithmetic, schedule, floorplan, clocking, the speed grades, release 1.2's ECO, release 1.3's spare cells and release 1.4's metal-only ECO
- [doc/interface.rst](doc/interface.rst): ports, framing, registers, the commit handshake, the tile-cut and TLAST flags and resets
- [doc/model.rst](doc/model.rst): the reference model, the bench vectors and the accuracy study
- [doc/verification.rst](doc/verification.rst): the project's own checks
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test or run of each finding
- [doc/integration.rst](doc/integration.rst): what the parent must provide, the views and what differs in the faster grade and in releases 1.2 to 1.4
- [runs/README.rst](runs/README.rst): the runs that decided the layout
