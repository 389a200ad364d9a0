Release 1.2
===========

Release 1.2 is commit ffa4b7d, with both speed grades and the functional ECO that adds ``STATUS`` bit 3 (:doc:`eco_status`). The release run cloned it into an empty folder beside the locked limits, linked ``build`` to an empty folder and ran ``make signoff``. For each grade, side by side, it rebuilt the frozen layout from the RTL, ran the recovery, applied the patch to a copy of the sources, synthesized the patched RTL, ran the ECO stage on the recovered database, wrote the GDS of all three layouts and the hand-off views of the recovered and the ECO database, signed off the three configurations with the release bars (``--release``), and ran the project's own checks on the recovered and on the ECO database, the equivalence of the ECO netlist with the patched RTL among them. Then it compared the abstracts of the faster grade's recovered database and of both ECO databases with release 1.0's. It took 125 minutes 59 seconds on 15 cores and ended with exit 0. Later commits add only the records of this run.

.. code-block:: text

   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.906 period_ns=0.941 setup_slack_ns=0.028859 hold_slack_ns=0.008838
   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.55 period_ns=0.941 setup_slack_ns=0.011536 hold_slack_ns=0.008737
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=41414 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6634.5
   wire_length_um=2.3448e+05 power_mw=78.554 period_ns=0.941 setup_slack_ns=0.011536 hold_slack_ns=0.008737
   SIGNOFF PASS rubicon_rot-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40888 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6654
   wire_length_um=2.3345e+05 power_mw=83.408 period_ns=0.888 setup_slack_ns=0.026586 hold_slack_ns=0.007699
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40888 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6654
   wire_length_um=2.3345e+05 power_mw=83.164 period_ns=0.888 setup_slack_ns=0.011095 hold_slack_ns=0.007694
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40282 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6656.9
   wire_length_um=2.3441e+05 power_mw=83.17 period_ns=0.888 setup_slack_ns=0.011095 hold_slack_ns=0.00769
   SIGNOFF PASS rubicon_rot_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks, for each grade in turn, first on the recovered database and then on the ECO database (the Liberty check prints its verdict alone on the last line of its report). The equivalence checker proved each grade's ECO netlist equal to the patched RTL between the ECO's view checks; its verdict line stands in ``tools/README.rst``.

.. code-block:: text

   PASS latency
   PASS xprop on the RTL
   PASS xprop on the netlist
   PASS scan-sim
   PASS xprop on the final netlist
   PASS scan-sim-final
   PASS: build/flow/handoff/rubicon_rot.lef against build/flow/recover.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), ...
   PASS
   PASS latency
   PASS xprop on the RTL
   PASS xprop on the netlist
   PASS xprop on the final netlist
   PASS scan-sim-final
   PASS: build/flow/handoff_eco/rubicon_rot.lef against build/flow/eco_status.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), ...
   PASS
   0 0 0 0 0 (frozen, recovery and ECO sign-off, own checks of the recovery and of the ECO) of rubicon_rot

The faster grade's checks printed the same lines for ``build/fast``, and the end of the run compared the abstracts:

.. code-block:: text

   0 0 0 0 0 (frozen, recovery and ECO sign-off, own checks of the recovery and of the ECO) of rubicon_rot_fast
   PASS: build/fast/handoff/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   0 0 0 0 (both grades; pins of the faster grade, of the ECO and of the faster grade ECO against release 1.0)

``lock`` passed in all six configurations, since the clone stood beside the locked files, and ``record`` passed in all six against ``runs/signoff.csv``: releases 1.0's and 1.1's rows are unchanged, and the ECO rows were recorded before the run. Everything else that a release judges passed with an empty pending list. The ECO configurations also passed their goals: 18 cells added (at most 36), 57 and 58 nets routed again (at most 120), no cell moved, and leakage within the recovery's bound.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure of the delivered (ECO) database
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
   * - cells; RVT, LVT, SLVT
     - 43,366; 93.9%, 1.3%, 4.8%
     - 44,177; 87.3%, 8.3%, 4.4%
     - ``make vt-mix`` on the ECO DEF
   * - leakage and power at TT
     - 1.061 mW, 78.55 mW
     - 1.059 mW, 83.17 mW
     - sign-off power
   * - static IR drop
     - 0.78% (5.5 mV)
     - 0.83% (5.8 mV)
     - sign-off ir
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.3, 23.8, 24.5 (limit 44.4)
     - ``make clock-report`` on the ECO DEF
   * - scan chains
     - 7 of 489, 7 of 490, one of 491, ring chain of 264
     - the same
     - ``make scan-sim-final`` on the ECO netlist
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
     - ``make latency`` on the patched RTL, bench figure
   * - Liberty against flat timing, worst either way
     - 1.0 ps (SS clock-to-output)
     - 1.0 ps (SS clock-to-output)
     - ``make view-checks``

The patched RTL's synthesized netlists hold 41,414 and 40,282 cells, against 40,165 and 40,888 for release 1.0's RTL; synthesis does not change a netlist locally, which is why the change was made on the layout by hand (:doc:`eco_status`).
