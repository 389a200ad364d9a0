Release 2.0
===========

Release 2.0 is commit 188dba9: both grades of the low-power base (:doc:`low_power_base`), in which each SRAM is clocked only in the cycles in which it is accessed, and releases 1.0 to 1.4 rebuilt and signed off again unchanged. The release run cloned that commit into an empty folder beside the locked limits, linked ``build`` to an empty folder, and ran the two parts into which commit 188dba9 splits ``make signoff``, side by side from the one checkout:

- ``make signoff-releases``: releases 1.0 to 1.4 of both grades, as in release 1.4's run, started at 12:34;
- ``make signoff-base``: both grades of the base, each from the RTL through its layout, views, sign-off with ``--release`` and the project's own checks, started at 12:51, once the first part had built release 1.0's frozen and recovered layouts and their views, which the second part reads as the reference abstract.

``make signoff`` runs the same two targets one after the other. They were run side by side because the whole had been estimated at 5.5 hours in sequence, too near the six hours within which a session must land; each part alone fits well within six hours. The machine had 15 cores and 47 GB of memory, with 16 GB of swap added for this run after an earlier run of four sign-offs at once had lost one to the out-of-memory killer (:doc:`release_1_4`, section Repeated run); the swap, read at four points of the run, never held more than 10 MB, and no process was killed.

Low-power base
--------------

``make signoff-base`` ended after 1 hour 53 minutes 20 seconds (12:51:51 to 14:45:11) with exit 0. Its summary lines:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_lp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed in both, and ``record`` passed against the rows that the recording runs wrote into ``runs/signoff.csv``. The base's spare DEFs of the release run are byte for byte those of the recording runs, and every sign-off figure, the power split (``make lp-power`` on the release run's reports gave ``runs/lp_power.txt`` and ``runs/lp_fast_power.txt`` unchanged) and the pictures' pixels are the same. The project's own checks on each base (``make lp-checks lp-view-checks lp-lef-compare lp-equivalence``), as the run printed them for the release 1.0 grade:

