Release 1.3
===========

Release 1.3 is commit c468acd, with both speed grades, release 1.2's ECO and the spare cells of release 1.3 (:doc:`spares`). The release run cloned it into an empty folder beside the locked limits, linked ``build`` to an empty folder and ran ``make signoff``. It ended with exit 0 after 2 hours 39 minutes 49 seconds (20:00 to 22:40), at most 8.9 GB resident in any one process. Both grades ran side by side, each through its frozen layout, recovery, ECO and spares, the views of the recovered, the ECO and the spare database, the whole sign-off of all four layouts with ``--release``, and the project's own checks on the recovered, the ECO and the spare database. The summary lines of the eight sign-off runs:

.. code-block:: text

   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_tile_cycles=12612 synth_cells=41414 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6730.8
   wire_length_um=2.3493e+05 power_mw=78.554 period_ns=0.941 setup_slack_ns=0.011536 hold_slack_ns=0.008737
   SIGNOFF PASS rubicon_rot-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_tile_cycles=12612 synth_cells=40282 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6753.3
   wire_length_um=2.3486e+05 power_mw=83.17 period_ns=0.888 setup_slack_ns=0.01105 hold_slack_ns=0.007695
   SIGNOFF PASS rubicon_rot_fast-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in all eight, since the clone stood beside the locked files, and ``record`` passed in all eight against ``runs/signoff.csv``: the rows of releases 1.0, 1.1 and 1.2 are unchanged, and the spare rows were recorded before the run. The figures of the frozen, recovered and ECO layouts equal those of release 1.2's run.

The project's own checks on the spare database of each grade, after those on the recovered and the ECO database (the scan tracer's summary, the spare check's last lines and the three fault targets):

.. code-block:: text

   PASS xprop on the final netlist
   scan_chains: 16 chains, 7608 scan flops, 709 buffers and 12 inverters between them, 118 spare flip-flops off the chains
   PASS scan-sim-final
   PASS scan-spare-fault: a spare flop that drives a load and a skipped flop tied like a spare both fail
   worst flip-flop: u_engine.u_inverse.g_stage\[5\].u_stage.u_line.taps\[5\]\[5\]$_DFF_P_, 21.63 um from every cell of cluster engine_3 (7608 flip-flops, bound 25 um)
   spare check: PASS, 59 clusters, 708 cells
   PASS spare-check-fault: fails without one cluster and with one spare input left open
   PASS spares-fault: fails with a functional flip-flop unclocked
   PASS: build/flow/handoff_spares/rubicon_rot.lef against build/flow/spares.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), ...
   PASS
   0 0 0 0 0 0 0 (frozen, recovery, ECO and spare sign-off, own checks of the recovery, of the ECO and of the spare database) of rubicon_rot

The faster grade printed the same lines for ``build/fast`` (639 buffers and 124 inverters on its chains, farthest flip-flop ``u_ctrl.tile_params[0][91]`` at 21.65 um from cluster ``engine_6``), and the equivalence checker found each grade's ECO netlist and spare netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``, four times). The end of the run compared the abstracts:

.. code-block:: text

   0 0 0 0 0 0 0 (frozen, recovery, ECO and spare sign-off, own checks of the recovery, of the ECO and of the spare database) of rubicon_rot_fast
   PASS: build/fast/handoff/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_spares/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_spares/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   0 0 0 0 0 0 (both grades; pins of the faster grade, of both ECOs and of both spare databases against release 1.0)

The spare DEFs of the release run are byte for byte those of the development runs from which ``runs/spares_nets.txt``, ``runs/fast_spares_nets.txt`` and the Vt-mix reports were made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure of the delivered (spare) database
     - Release 1.0 grade
     - Faster grade
     - Source
   * - setup WNS at SS, TNS (ps)
     - +11.5, 0
     - +11.1, 0
     - sign-off slack
   * - hold WNS at FF (ps)
     - +8.7
     - +7.7
     - sign-off slack
   * - cells, spares among them
     - 44,074, 708
     - 44,885, 708
     - sign-off, ``make spare-check``
   * - RVT, LVT, SLVT of all cells
     - 94.0%, 1.3%, 4.7%
     - 87.5%, 8.2%, 4.3%
     - ``make vt-mix`` on the spare DEF
   * - the same without spares
     - 93.9%, 1.3%, 4.8%
     - 87.3%, 8.3%, 4.4%
     - ``make vt-mix`` on the spare DEF
   * - leakage and power at TT
     - 1.061 mW, 78.55 mW
     - 1.059 mW, 83.17 mW
     - sign-off power
   * - static IR drop
     - 0.78%
     - 0.83%
     - sign-off ir
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.3, 23.8, 24.5 (limit 44.4)
     - ``make clock-report`` on the spare DEF
   * - cells added, moved; nets rerouted
     - 708, 0; 172
     - 708, 0; 167
     - sign-off ``frozen`` and goals
   * - farthest flip-flop from a complete cluster
     - 21.63 um
     - 21.65 um
     - ``make spare-check``
   * - scan chains
     - 7 of 489, 7 of 490, one of 491, ring chain of 264
     - the same
     - scan shift simulation of the spare netlist
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
     - ``make latency`` on the patched RTL, bench figure
   * - Liberty against flat timing, worst either way
     - 1.03 ps (``ring_out_data`` clock-to-output)
     - 1.04 ps (``ring_out_data`` clock-to-output)
     - ``make view-checks``

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of the same commit with an empty HOME in 808 s, beside the release run.
