Release 2.2
===========

Release 2.2 is commit 1d7fa74: both grades of the low-power base built again from synthesis, which now reads the mode's constraint files as every later stage does, with the base's SDC views written by the router's timer and read back in a clean timer, and the Vt-mix check failing on an RVT share under 30%. RTL, constraints, floorplan, pins, power grid, scan, clock plan, recovery and spare plan are release 2.1's.

What changed
------------

Synthesis of the base read ``constraints/func.sdc`` alone, while its settings (``func_sdc``) and every later stage, the views and sign-off, read the mode's three files: ``func.sdc``, then ``constraints/eco_status.sdc`` and ``constraints/status_tlast.sdc``, which bound the crossings of the tile-cut and TLAST flags to 500 ps. Without the bounds, synthesis timed ``u_ctrl.cut_flag`` to ``u_ring.u_cut_sync.meta`` as a ``clk`` to ``ring_clk`` path against the nearest pair of edges of 941 ps and 4 ns and optimized the netlist against that miss. Its stamp named ``func.sdc`` alone, so a change to either flag file did not run it again. Synthesis of the 941 ps base at the head before the change (fa2b16e) and at 1d7fa74, with the flow's command line:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Synthesis, 941 ps / 888 ps
     - before (``func.sdc`` alone)
     - release 2.2 (the mode's three files)
   * - verdict (FLOW-040)
     - clock of 4000 ps missed by 119 / 112 ps at ``ring_clk``
     - clock of 941 ps met with 3 ps to spare / 888 ps met with 9 ps
   * - latest path (FLOW-046)
     - ``u_ctrl.cut_flag`` to ``u_ring.u_cut_sync.meta``, both grades
     - a twiddle multiplier of forward stage 2 / stage 4
   * - cells
     - 41,232 / 40,851
     - 40,364 / 40,549
   * - RVT, LVT, SLVT of the netlist
     - 76.4, 15.1, 8.5% / 74.7, 14.3, 10.9%
     - 78.7, 13.3, 8.1% / 72.9, 16.8, 10.3%

``make synth-sdc-check`` compares the files that synthesis read (its own record, written as it reads each) and the files in its stamp with the settings' list; on the synthesis of fa2b16e it fails (no record, and a stamp that names ``func.sdc`` alone), and ``make synth-sdc-check-fault`` shows it failing on a record and a stamp without the last file. The timing views, the Liberty check, the clock report and the leakage report also read the settings' list now. Releases 1.0 to 1.4 read ``func.sdc`` alone as before, and their synthesized netlists, flat and by unit, are byte-identical to those of fa2b16e in both grades.

The SDC views of the base were the mode's file followed by the two flag files, joined as text. They created ``clk`` with the flow's ``$clk_period``, sourced the sign-off installation's helper and placed the port budgets through its ``at_mean_arrival``, so a timer without the flow stopped at their fourth line, and both grades got the same text. ``flow/sdc_view.tcl`` now reads the mode's files in the router's timer on the delivered database with its parasitics at SS, TT and FF, and writes them with ``write_sdc``; ``scripts/sdc_view.py`` adds a header and each exception's reason from the files. ``make sdc-readback`` reads each view back in OpenSTA started clean with the delivered netlist. The old view of the functional mode fails it (``source /opt/signoff/sdc.tcl``, and ``can't read "clk_period"``), which ``make sdc-readback-fault`` repeats with five other planted faults.

``scripts/vt_mix.py`` reported an RVT share under 30% as a note unless an option was given, and no rule gave it. It now fails, for all cells and for the cells without spares, in every rule that runs it. ``make vt-mix-rvt-fault`` turns every RVT cell of the base's spare DEF but the spares into LVT; the script of fa2b16e passed that DEF with two notes (exit 0), and the new one fails it twice on RVT (1.7% and 0.0%) and not on SLVT.

Recording runs
--------------

Both grades were laid out from the new netlists and signed off in full runs with ``--record`` on a clean clone of 16508e7 (``make lp-signoff-grade SIGNOFF_FLAGS=--record``, both grades side by side, 25 minutes, with synthesis already in the build), which wrote the base's rows into ``runs/signoff.csv``: SIGNOFF PASS with 27 items passed in each; ``lock`` was not applicable there, since that clone did not stand beside the locked limits. Every own check passed. The listings ``runs/lp_vt_mix.txt``, ``runs/lp_power.txt``, ``runs/lp_ir_worst.txt``, those of the faster grade, the clock reports and the pictures were made from that build. The layouts closed at the first attempt, with no change of settings: the ECO stage found setup +24.0 / +16.5 ps and hold +8.4 / +9.5 ps on its own timing, with no limit violation, and no ECO or metal script was needed.

Release run
-----------

``make signoff`` ran on a clean clone of 1d7fa74 beside the locked limits, with ``build`` linked to an empty folder, from 06:13:41 to 06:38:46 (25 minutes 5 seconds), on 15 cores and 47 GB of memory with nothing else running, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_lp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 0 (sign-off, own checks) of rubicon_rot_lp
   0 0 (sign-off, own checks) of rubicon_rot_lp_fast
   0 (both grades of the low-power base)

``lock`` (3 items) and ``record`` (16 items) passed in both. The synthesized netlists, the spare DEFs and netlists and the SDC views of both grades are byte for byte those of the recording runs, so the listings and pictures stand for this run. The project's own checks, as the run printed them (941 ps grade; the faster grade printed the same lines for ``build/lp_fast``, with the figures in the table):

.. code-block:: text

   PASS sdc-check: constraints/func.sdc constraints/eco_status.sdc constraints/status_tlast.sdc
   PASS sdc-check: constraints/shift.sdc constraints/eco_status.sdc constraints/status_tlast.sdc
   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_func.sdc on build/lp/handoff_lp/rubicon_rot.v: read without a message, clocks clk 941.0 ps, ring_clk 4000.0 ps; no unconstrained endpoint; 128 register clock pins unclocked, each on a net that a tie cell drives
   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_shift.sdc on build/lp/handoff_lp/rubicon_rot.v: read without a message, clocks clk 10000.0 ps, ring_clk 10000.0 ps; 10716 endpoints untimed by this timer behind clock gates whose test enable is held at 1, none once only the gates' test enables are at 0; 128 register clock pins unclocked, each on a net that a tie cell drives
   PASS sdc-readback-fault: fails on a pin the netlist lacks, an output without delays (both modes), the period as a variable, ring_clk left out and the joined source files
   PASS: build/lp/handoff_lp/rubicon_rot.lef against views/release_1_0/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   FIGURE line_latency_max 169
   PASS latency
   spare check: PASS, 64 clusters, 768 cells
   PASS spare-check-fault: fails without one cluster and with one spare input left open
   PASS scan-spare-fault: a spare flop that drives a load and a skipped flop tied like a spare both fail
   PASS synth-sdc-check-fault: fails on a record and on a stamp without constraints/status_tlast.sdc
   PASS vt-mix-rvt-fault: fails on RVT under 30% of all cells and of the cells without spares, every RVT cell but the spares made LVT
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker, the base's netlist against its RTL)

The Liberty views agree with flat timing within 1.37 ps (941 ps) and 1.56 ps (888 ps), against 5 ps, and four-state on the RTL and both netlists passed in both grades. The lines with FAIL in the log are those of the planted faults, each followed by the PASS line of its fault target.

.. list-table:: release 1.0 grade (941 ps) / faster grade (888 ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1
   * - power at TT, sign-off workload (goals 64.0 / 68.0 mW)
     - 58.76 / 62.01 mW
     - 58.59 / 62.17 mW
   * - SRAM pins, clock network, sequential, combinational
     - 3.17, 4.07, 10.39, 8.10 / 3.36, 4.07, 10.94, 8.69 mW
     - 3.17, 3.77, 10.33, 8.29 / 3.36, 4.22, 10.98, 8.66 mW
   * - SRAM clock pulses a cycle, eight SRAMs
     - 1.102 / 1.102
     - 1.102 / 1.102
   * - leakage at TT (goals 1.08 / 1.07 mW)
     - 1.055 / 1.056 mW
     - 1.053 / 1.056 mW
   * - setup at SS, func / shift, TNS 0
     - +9.5 / +345.2 ps; +11.2 / +355.5 ps
     - +9.7 / +355.4 ps; +10.3 / +349.3 ps
   * - setup at TT and FF, func
     - +167.0 and +245.3 ps; +141.2 and +207.7 ps
     - +161.0 and +244.2 ps; +136.3 and +202.0 ps
   * - hold at FF (both modes), SS, TT, TNS 0
     - +7.9, +22.8, +14.2 ps; +9.0, +25.2, +14.6 ps
     - +9.5, +26.2, +15.3 ps; +9.7, +26.9, +15.6 ps
   * - ``clk`` skew SS / TT / FF (limits 47.0 / 44.4 ps)
     - 33.9 / 25.3 / 21.1 ps; 24.1 / 17.1 / 13.6 ps
     - 33.8 / 25.3 / 22.1 ps; 19.9 / 16.6 / 16.6 ps
   * - SRAMs' lead on their registers SS / TT / FF
     - 73.1 / 49.4 / 35.6 ps; 82.0 / 55.9 / 40.6 ps
     - 79.6 / 54.0 / 38.8 ps; 115.2 / 78.4 / 56.8 ps
   * - SRAM input nets driven by a hold buffer, and behind one
     - 6 and 17 / 0 and 0
     - 0 and 0 / 0 and 0
   * - static IR drop
     - 0.73% (5.1 mV) / 0.86% (6.0 mV)
     - 0.75% (5.2 mV) / 0.78% (5.5 mV)
   * - Vt RVT / LVT / SLVT of all cells
     - 91.3 / 5.2 / 3.6%; 90.4 / 5.8 / 3.8%
     - 92.0 / 4.8 / 3.2%; 91.1 / 5.4 / 3.5%
   * - Vt without spares, before and after recovery
     - 75.8 / 18.4 / 5.8% to 91.1 / 5.3 / 3.6% (6,653 cells to RVT); 74.8 / 19.0 / 6.2% to 90.2 / 5.9 / 3.8% (6,781)
     - not recorded in this form
   * - cells: synthesis (sign-off count), logic, placed
     - 40,356, 40,304, 44,163 / 40,541, 40,487, 44,829
     - 41,224, 41,179, 45,495 / 40,843, 40,774, 44,726
   * - core area of the cells at finish, global-route overflow
     - 18,006 um2, none / 18,049 um2, none (9 gcell edges over the adjusted capacity, with free tracks)
     - 18,195 / 18,154 um2, none
   * - spares, farthest flip-flop (bound 25 um)
     - 64 clusters, 768 cells, 21.5 / 22.1 um
     - 64 clusters, 768 cells, 22.1 / 21.5 um
   * - scan chains: buffers and inverters between flip-flops
     - 432 and 0 / 784 and 172
     - 701 and 120 / 541 and 100
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same

The power and clock figures come from ``make lp-power`` and ``make clock-report`` on the sign-off runs and spare DEFs; the SRAM clock figures are those of the clock report at each corner. In the 941 ps grade 6 write-data nets of ``INT_1``'s two SRAMs are driven by hold buffers, where release 2.1 had none; ``INT_1``'s SRAMs are the least early there (29.7 ps at FF) and sign-off passes. It is listed among the known weaknesses.

Releases 1.0 to 1.4 were not run again for this release. Their inputs changed only as follows: the synthesis script now loops over the settings' list, which for them is ``func.sdc`` alone (their netlists byte-identical, above); the timing views, the Liberty check, the clock and leakage reports read the same list; the final stage's SDC copy is the one file joined with nothing; and the Vt-mix check now fails under 30% RVT, where every share recorded for them, frozen layouts included, is 68% or more. Their last run is release 2.1's (``make signoff-releases``, exit 2 from release 1.4's reach miss alone).
