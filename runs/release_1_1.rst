Release 1.1
===========

Release 1.1 is commit e056125, with both speed grades. The release run cloned it into an empty folder beside the locked limits, linked ``build`` to an empty folder and ran ``make signoff``. For each grade, side by side, it rebuilt the frozen layout from the RTL, ran the recovery, wrote the GDS of both layouts and the hand-off views of the recovered one, signed off both configurations with the release bars (``--release``) and ran the project's own checks on the recovered database, and then it compared the faster grade's LEF with release 1.0's. It took 100 minutes 42 seconds on 15 cores and ended with exit 0. Later commits add only the records of this run.

.. code-block:: text

   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.906 period_ns=0.941 setup_slack_ns=0.028859 hold_slack_ns=0.008838
   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.55 period_ns=0.941 setup_slack_ns=0.011536 hold_slack_ns=0.008737
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40888 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6654
   wire_length_um=2.3345e+05 power_mw=83.408 period_ns=0.888 setup_slack_ns=0.026586 hold_slack_ns=0.007699
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_tile_cycles=12612 synth_cells=40888 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6654
   wire_length_um=2.3345e+05 power_mw=83.164 period_ns=0.888 setup_slack_ns=0.011095 hold_slack_ns=0.007694
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks, for each grade in turn on its recovered database (the Liberty check prints its verdict alone on the last line of its report):

.. code-block:: text

   PASS latency
   PASS xprop on the RTL
   PASS xprop on the netlist
   PASS scan-sim
   PASS xprop on the final netlist
   PASS scan-sim-final
   PASS: build/flow/handoff/rubicon_rot.lef against build/flow/recover.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), 2 supplies (52 M9 shapes, ...)
   PASS
   0 0 0 (frozen sign-off, recovery sign-off, own checks) of rubicon_rot

   PASS latency
   PASS xprop on the RTL
   PASS xprop on the netlist
   PASS scan-sim
   PASS xprop on the final netlist
   PASS scan-sim-final
   PASS: build/fast/handoff/rubicon_rot.lef against build/fast/recover.def: outline 354.24 x 88.56 um, 143 signal pins (143 shapes), 2 supplies (52 M9 shapes, ...)
   PASS
   0 0 0 (frozen sign-off, recovery sign-off, own checks) of rubicon_rot_fast

   PASS: build/fast/handoff/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   0 0 (both grades, pins of the faster grade against release 1.0)

``lock`` passed in all four configurations, since the clone stood beside the locked files, and ``record`` passed in all four against ``runs/signoff.csv``: the clean rebuild gave the recorded figures of every layout, and release 1.0's rows are those of its own release. Everything else that a release judges passed with an empty pending list.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Release 1.0, frozen
     - Release 1.0, delivered
     - Faster grade, frozen
     - Faster grade, delivered
   * - ``clk`` period (ps)
     - 941
     - 941
     - 888
     - 888
   * - setup WNS at SS (ps)
     - +28.9
     - +11.5
     - +26.6
     - +11.1
   * - hold WNS at FF (ps)
     - +8.8
     - +8.7
     - +7.7
     - +7.7
   * - cells, RVT, LVT, SLVT
     - 43,348: 74.7%, 14.6%, 10.7%
     - 93.9%, 1.3%, 4.8%
     - 44,159: 68.9%, 24.5%, 6.6%
     - 87.3%, 8.3%, 4.4%
   * - standard-cell area, sign-off (um2)
     - 6,631.6
     - 6,631.6
     - 6,654.0
     - 6,654.0
   * - leakage at TT, sign-off workload (mW)
     - 1.093
     - 1.061
     - 1.073
     - 1.059
   * - power at TT, sign-off workload (mW)
     - 78.91
     - 78.55
     - 83.41
     - 83.16
   * - static IR drop
     - 0.78% (5.5 mV)
     - 0.78% (5.5 mV)
     - 0.84% (5.9 mV)
     - 0.83% (5.8 mV)
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2
     - 25.5, 20.0, 19.2
     - 24.4, 23.9, 24.5
     - 24.4, 23.9, 24.5
   * - line latency, tile period (cycles)
     - 169, 12,612
     - 169, 12,612
     - 169, 12,612
     - 169, 12,612
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%
     - 100%, 95%

The hand-off views of both grades were all written, in ``build/flow/handoff`` and ``build/fast/handoff``: ``rubicon_rot.gds``, ``.def``, ``.v``, ``.lef``, ``rubicon_rot_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``rubicon_rot_rcmax.spef``, ``_rcmin.spef``, ``rubicon_rot_func.sdc`` and ``_shift.sdc``. The integration notes say how each was written and what was checked on it.
