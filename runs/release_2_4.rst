Release 2.4
===========

Release 2.4 is commit 4235ab3: release 2.3's layout of both grades of the low-power base, with two more checks of the line in the top level that drives ``scan_out`` low until the chains are stitched (:doc:`../doc/interface`, section Scan). RTL, constraints, synthesis, floorplan, layout and every view are release 2.3's: between 28eb999 and 4235ab3 only the four-state bench, the make files' check targets and documents changed, and none of these changes a step that builds the layout or a view.

What changed
------------

The line is ``assign scan_out = '0;`` in the base's top level. Synthesis ties a port without a driver low and only warns, so ``make test`` on commit c79b020 with the line removed built synthesized netlists of both grades and a placed DEF and netlist of the 941 ps grade byte for byte the same as those of the unchanged commit: no output of any netlist can show the line missing. Two checks now see it:

* The four-state check (:doc:`../doc/verification`, section Four-state check) requires every bit of ``scan_out`` to read 0 at each falling ``clk`` edge from time zero on the RTL and the synthesized netlist, and no floating bit on the stitched final netlist. ``make xprop-scan-fault`` removes the line in a copy of the RTL and passes only when the check fails on ``scan_out``. ``make test`` runs both on the base's RTL (``make lp-xprop-rtl``).
* ``make synth-warning-check`` fails when the log of the netlist's synthesis run holds a warning or error line or lacks the end of its self-check proof (:doc:`../doc/verification`, section Synthesis warnings of the low-power base). The synthesis of the RTL without the line printed one warning, that ``scan_out`` has no driver, and failed the check; ``make synth-warning-check-fault`` plants that warning and a log cut before the proof in copies of the log. ``make test`` runs both in each grade.

``make test`` on commit c79b020 with the line removed (a clean clone, ``.ci/run`` with an empty HOME, nothing else running) ended with exit 2 after 9 minutes 25 seconds, from ``make lp-xprop-rtl`` alone:

.. code-block:: text

   ERROR at 0.941 ns: scan_out is xxxxxxxxxxxxxxxx, not low before the chains are stitched
   FAIL xprop on the RTL: exit 1, ...
   make[1]: *** [Makefile:49: lp-xprop-rtl] Error 2

The synthesis warning check was not yet in that commit; run afterwards on the same clone's 941 ps synthesis log, which held one warning, that ``scan_out[15:0]`` of ``rtl_lp/rubicon_rot.sv`` has no driver, it printed that warning and then:

.. code-block:: text

   FAIL synth-warning-check: 1 warnings in build/lp/logs/synth.log

(the count's wording was changed to ``1 warning lines`` before the release commit). The tools' own lines of both runs are in ``tools/excerpts/scan_out_fault.txt``.

Release run
-----------

``make signoff`` ran on a clean clone of 4235ab3 beside the locked limits, with ``build`` linked to an empty folder, from 12:44:53 to 13:17:14 (32 minutes 21 seconds), on 15 cores and 47 GB of memory with nothing else running, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_lp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 0 (sign-off, own checks) of rubicon_rot_lp
   0 0 (sign-off, own checks) of rubicon_rot_lp_fast
   0 (both grades of the low-power base)

``lock`` (3 items) and ``record`` (16 items) passed in both. The new checks, as the run printed them in each grade:

.. code-block:: text

   scan_out checked in 40015 clk cycles from time zero, not stitched: every bit low     (RTL and synthesized netlist)
   scan_out checked in 40015 clk cycles from time zero, stitched: no bit floating       (final netlist, spares.v)
   PASS xprop-scan-fault: fails with the line driving scan_out low removed
   PASS synth-warning-check: no warning in build/lp/logs/synth.log                      (build/lp_fast/logs/synth.log)
   PASS synth-warning-check-fault: fails on a log with a net without a driver and on one cut before the proof

Sign-off's figures of both grades are those of release 2.3's run (power 58.76 and 62.01 mW, leakage 1.055 and 1.056 mW, IR drop 0.73% and 0.86%, 40,356 and 40,541 synthesized and 44,163 and 44,829 placed cells), and ``make commit-window`` printed release 2.3's figures at every corner of both grades. The build of release 2.3's run was no longer on the machine, so the netlists, DEFs and views were not compared with it byte for byte. Every other own check printed the lines of release 2.3's run, the equivalence checker's verdict EQUIVALENT for both grades among them.

The four-state check on the RTL of releases 1.0 to 1.4 (release 1.0's, and the copies with the ECO patch and with both patches) passed with the new rule. ``make signoff-releases`` was not run, so the check of those releases' synthesized and final netlists with the new rule was not made.

CI
--

``.ci/run`` ran on a clean clone of 4235ab3 with an empty HOME and nothing else running in 6 minutes 56 seconds and ended with exit 0.
