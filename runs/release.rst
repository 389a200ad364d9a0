Release 1.0
===========

Release 1.0 is commit 26bd038. The release run cloned it into an empty folder, linked ``build`` to an empty folder and ran ``make signoff``, which rebuilt the frozen layout from the RTL, ran the recovery, wrote the GDS of both layouts and the hand-off views of the recovered one, signed off both configurations with the release bars (``--release``) and ran the project's own checks on the recovered database. It took 80 minutes 51 seconds on 15 cores and ended with exit 0. Later commits add only the records of this run.

.. code-block:: text

   SIGNOFF PASS rubicon_rot: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.906 period_ns=0.941 setup_slack_ns=0.028859 hold_slack_ns=0.008838

   SIGNOFF PASS rubicon_rot-recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: bench_tile_cycles=12612 synth_cells=40165 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6631.6
   wire_length_um=2.3401e+05 power_mw=78.55 period_ns=0.941 setup_slack_ns=0.011536 hold_slack_ns=0.008737

   PASS latency
   PASS xprop on the RTL
   PASS xprop on the netlist
   PASS scan-sim
   PASS xprop on the final netlist
   PASS scan-sim-final
   0 0 0 (frozen sign-off, recovery sign-off, own checks)

Both ``record`` checks passed against ``runs/signoff.csv``, so the clean rebuild gave the recorded figures of both layouts. The recovery moved the same 8,338 cells as in its recorded run, and every figure below equals that run's.

``lock`` was not applicable in the clean clone, because no locked copy of the limits lies beside it; in the project's own checkout it passed in both recorded runs (run records "Closure of the frozen layout" and "Threshold-voltage recovery"). Everything else that a release judges passed with an empty pending list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - Recovered (delivered)
   * - setup WNS at SS (ps)
     - +28.9
     - +11.5
   * - hold WNS at FF (ps)
     - +8.8
     - +8.7
   * - RVT, LVT, SLVT of 43,348 cells
     - 74.7%, 14.6%, 10.7%
     - 93.9%, 1.3%, 4.8%
   * - leakage at TT, sign-off workload (mW)
     - 1.093
     - 1.061
   * - standard-cell leakage at SS and TT, fixed activity (mW)
     - 0.353, 0.0495
     - 0.193, 0.0251
   * - power at TT, sign-off workload (mW)
     - 78.91
     - 78.55
   * - static IR drop
     - 0.78% (5.5 mV)
     - 0.78% (5.5 mV)
   * - ``clk`` skew at SS, TT, FF (ps), limit 47
     - 25.5, 20.0, 19.2
     - 25.5, 20.0, 19.2
   * - line latency, tile period (cycles)
     - 169, 12,612
     - 169, 12,612 (RTL)
   * - scan chains of the final netlist
     - 16, traced and shifted
     - 16, traced and shifted
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%

The hand-off views in ``build/flow/handoff`` were all written: ``rubicon_rot.gds``, ``.def``, ``.v``, ``.lef``, ``rubicon_rot_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``rubicon_rot_rcmax.spef``, ``_rcmin.spef``, ``rubicon_rot_func.sdc`` and ``_shift.sdc``. The integration notes say how each was written and what was checked on it.
