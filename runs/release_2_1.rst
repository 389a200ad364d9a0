Release 2.1
===========

Release 2.1 is commit 883d61d: both grades of the low-power base laid out again with the SRAM clock branch buffers placed halfway to their gates (:doc:`sram_clock_branches`), and releases 1.0 to 1.4 rebuilt and signed off again unchanged. From release 2.1 on ``make signoff`` signs off the delivered design alone, both grades of the base, and ``make signoff-releases`` keeps releases 1.0 to 1.4 with the checks that ``make test`` ran on them before (``make test-releases``).

The release run had two parts, each cloned into an empty folder beside the locked limits with ``build`` linked to an empty folder:

- ``make signoff-releases`` at commit 4bdaa87, started at 18:47:20;
- ``make signoff`` at commit 883d61d, started at 20:07:21, in a clone of its own.

The two parts did not run from one checkout, because the releases part had to start before the base's recording runs had written their rows into ``runs/signoff.csv``, which the base's ``record`` check reads, so that both parts would end within six hours of the first start. Between 4bdaa87 and 883d61d (``git diff --stat 4bdaa87 883d61d``) only the base's rows of ``runs/signoff.csv``, the documents and two pictures, a new script (``scripts/ir_worst.py``) and these make targets changed: ``make test`` and its two flow checks (one job each, the pinned thread count), ``make lp_image`` and the new ``make lp-ir``. None of them is read by ``make signoff-releases``, so its result stands for commit 883d61d. The machine had 15 cores and 47 GB of memory with 16 GB of swap. For 1 hour 30 minutes both parts ran together. Memory was read twice while they did: at 20:41, 33 GB in use and 6 GB of swap, and at 21:42, after the base had ended, 21 GB. No process was killed.

Low-power base
--------------

``make signoff`` ended after 1 hour 29 minutes 37 seconds (20:07:21 to 21:36:58) with exit 0. Its summary lines:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed in both, and ``record`` passed against the rows of the recording runs. The spare DEFs and netlists of both grades are byte for byte those of the recording runs, and the sign-off figures, the clock reports and the Liberty check's figures are the same, so the listings ``runs/lp_power.txt``, ``runs/lp_vt_mix.txt``, ``runs/lp_ir_worst.txt`` and those of the faster grade, and the pictures, stand for this run. The project's own checks, as the run printed them for the release 1.0 grade:

.. code-block:: text

   PASS: build/lp/handoff_lp/rubicon_rot.lef against build/lp/spares.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), 2 supplies (52 M9 shapes, the other layers' shapes each on a wire of the DEF)
   PASS: build/lp/handoff_lp/rubicon_rot.lef against views/release_1_0/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   tile period from the worst latency: 12612
   FIGURE line_latency_max 169
   PASS latency
   worst flip-flop: u_in_pack.g_lane\[1\].lane_pixel\[3\]$_DFF_P_, 22.14 um from every cell of cluster north_2 (7613 flip-flops, bound 25 um)
   spare check: PASS, 64 clusters, 768 cells
   PASS spare-check-fault: fails without one cluster and with one spare input left open
   scan_chains: 16 chains, 7613 scan flops, 701 buffers and 120 inverters between them, 128 spare flip-flops off the chains
   PASS scan-sim-final
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker, the base's netlist against its RTL)
   0 0 (sign-off, own checks) of rubicon_rot_lp
   0 (both grades of the low-power base)

The faster grade printed the same lines for ``build/lp_fast``: farthest flip-flop 21.52 um from cluster ``engine_9``, ``spare check: PASS, 64 clusters, 768 cells``, 16 chains with 541 buffers and 100 inverters between them, the abstract equal to release 1.0's, the netlist EQUIVALENT, and ``0 0 (sign-off, own checks) of rubicon_rot_lp_fast``. Four-state on the RTL and on both netlists passed in both grades, and the Liberty check held each view within 0.96 ps (release 1.0 grade) and 1.29 ps (faster grade) of flat timing, against 5 ps. The lines with FAIL in the log are those of the planted faults, each followed by the PASS line of its fault target.

.. list-table:: release 1.0 grade (941 ps) / faster grade (888 ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.0
   * - power at TT, sign-off workload (goals 64.0 / 68.0 mW)
     - 58.59 / 62.17 mW
     - 58.60 / 62.34 mW
   * - SRAM pins, clock network, sequential, combinational
     - 3.17, 3.77, 10.33, 8.29 / 3.36, 4.22, 10.98, 8.66 mW
     - 3.17, 3.79, 10.32, 8.29 / 3.36, 4.25, 10.98, 8.81 mW
   * - SRAM clock pulses a cycle, eight SRAMs
     - 1.102 / 1.102
     - 1.102 / 1.102
   * - leakage at TT (goals 1.08 / 1.07 mW)
     - 1.053 / 1.056 mW
     - 1.054 / 1.062 mW
   * - setup at SS, func / shift, TNS 0
     - +9.7 / +355.4 ps; +10.3 / +349.3 ps
     - +11.5 / +355.5 ps; +10.2 / +347.4 ps
   * - setup at TT and FF, func
     - +161.0 and +244.2 ps; +136.3 and +202.0 ps
     - +167.3 and +248.8 ps; +136.6 and +203.1 ps
   * - hold at FF (both modes), SS, TT, TNS 0
     - +9.5, +26.2, +15.3 ps; +9.7, +26.9, +15.6 ps
     - +9.4, +21.2, +15.6 ps; +9.7, +26.5, +15.6 ps
   * - ``clk`` skew SS / TT / FF (limits 47.0 / 44.4 ps)
     - 33.8 / 25.3 / 22.1 ps; 19.9 / 16.6 / 16.6 ps
     - 26.1 / 17.9 / 13.8 ps; 19.2 / 16.5 / 17.2 ps
   * - SRAMs' lead on their registers SS / TT / FF
     - 79.6 / 54.0 / 38.8 ps; 115.2 / 78.4 / 56.8 ps
     - 73.3 / 48.5 / 33.5 ps; 94.9 / 59.8 / 38.9 ps
   * - SRAM input nets driven by a hold buffer, and behind one
     - 0 and 0 / 0 and 0
     - 0 and 154 / 3 and 106
   * - static IR drop
     - 0.75% (5.2 mV) / 0.78% (5.5 mV)
     - 1.08% (7.5 mV) / 1.29% (9.0 mV)
   * - Vt RVT / LVT / SLVT
     - 92.0 / 4.8 / 3.2%; 91.1 / 5.4 / 3.5%
     - 91.2 / 5.4 / 3.4%; 88.0 / 7.2 / 4.8%
   * - cells: synthesis, logic, placed
     - 41,224, 41,179, 45,495 / 40,843, 40,774, 44,726
     - 41,224, 41,179, 45,456 / 40,843, 40,774, 44,736
   * - spares, farthest flip-flop (bound 25 um)
     - 64 clusters, 768 cells, 22.1 / 21.5 um
     - 64 clusters, 768 cells, 22.1 / 21.6 um
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same

Releases 1.0 to 1.4
-------------------

``make signoff-releases`` ended after 4 hours 50 minutes 55 seconds (18:47:20 to 23:38:15) with exit 2, like release 2.0's run and for the same reason alone: ``make metal-spare-check`` fails in both grades, since the spare clusters left whole after release 1.4's metal change lie farther than the plan's 25 um from some flip-flops. That miss stands in ``signoff/pending`` as release 1.4's. It first ran ``make test-releases``, which passed: release 1.0's sources check with coverage and mutants, the sources checks of the ECO and the metal change, the metal bench's old-RTL test, both grades' flows through placement with the floorplan check, early sign-off and equivalence (EQUIVALENT), and the latency, four-state and scan shift checks. The summary lines of the ten sign-off runs:

.. code-block:: text

   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed in all ten. The recovered, ECO, spare and metal DEFs of both grades are byte for byte those of the earlier runs kept in the working build, and the metal sign-off figures are release 1.4's: setup +11.5 and +11.1 ps, hold +8.7 and +8.0 ps, power 78.57 and 83.19 mW. The end of the run's log:

.. code-block:: text

   worst flip-flop after the change: u_in_pack.count\[8\]$_DFF_P_, 45.20 um from every cell of cluster engine_5 (7608 flip-flops, bound 25 um)
   make[4]: *** [scripts/spares.mk:83: metal-spare-check] Error 1
   net_changes: 90 changed (37 new, 53 pins changed, 0 wiring only), 0 removed, 90 whose wiring differs (removed ones included)
   scan_used: PASS, 8 used spare flip-flops on chains of their own domains
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot
   worst flip-flop after the change: u_result_west.stage\[1\]\[11\]$_DFFE_PP_, 69.01 um from every cell of cluster in_b_2 (7608 flip-flops, bound 25 um)
   net_changes: 103 changed (45 new, 58 pins changed, 0 wiring only), 0 removed, 103 whose wiring differs (removed ones included)
   scan_used: PASS, 10 used spare flip-flops on chains of their own domains
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot_fast
   PASS: build/flow/handoff_metal/rubicon_rot.lef against views/release_1_0/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_metal/rubicon_rot.lef against views/release_1_0/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS abstract-reference-check: release 1.0's rebuilt abstract equals views/release_1_0/rubicon_rot.lef
   0 2 0 0 0 0 0 0 0 0 (checks of the sources and placed layouts; both grades; pins of the faster grade, of both ECOs, of both spare and of both metal databases against release 1.0; release 1.0 abstract against its committed copy)

Every other own check passed, and the abstracts of the faster grade, both ECOs and both spare databases also compared equal to the committed abstract of release 1.0. The ``make[*]`` lines with ``Error`` in the log are the reach check and the makes above it, and none other.

Outcome
-------

All twelve configurations ended in SIGNOFF PASS with the release bars. ``make signoff``, which signs off the delivered design, both grades of the base, ended with exit 0. ``make signoff-releases`` ended with exit 2 from release 1.4's listed reach miss alone, as in release 2.0's run.