.. code-block:: text

   spares: farthest flip-flop u_in_pack.g_lane\[1\].lane_pixel\[3\]$_DFF_P_, 22.14 um from every cell of spare_north_2
   PASS: build/lp/handoff_lp/rubicon_rot.lef against build/lp/spares.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), 2 supplies (52 M9 shapes, the other layers' shapes each on a wire of the DEF)
   PASS: build/lp/handoff_lp/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   tile period from the worst latency: 12612
   FIGURE line_latency_max 169
   PASS latency
   PASS xprop on the RTL
   worst flip-flop: u_in_pack.g_lane\[1\].lane_pixel\[3\]$_DFF_P_, 22.14 um from every cell of cluster north_2 (7613 flip-flops, bound 25 um)
   spare check: PASS, 64 clusters, 768 cells
   PASS spare-check-fault: fails without one cluster and with one spare input left open
   PASS xprop on the netlist
   PASS xprop on the final netlist
   scan_chains: 16 chains, 7613 scan flops, 660 buffers and 132 inverters between them, 128 spare flip-flops off the chains
   PASS scan-sim-final
   PASS scan-spare-fault: a spare flop that drives a load and a skipped flop tied like a spare both fail
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker, the base's netlist against its RTL)
   0 0 (sign-off, own checks) of rubicon_rot_lp

The faster grade printed the same lines for ``build/lp_fast``: farthest flip-flop 21.55 um from cluster ``engine_20``, ``spare check: PASS, 64 clusters, 768 cells``, 16 chains with 444 buffers and no inverter between them, the abstract equal to release 1.0's, the netlist EQUIVALENT, and ``0 0 (sign-off, own checks) of rubicon_rot_lp_fast``. The Liberty check held each view within 1.16 ps (release 1.0 grade) and 0.72 ps (faster grade) of flat timing, against 5 ps. The part's last line was ``0 0 (release 1.0 abstract; both grades of the low-power base)``. The lines with FAIL in the log are those of the planted faults, each followed by the PASS line of its fault target.

The figures of the base from this run:

.. list-table:: release 1.0 grade (941 ps) / faster grade (888 ps)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run of release 2.0
   * - power at TT, sign-off workload
     - 58.60 / 62.34 mW (goals 64.0 / 68.0; release 1.4 78.57 / 83.19; predicted 59.1 / 62.6)
   * - SRAM pins, clock network, sequential, combinational
     - 3.17, 3.79, 10.32, 8.29 / 3.36, 4.25, 10.98, 8.81 mW, and the constant 32.00 / 33.92 mW that sign-off adds for the SRAMs
   * - SRAM clock pulses a cycle, eight SRAMs
     - 1.102 / 1.102 (release 1.4: 8)
   * - leakage at TT
     - 1.054 / 1.062 mW (goals 1.08 / 1.07)
   * - setup at SS, func / shift
     - +11.5 / +355.5 ps; +10.2 / +347.4 ps; TNS 0
   * - setup at TT and FF, func
     - +167.3 and +248.8 ps; +136.6 and +203.1 ps
   * - hold at FF (both modes), SS, TT
     - +9.4, +21.2, +15.6 ps; +9.7, +26.5, +15.6 ps; TNS 0
   * - ``clk`` skew SS / TT / FF (``make clock-report`` on the spare DEF)
     - 26.1 / 17.9 / 13.8 ps; 19.2 / 16.5 / 17.2 ps (limits 47.0 / 44.4)
   * - SRAMs' lead on their registers SS / TT / FF
     - 73.3 / 48.5 / 33.5 ps; 94.9 / 59.8 / 38.9 ps
   * - static IR drop
     - 1.08% (7.5 mV) / 1.29% (9.0 mV)
   * - cells: synthesis, logic, placed
     - 41,224, 41,179, 45,456 / 40,843, 40,774, 44,736
   * - spares
     - 64 clusters, 768 cells, farthest flip-flop 22.1 / 21.6 um (bound 25)
   * - line latency, tile period
     - 169 cycles, 12,612 cycles

Releases 1.0 to 1.4
-------------------

``make signoff-releases`` ended after 4 hours 22 minutes 38 seconds (12:34:21 to 16:57:00) with exit 2, like release 1.4's repeated run (:doc:`release_1_4`, section Repeated run) and for the same reason alone: ``make metal-spare-check`` fails in both grades, since the spare clusters left whole after release 1.4's metal change lie farther than the plan's 25 um from some flip-flops. That miss stands in ``signoff/pending`` and in the README. The summary lines of the ten sign-off runs:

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

``lock`` and ``record`` passed in all ten. The metal DEFs of both grades are byte for byte those of release 1.4's runs, and the metal sign-off figures are release 1.4's: setup +11.5 and +11.1 ps, hold +8.7 and +8.0 ps, power 78.57 and 83.19 mW, IR drop 0.78% and 0.83%. The project's own checks, from the run's log:

.. code-block:: text

   worst flip-flop after the change: u_in_pack.count\[8\]$_DFF_P_, 45.20 um from every cell of cluster engine_5 (7608 flip-flops, bound 25 um)
   make[4]: *** [scripts/spares.mk:83: metal-spare-check] Error 1
   net_changes: 90 changed (37 new, 53 pins changed, 0 wiring only), 0 removed, 90 whose wiring differs (removed ones included)
   scan_used: PASS, 8 used spare flip-flops on chains of their own domains
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker, each of the ECO, the spare and the metal netlist against its RTL)
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot
   worst flip-flop after the change: u_result_west.stage\[1\]\[11\]$_DFFE_PP_, 69.01 um from every cell of cluster in_b_2 (7608 flip-flops, bound 25 um)
   net_changes: 103 changed (45 new, 58 pins changed, 0 wiring only), 0 removed, 103 whose wiring differs (removed ones included)
   scan_used: PASS, 10 used spare flip-flops on chains of their own domains
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot_fast
   PASS: build/fast/handoff/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_metal/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_metal/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   2 0 0 0 0 0 0 0 (both grades; pins of the faster grade, of both ECOs, of both spare and of both metal databases against release 1.0)

Every other own check passed, the spare checks of release 1.3 (``spare check: PASS, 59 clusters, 708 cells``) and every fault target among them, and the abstracts of both ECOs and both spare databases also compared equal to release 1.0's. The first 2 of the last line is the two grades' make, which carried the reach miss; the ``make[*]`` lines with ``Error`` in the log are that target and the makes above it, and none other.

Outcome
-------

All twelve configurations ended in SIGNOFF PASS with the release bars: the two grades of the base, which release 2.0 delivers, and the ten layouts of releases 1.0 to 1.4. The project's own checks passed on both bases; on releases 1.0 to 1.4 they passed except release 1.4's spare reach, a listed miss that no later layout can change, since release 1.4 is a metal change of release 1.3's base. The run of the base ended with exit 0 and that of releases 1.0 to 1.4 with exit 2, so ``make signoff``, which runs the two, exits 2.

Commits after 188dba9 change no input of this run's layouts or sign-off: a unit bench of the base's SRAM wrapper in shift (``make sram-gate``, added to ``make test``), the first step of ``make signoff-base`` made to build release 1.0's reference abstract by its rule so that the target also runs alone on a clean checkout (in this run that abstract existed already), and documents and records.

