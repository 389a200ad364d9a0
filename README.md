# Rubicon-ROT

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates 64 x 64 tiles of 12-bit pixels by three shears, each a 64-point FFT, a phase ramp and an inverse FFT, and returns 56 x 56 tiles on AXI4-Stream. The block is hardened flat in ASAP7 on a 354.24 x 88.56 um outline with eight 256 x 128 SRAMs. The delivered design is the low-power base of release 2.4, in which each SRAM is clocked only when it is accessed, in two speed grades of the same RTL, outline and pins: 941 ps (1.0625 GHz) and 888 ps (1.125 GHz). The base has 44,163 and 44,829 placed cells, of which 40,304 and 40,487 are logic and 768 are spare cells for metal-only fixes.

<img src="doc/images/layout_lp.png" width="600" alt="Layout of the 941 ps base">

*The 941 ps grade of the base, routed, drawn from the spare DEF of release 2.2's recording run, which the release runs of releases 2.2 and 2.3 rebuilt byte for byte. `doc/images/gates_lp.png` and `gates_lp_fast.png` mark the SRAM gates and branch buffers of both grades.*

## Targets and results

Release 2.4 is commit 4235ab3. It keeps the layout and views of release 2.3 (commit 28eb999, which kept release 2.2's layout and made the SDC views read with the Liberty of any one corner) and adds checks that `scan_out` is driven low before the chains are stitched and that synthesis warns of nothing. The targets are those of the specification (section Low-power base) and the grades' locked limits. Every figure is from the release run of release 2.2 ([runs/release_2_2.rst](runs/release_2_2.rst)), which release 2.3's run reproduced: the same netlists, DEFs and views but the SDC views, and sign-off's figures unchanged ([runs/release_2_3.rst](runs/release_2_3.rst)); release 2.4's run gave the same sign-off figures ([runs/release_2_4.rst](runs/release_2_4.rst)).

| Figure | Target, 941 / 888 ps | 941 ps grade | 888 ps grade | Report |
|---|---|---|---|---|
| `clk` period | 941 / 888 ps | 941 ps | 888 ps | sign-off |
| Setup WNS at SS, func / shift | met, TNS 0 | +9.5 / +345.2 ps | +11.2 / +355.5 ps | sign-off slack |
| Hold WNS at FF, both modes | met | +7.9 ps | +9.0 ps | sign-off slack |
| `clk` skew at SS / TT / FF | at most 47.0 / 44.4 ps | 33.9 / 25.3 / 21.1 ps | 24.1 / 17.1 / 13.6 ps | `make clock-report` |
| Power at TT, sign-off workload | at most 64.0 / 68.0 mW | 58.76 mW | 62.01 mW | sign-off power |
| Leakage at TT | at most 1.08 / 1.07 mW | 1.055 mW | 1.056 mW | sign-off power |
| Static IR drop | at most 3% | 0.73% (5.1 mV) | 0.86% (6.0 mV) | sign-off ir |
| RVT, SLVT share of cells | at least 30%, at most 35% | 91.3%, 3.6% | 90.4%, 3.8% | `make lp-vt-mix` |
| Cells, logic and placed | at most 100,000 | 40,304, 44,163 | 40,487, 44,829 | sign-off size |
| SRAM clock edges a cycle, all eight | none, 1.172 predicted (release 1.4: 8) | 1.102 | 1.102 | `make lp-power` |
| SRAM input nets behind a hold buffer | no limit (release 2.1: 0 and 0) | 17 | 0 | `make clock-report` |
| Spare clusters, cells, reach | 64, 768, 25 um | 64, 768, 21.5 um | 64, 768, 22.1 um | `make lp-checks` |
| Line latency, tile period | at most 176, 12,900 cycles | 169, 12,612 | 169, 12,612 | `make latency` |
| SDC views read back in a clean timer at SS, TT and FF (release 2.3) | no error or unmatched object; every endpoint constrained (shift: once the clock gates' test enables are released) | pass | pass | `make sdc-readback` |
| Warnings in the netlist's synthesis log (release 2.4) | none | none | none | `make synth-warning-check` |
| Sign-off with `--release` | SIGNOFF PASS | PASS, 29 items | PASS, 29 items | sign-off |

The Vt shares and clock figures are those of the base's spare DEFs of the recording runs, which the release run rebuilt byte for byte. Earlier releases' figures are in [doc/releases.rst](doc/releases.rst).

## Status

Both grades of the base are signed off. In the release run of release 2.4 `make signoff` ended with exit 0 after 32 minutes on a clean clone, each grade in SIGNOFF PASS with the release bars and every own check passed, the read-back of both SDC views of each grade at SS, TT and FF and the new `scan_out` and synthesis warning checks among them ([runs/release_2_4.rst](runs/release_2_4.rst)). Releases 1.0 to 1.4 were last signed off by `make signoff-releases` in release 2.1's run; releases 2.2 and 2.3 changed their inputs only as release 2.2's run record lists (their synthesized netlists are byte-identical), and release 2.4 changed only their four-state check, which passed on their RTL; their netlists were not checked with it.

One row is pending in `signoff/pending`, release 1.4's own. In `metal_spare_reach`, release 1.4's metal change leaves the farthest flip-flop 45.2 um (941 ps) and 69.0 um (888 ps) from a complete spare cluster, against 25 um. It does not concern the base.

Every known weakness is listed with its reason in [doc/verification.rst](doc/verification.rst), section Known weaknesses. Those that matter to a user of the base are:

- The SRAM has typical views only, so every figure that depends on its timing or power is an estimate.
- The release 1.0 grade's `clk` skew rose from 26.1 to 33.8 ps at SS in release 2.1 and is 33.9 ps in release 2.2 (limit 47.0 ps), since half of each SRAM branch's wire loads its branch net.
- The Liberty views' clock-to-output arcs carry no OCV derate, and both SPEF carry the same extraction.
- The parent must strap over every M9 pin, since the grid joins the M9 straps only in twos.
- A `STATUS` read can miss bit 4 when a commit is taken right after a beat with TLAST out of place, since the bit is then set for one `clk` period.
- Whether the base's spares keep the 25 um reach after a metal change was not shown.
- In the 941 ps grade 6 write-data nets of `INT_1`'s SRAMs are driven by hold buffers again (release 2.1: none).
- The bench does not time which TUSER beat takes a commit against the `ring_clk` edge that raises the request; the interface's rule comes from the RTL and the layout's figures (`make commit-window`).
- Synthesis ties an undriven port low, so the RTL's line that drives `scan_out` low before the chains are stitched can be missing without any change to a netlist; only the four-state check on the RTL (`make lp-xprop-rtl`) and the check of the synthesis warnings (`make synth-warning-check`) see it.
- The SDC views' read-back timer, OpenSTA, passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode it leaves 10,716 endpoints behind the gates untimed; they are timed once only the gates' test enables are released. Releases 1.0 to 1.4 keep their joined SDC views.

`.ci/run` took 6 minutes 56 seconds on a clean checkout of 4235ab3 with an empty HOME and no other run on the machine, within the aim of 20 minutes; the sources' sign-off of each grade, with its mutants (about 300 s), is the longest step.

## Building and testing

`make test` is what `.ci/run` calls. It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both grades of the base (`signoff/rubicon_rot_lp.toml` and `signoff/rubicon_rot_lp_fast.toml`), the base's planted bench faults (`make lp-bench-fault`), the SRAM wrapper's unit bench (`make sram-gate`), the four-state check on the base's RTL, which also requires `scan_out` low before the chains are stitched, with its planted fault (`make lp-xprop-rtl`) and the floorplan check's bad-layout test. For each grade it checks that synthesis read the mode's constraint files and warned of nothing, and runs the flow through global and detailed placement with scan, the floorplan check, `signoff run --early` on the placed DEF, and the equivalence check of the placed netlist against the RTL. CI time: see the status section.

`make test-releases` runs the older releases' checks that `make test` ran before: release 1.0's sources check with coverage and mutants, the sources checks of the ECO and the metal change, the metal bench on the old RTL, release 1.0's and the faster grade's flows through placement with the floorplan check, early sign-off and equivalence, and the latency, four-state and scan shift checks.

`make signoff` builds both grades of the base from a clean checkout to GDS and the hand-off views, runs the whole sign-off with `--release` and the project's own checks (the read-back of the SDC views and the Vt-mix failure on a bad input among them), and compares each grade's abstract with release 1.0's, committed as `views/release_1_0/rubicon_rot.lef`. It exits 0 only when both grades end in SIGNOFF PASS and every own check passes.

`make signoff-releases` runs `make test-releases`, rebuilds and signs off releases 1.0 to 1.4 of both grades, and checks that release 1.0's rebuilt abstract equals the committed one. Its exit status is 2 from release 1.4's listed reach miss alone.

Both can run side by side, as in release 2.0's run from one checkout. In release 2.4's release run `make signoff` took 32 minutes on 15 cores with 47 GB of memory; in release 2.1's, `make signoff-releases` took 4 h 51 min with exit 2.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Verilator, KLayout with its Python module, OpenROAD and OpenSTA, ImageMagick, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, the router, the simulator and the equivalence checker are given in [tools/README.rst](tools/README.rst) with their versions and steps.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan and each release's change
- [doc/interface.rst](doc/interface.rst): ports, framing, registers and resets
- [doc/model.rst](doc/model.rst): the reference model and the bench vectors
- [doc/verification.rst](doc/verification.rst): the project's own checks and the known weaknesses
- [doc/design_review.rst](doc/design_review.rst): the design review
- [doc/integration.rst](doc/integration.rst): integration notes and views
- [doc/releases.rst](doc/releases.rst): the release notes
- [runs/README.rst](runs/README.rst): records of the runs that decided the layout
