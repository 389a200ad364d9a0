Release notes
=============

Each release of Rubicon-ROT is one commit, which a release run cloned into an empty folder, built from the RTL with ``build`` linked to an empty folder, and signed off with the release bars (``--release``). From release 1.1 on the clone stood beside the locked limits, so ``lock`` was judged as well. Every release keeps release 1.0's outline of 354.24 x 88.56 um and its 145 pins, so each later abstract drops into release 1.0's place on the chip. Every release also keeps release 1.0's port budgets (pixel input and output delays of 425 ps and 375 ps, ring input and output delays of 2.0 ns), which were constrained and met in every release run. The figures below are copied from the run record of each release run, which also holds the summary lines of its sign-off runs and of the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 9 10 37 20 24

   * - Release
     - Commit
     - Delivered database of each grade
     - Run record
     - Exit status of the release run
   * - 1.0
     - 26bd038
     - recovered database, 941 ps grade only
     - :doc:`../runs/release`
     - 0
   * - 1.1
     - e056125
     - recovered database, both grades
     - :doc:`../runs/release_1_1`
     - 0
   * - 1.2
     - ffa4b7d
     - ECO database, ``STATUS`` bit 3
     - :doc:`../runs/release_1_2`
     - 0
   * - 1.3
     - c468acd
     - spare database, 708 spare cells
     - :doc:`../runs/release_1_3`
     - 0
   * - 1.4
     - e267d56
     - metal database, ``STATUS`` bit 4
     - :doc:`../runs/release_1_4`
     - 2, and 2 in the repeated run on commit 54b443e
   * - 2.0
     - 188dba9
     - spare database of the low-power base
     - :doc:`../runs/release_2_0`
     - 0 for the base, 2 for releases 1.0 to 1.4
   * - 2.1
     - 883d61d
     - spare database of the low-power base, SRAM branch buffers moved
     - :doc:`../runs/release_2_1`
     - 0 for ``make signoff`` (the base), 2 for ``make signoff-releases``
   * - 2.2
     - 1d7fa74
     - spare database of the low-power base, synthesized with the flag bounds; SDC views written by the timer
     - :doc:`../runs/release_2_2`
     - 0 for ``make signoff`` (the base); releases 1.0 to 1.4 not run again
   * - 2.3
     - 28eb999
     - release 2.2's spare database; SDC views that read at any corner
     - :doc:`../runs/release_2_3`
     - 0 for ``make signoff`` (the base); releases 1.0 to 1.4 not run again
   * - 2.4
     - 4235ab3
     - release 2.3's spare database; checks of ``scan_out`` before the stitch and of the synthesis warnings
     - :doc:`../runs/release_2_4`
     - 0 for ``make signoff`` (the base); releases 1.0 to 1.4 not run again

Releases 1.0 to 1.4 are rebuilt at the head of the repository by ``make signoff-releases``. It first runs ``make test-releases``, then builds both grades side by side into ``build/flow`` (941 ps) and ``build/fast`` (888 ps), each from the RTL through the frozen, recovered, ECO, spare and metal layouts and the hand-off views of the last four (``handoff``, ``handoff_eco``, ``handoff_spares`` and ``handoff_metal``). It signs off all ten layouts with the release bars, runs the project's own checks on the recovered, ECO, spare and metal databases, compares every abstract with release 1.0's, and checks that release 1.0's rebuilt abstract equals the committed copy, ``views/release_1_0/rubicon_rot.lef``. Its exit status is 2, from release 1.4's listed reach miss alone (section Release 1.4). Each level can also be built alone, as given in its section, and ``GRADE=fast`` builds the faster grade's level into ``build/fast``. Releases 2.0 to 2.2 are rebuilt from their own commits, because the head carries later changes of the base.

Release 1.0
-----------

Release 1.0 is commit 26bd038, the block at 941 ps (1.0625 GHz). The frozen layout passes sign-off, and the delivered database is made from it by the threshold-voltage recovery, which exchanged 8,338 cells for RVT masters of the same footprint, so no cell or wire moved. The hand-off views are those of the recovered database: GDS, DEF, netlist, LEF, Liberty at SS, TT and FF, SPEF at rcmax and rcmin, and the SDC of both modes.

The release run ran ``make signoff`` in 80 minutes 51 seconds on 15 cores and ended with exit 0. Both configurations ended in SIGNOFF PASS, with 28 items passed on the frozen layout and 29 on the recovered one, and ``record`` passed against the recorded figures of both. ``lock`` was not applicable in this run, because no locked copy of the limits stood beside the clone. It had passed in both recording runs in the project's own checkout.

.. list-table:: Release run of release 1.0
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
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%

``make final gds`` builds the frozen layout alone in about 4 minutes on 8 threads, and ``make recover recover-gds recover-views`` its recovery and the views of the recovered database in about 9 minutes.

Release 1.1
-----------

Release 1.1 is commit e056125. It adds the faster grade at 888 ps (1.125 GHz), built from release 1.0's RTL without a change or a parameter (Rubicon-ROT specification, section Speed grades). The grade's own settings repeat release 1.0's pin positions, build the clock tree from BUFx8 and BUFx12 only, and set the recovery margins at 8 ps of setup and 5 ps of hold from the correlation on its own frozen layout. Release 1.0's grade is unchanged. Each grade delivers its recovered database.

The release run ran ``make signoff`` in 100 minutes 42 seconds on 15 cores and ended with exit 0. All four configurations ended in SIGNOFF PASS (29 items on each frozen layout, 30 on each recovered one), ``lock`` and ``record`` passed in all four, and the faster grade's abstract compared equal to release 1.0's (145 pins, 1,511 pin shapes).

.. list-table:: Release run of release 1.1, faster grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - Recovered (delivered)
   * - ``clk`` period (ps)
     - 888
     - 888
   * - setup WNS at SS (ps)
     - +26.6
     - +11.1
   * - hold WNS at FF (ps)
     - +7.7
     - +7.7
   * - cells, RVT, LVT, SLVT
     - 44,159: 68.9%, 24.5%, 6.6%
     - 87.3%, 8.3%, 4.4%
   * - standard-cell area, sign-off (um2)
     - 6,654.0
     - 6,654.0
   * - leakage at TT, sign-off workload (mW)
     - 1.073
     - 1.059
   * - power at TT, sign-off workload (mW)
     - 83.41
     - 83.16
   * - static IR drop
     - 0.84% (5.9 mV)
     - 0.83% (5.8 mV)
   * - ``clk`` skew at SS, TT, FF (ps)
     - 24.4, 23.9, 24.5
     - 24.4, 23.9, 24.5
   * - line latency, tile period (cycles)
     - 169, 12,612
     - 169, 12,612
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95%

The release 1.0 grade gave release 1.0's figures again. ``make final gds`` and ``make recover recover-gds recover-views`` with ``GRADE=fast`` build the faster grade's levels alone.

Release 1.2
-----------

Release 1.2 is commit ffa4b7d. It adds ``STATUS`` bit 3, "tile cut short", as a functional ECO on the recovered database of each grade (Rubicon-ROT specification, section Tile cut short). The RTL and bench change is a patch, ``eco/status_tile_cut.patch``, and the ECO stage adds 4 flip-flops and 14 RVT gates by hand. The goals of the ECO were met in both grades: 18 cells added (at most 36), 57 and 58 nets routed again (at most 120), and no cell moved. The ECO database is the delivered one.

The release run ran ``make signoff`` in 125 minutes 59 seconds on 15 cores and ended with exit 0. All six configurations ended in SIGNOFF PASS with ``lock`` and ``record`` passed, the equivalence checker proved each grade's ECO netlist equal to the patched RTL, and the abstracts of the faster grade and of both ECO databases compared equal to release 1.0's.

.. list-table:: Release run of release 1.2, delivered (ECO) database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade
     - Faster grade
   * - setup WNS at SS, TNS (ps)
     - +11.5, 0
     - +11.1, 0
   * - hold WNS at FF (ps)
     - +8.7
     - +7.7
   * - cells; RVT, LVT, SLVT
     - 43,366; 93.9%, 1.3%, 4.8%
     - 44,177; 87.3%, 8.3%, 4.4%
   * - leakage and power at TT
     - 1.061 mW, 78.55 mW
     - 1.059 mW, 83.17 mW
   * - static IR drop
     - 0.78% (5.5 mV)
     - 0.83% (5.8 mV)
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.3, 23.8, 24.5 (limit 44.4)
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
   * - Liberty against flat timing, worst either way
     - 1.0 ps (SS clock-to-output)
     - 1.0 ps (SS clock-to-output)

``make eco-synth eco-status eco-status-gds eco-views`` builds the ECO and its views alone on the recovered database in about 8 minutes.

Release 1.3
-----------

Release 1.3 is commit c468acd. It puts 59 clusters of 12 RVT spare cells, 708 cells in all, into free sites of release 1.2's ECO database of each grade, so that a later fix can be made in metal alone (Rubicon-ROT specification, section Spare cells). No cell moved, and 172 and 167 nets were routed again. The spare database is the delivered one.

The release run ran ``make signoff`` in 2 hours 39 minutes 49 seconds and ended with exit 0, with at most 8.9 GB resident in any one process. All eight configurations ended in SIGNOFF PASS with ``lock`` and ``record`` passed, the ECO and spare netlists of both grades were proved equal to the patched RTL, and every abstract compared equal to release 1.0's. CI passed on a clean clone of the same commit in 808 s beside the release run.

.. list-table:: Release run of release 1.3, delivered (spare) database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade
     - Faster grade
   * - setup WNS at SS, TNS (ps)
     - +11.5, 0
     - +11.1, 0
   * - hold WNS at FF (ps)
     - +8.7
     - +7.7
   * - cells, spares among them
     - 44,074, 708
     - 44,885, 708
   * - RVT, LVT, SLVT of all cells
     - 94.0%, 1.3%, 4.7%
     - 87.5%, 8.2%, 4.3%
   * - leakage and power at TT
     - 1.061 mW, 78.55 mW
     - 1.059 mW, 83.17 mW
   * - static IR drop
     - 0.78%
     - 0.83%
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.3, 23.8, 24.5 (limit 44.4)
   * - farthest flip-flop from a complete cluster
     - 21.63 um
     - 21.65 um
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
   * - Liberty against flat timing, worst either way
     - 1.03 ps
     - 1.04 ps

``make spares spares-gds spares-views`` builds the spare database and its views alone on the ECO database in about 8 minutes.

Release 1.4
-----------

Release 1.4 is commit e267d56. It adds ``STATUS`` bit 4, "TLAST out of place", as a second RTL and bench patch (``eco/status_tlast.patch``) and as a metal-only change of each grade's spare database (Rubicon-ROT specification, section Metal-only ECO). The input unit checks ``s_axis_tlast`` on every beat of the tile that it fills, a flag in the ``clk`` domain keeps the result until a commit is taken, and the ring reads it through a two-flip-flop synchronizer. The change maps the new logic onto spare cells, clones registers whose copies have too little slack, and routes the changed nets on M2 to M5 with every other wire held. No cell was added, removed, resized or moved. The metal database is the delivered one.

.. figure:: images/layout_fast.png

   Routed layout of the faster grade's metal database, delivered in release 1.4 (release run of release 1.4).

.. figure:: images/metal_fast.png

   The same layout with the wiring of the metal change in white and a ring around each spare that it uses (release run of release 1.4).

The release run ran ``make signoff`` in 3 hours 56 minutes 20 seconds and ended with exit 2. All ten configurations ended in SIGNOFF PASS, but the faster grade's ``make metal-equivalence`` stopped before the equivalence checker ran, because ``scripts/metal_rename.py`` took an inverter recorded under a clone's role for a clone flip-flop. Commit 03681a6 fixed the script, and the target, run again on that run's build folder, ended ``EQUIVALENT``. The whole run was not repeated on commit 03681a6. CI passed on a clean clone of commit e267d56 in 974 s beside the release run.

The release run was repeated from a clean checkout of commit 54b443e in 4 hours 19 minutes. Two earlier attempts were stopped, the first by a race on a patched-source stamp (fixed in commit 8b5847d) and the second when the kernel stopped a sign-off run for lack of memory beside sign-off runs of the low-power base. In the third attempt all ten configurations ended in SIGNOFF PASS with ``lock`` and ``record`` passed, every abstract compared equal to release 1.0's, and both metal netlists were proved equivalent. The exit status 2 came from ``make metal-spare-check`` alone, which holds the spare clusters left whole to the plan's reach of 25 um. Both metal databases miss it, and the miss stands in ``signoff/pending`` as ``metal_spare_reach``, a pending row of release 1.4. A metal change cannot add clusters, so the miss stays with release 1.4.

.. list-table:: Release run of release 1.4, delivered (metal) database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade
     - Faster grade
   * - setup WNS at SS, TNS (ps)
     - +11.5, 0
     - +11.1, 0
   * - hold WNS at FF (ps)
     - +8.7
     - +8.0 (spare database +7.7)
   * - cells added, removed, resized, moved; nets rerouted (bound)
     - 0, 0, 0, 0; 90 (95)
     - 0, 0, 0, 0; 103 (108)
   * - nets rerouted, new and with pins changed
     - 37, 53
     - 45, 58
   * - spares used, of them flip-flops (clones)
     - 37, 8 (3)
     - 45, 10 (5)
   * - layers of changed wiring
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - RVT, LVT, SLVT of all cells
     - 94.0%, 1.3%, 4.7%
     - 87.5%, 8.2%, 4.3%
   * - the same without unused spares
     - 93.9%, 1.3%, 4.7%
     - 87.3%, 8.3%, 4.4%
   * - leakage and power at TT
     - 1.061 mW, 78.57 mW
     - 1.059 mW, 83.19 mW
   * - static IR drop
     - 0.78%
     - 0.83%
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.4, 23.9, 24.5 (limit 44.4)
   * - spare cells and complete clusters left
     - 671, 50
     - 663, 46
   * - farthest flip-flop from a complete cluster, against 25 um (repeated run)
     - 45.2 um, 1,076 flip-flops beyond 25 um (missed)
     - 69.0 um, 1,786 flip-flops beyond 25 um (missed)
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same

``make metal-synth metal-eco metal-eco-gds metal-views`` builds the metal change and its views alone on the spare database in about 8 minutes, the stage itself in under a minute.

Release 2.0
-----------

Release 2.0 is commit 188dba9, a new base of both grades, the low-power base (Rubicon-ROT specification, section Low-power base). Its function is release 1.4's, written as plain RTL in ``rtl_lp``, and each SRAM is clocked through a clock gate of its own, enabled in exactly the cycles in which that SRAM is read or written and held open in reset and in shift. The base is laid out anew in release 1.0's outline, pins, floorplan and power grid, with the threshold-voltage recovery and 64 spare clusters (768 cells) in the base, 10 of them in the I/O column in place of 5. The bench is release 1.4's with a third patch, which tests a take right after a beat with TLAST out of place. The commit also splits ``make signoff`` into ``make signoff-releases`` and ``make signoff-base``. Each grade delivers its base's spare database. Releases 1.0 to 1.4 are unchanged.

The release run ran the two parts side by side from one checkout, the second started once the first had built release 1.0's layouts and views, which it reads as the reference abstract. ``make signoff-base`` took 1 hour 53 minutes 20 seconds and ended with exit 0. Both bases ended in SIGNOFF PASS (29 items passed each) with ``lock`` and ``record`` passed, every own check passed, each abstract compared equal to release 1.0's, and each netlist was proved equal to the base's RTL. ``make signoff-releases`` took 4 hours 22 minutes 38 seconds and ended with exit 2, like release 1.4's repeated run and for the same reason alone. Its ten configurations ended in SIGNOFF PASS, the metal layouts with release 1.4's figures. At that commit ``make signoff`` ran the two parts one after the other, so it exits 2. The machine had 15 cores, 47 GB of memory and 16 GB of swap, of which at most 10 MB was used.

.. list-table:: Release run of release 2.0, low-power base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - power at TT, sign-off workload (goal)
     - 58.60 mW (64.0)
     - 62.34 mW (68.0)
   * - the same in release 1.4, and as predicted
     - 78.57 mW, 59.1 mW
     - 83.19 mW, 62.6 mW
   * - SRAM pins, clock network, sequential, combinational (mW)
     - 3.17, 3.79, 10.32, 8.29
     - 3.36, 4.25, 10.98, 8.81
   * - the same in release 1.4 (mW)
     - 22.89, 4.09, 10.42, 8.14
     - 24.26, 4.24, 10.96, 8.78
   * - SRAM pins as predicted (mW)
     - 3.36
     - 3.56
   * - SRAM clock pulses a cycle, eight SRAMs (release 1.4: 8, steady state 1.172)
     - 1.102
     - 1.102
   * - leakage at TT (goal)
     - 1.054 mW (1.08)
     - 1.062 mW (1.07)
   * - setup WNS at SS, func and shift, TNS 0
     - +11.5 ps, +355.5 ps
     - +10.2 ps, +347.4 ps
   * - hold WNS at FF, both modes
     - +9.4 ps
     - +9.7 ps
   * - ``clk`` skew at SS, TT, FF
     - 26.1, 17.9, 13.8 ps (limit 47.0)
     - 19.2, 16.5, 17.2 ps (limit 44.4)
   * - SRAM clock arrival ahead of the registers at SS, TT, FF
     - 73.3, 48.5, 33.5 ps
     - 94.9, 59.8, 38.9 ps
   * - SRAM nets with a hold buffer (release 1.4: 0)
     - 0
     - 3
   * - static IR drop
     - 1.08% (7.5 mV)
     - 1.29% (9.0 mV)
   * - cells: synthesis, logic, placed
     - 41,224, 41,179, 45,456
     - 40,843, 40,774, 44,736
   * - RVT, SLVT of all cells, and without spares
     - 91.2%, 3.4%; 91.1%, 3.5%
     - 88.0%, 4.8%; 87.8%, 4.9%
   * - scan chains
     - 12 of 490, 3 of 489 (inverting), 266 on ``ring_clk``; 660 buffers and 132 inverters between them
     - the same lengths; 444 buffers and no inverter between them
   * - spares, farthest flip-flop from a complete cluster (bound 25 um)
     - 64 clusters, 768 cells, 22.1 um
     - 64 clusters, 768 cells, 21.6 um
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
   * - Liberty against flat timing (bound 5 ps)
     - 1.16 ps
     - 0.72 ps

The Vt shares and the chain lengths were measured on the recording runs' spare databases, whose DEFs the release run rebuilt byte for byte.

The head of the repository builds the base with release 2.1's change, so release 2.0's layout is rebuilt from its own commit. Clone commit 188dba9 into an empty folder beside the locked limits, link ``build`` to an empty folder and run ``make signoff``, which runs ``make signoff-releases`` and then ``make signoff-base`` and exits 2 from release 1.4's reach miss. The two parts can also run side by side as in the release run, with ``make signoff-base`` started once ``make signoff-releases`` has built release 1.0's layouts and views. Four sign-off runs of 8 jobs can then meet. One grade of the base takes about 40 minutes from the RTL to its spare database on 4 threads, and a sign-off run of it about 50 minutes beside other runs.

After the release, ``make test`` as it stood at commit 2acd971 took 32 minutes through ``.ci/run`` on a clean checkout of that commit on 15 cores, with an empty HOME and nothing else running (53 minutes on commit a67d161 beside a release run and two sign-off runs).

Release 2.1
-----------

Release 2.1 is commit 883d61d. It lays both grades of the low-power base out again with the four ``BUFx12`` buffers of the SRAM clock branches placed halfway from each branch's driver to the clock gates of its two SRAMs, where release 2.0 set them beside their drivers at the clock root (run record "SRAM clock branches of the base"). RTL, constraints, floorplan, pins, power grid, scan, threshold-voltage recovery and spare plan are release 2.0's. The release also makes ``make signoff`` sign off the delivered design alone, both grades of the base, moves releases 1.0 to 1.4 and their checks to ``make signoff-releases`` and ``make test-releases``, keeps release 1.0's abstract in the repository as ``views/release_1_0/rubicon_rot.lef``, and reduces ``make test`` to the base.

``make signoff`` took 1 hour 29 minutes 37 seconds on a clean clone of 883d61d and ended with exit 0: both grades in SIGNOFF PASS (29 items passed each) with ``lock`` and ``record`` passed, every own check passed, each abstract equal to release 1.0's and each netlist proved equal to the RTL. ``make signoff-releases`` ran beside it on a clean clone of 4bdaa87, whose difference from 883d61d touches none of its inputs, took 4 hours 50 minutes 55 seconds and ended with exit 2 from release 1.4's reach miss alone, its ten configurations in SIGNOFF PASS with release 1.4's figures.

.. list-table:: Release run of release 2.1, low-power base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - power at TT, sign-off workload (goal)
     - 58.59 mW (64.0)
     - 62.17 mW (68.0)
   * - leakage at TT (goal)
     - 1.053 mW (1.08)
     - 1.056 mW (1.07)
   * - setup WNS at SS, func and shift, TNS 0
     - +9.7 ps, +355.4 ps
     - +10.3 ps, +349.3 ps
   * - hold WNS at FF, both modes
     - +9.5 ps
     - +9.7 ps
   * - ``clk`` skew at SS, TT, FF
     - 33.8, 25.3, 22.1 ps (limit 47.0)
     - 19.9, 16.6, 16.6 ps (limit 44.4)
   * - SRAM clock arrival ahead of the registers at SS, TT, FF
     - 79.6, 54.0, 38.8 ps
     - 115.2, 78.4, 56.8 ps
   * - SRAM input nets behind a hold buffer
     - 0
     - 0
   * - static IR drop
     - 0.75% (5.2 mV)
     - 0.78% (5.5 mV)
   * - cells: synthesis, logic, placed
     - 41,224, 41,179, 45,495
     - 40,843, 40,774, 44,726
   * - RVT, SLVT of all cells
     - 92.0%, 3.2%
     - 91.1%, 3.5%
   * - spares, farthest flip-flop from a complete cluster (bound 25 um)
     - 64 clusters, 768 cells, 22.1 um
     - 64 clusters, 768 cells, 21.5 um
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
   * - Liberty against flat timing (bound 5 ps)
     - 0.96 ps
     - 1.29 ps

Release 2.1 is rebuilt from its own commit, since release 2.2 synthesizes the base anew.

Release 2.2
-----------

Release 2.2 is commit 1d7fa74. Synthesis of the base now reads the bounds of the two status flags after the mode's SDC, as every later stage did, so it no longer builds the netlist around the tile-cut flag's path timed against the nearest edges of ``clk`` and ``ring_clk`` (941 ps grade: 40,364 cells and the clock met by the estimate, against 41,232 cells and a miss of 119 ps at ``ring_clk``). Both grades were laid out, recovered and given their spares again from the new netlists. The base's SDC views are now written by the router's timer from the delivered database, with every figure a number and every object a name of the delivered netlist, and are read back in OpenSTA started clean (integration notes, section Release 2.2). The Vt-mix check fails on an RVT share under 30% where it only noted it. RTL, constraints, floorplan, pins, power grid, scan, clock plan, recovery and spare plan are release 2.1's.

``make signoff`` took 25 minutes 5 seconds on a clean clone of 1d7fa74 and ended with exit 0: both grades in SIGNOFF PASS (29 items passed each) with ``lock`` and ``record`` passed, every own check passed, each abstract equal to release 1.0's and each netlist proved equal to the RTL. ``make signoff-releases`` was not run for this release; its inputs changed only where release 2.2's run record lists.

.. list-table:: Release run of release 2.2, low-power base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - power at TT, sign-off workload (goal)
     - 58.76 mW (64.0)
     - 62.01 mW (68.0)
   * - leakage at TT (goal)
     - 1.055 mW (1.08)
     - 1.056 mW (1.07)
   * - setup WNS at SS, func and shift, TNS 0
     - +9.5 ps, +345.2 ps
     - +11.2 ps, +355.5 ps
   * - hold WNS at FF, both modes
     - +7.9 ps
     - +9.0 ps
   * - ``clk`` skew at SS, TT, FF
     - 33.9, 25.3, 21.1 ps (limit 47.0)
     - 24.1, 17.1, 13.6 ps (limit 44.4)
   * - SRAM clock arrival ahead of the registers at SS, TT, FF
     - 73.1, 49.4, 35.6 ps
     - 82.0, 55.9, 40.6 ps
   * - SRAM input nets driven by a hold buffer, and behind one
     - 6 and 17
     - 0 and 0
   * - static IR drop
     - 0.73% (5.1 mV)
     - 0.86% (6.0 mV)
   * - cells: synthesis, logic, placed
     - 40,356, 40,304, 44,163
     - 40,541, 40,487, 44,829
   * - RVT, SLVT of all cells
     - 91.3%, 3.6%
     - 90.4%, 3.8%
   * - spares, farthest flip-flop from a complete cluster (bound 25 um)
     - 64 clusters, 768 cells, 21.5 um
     - 64 clusters, 768 cells, 22.1 um
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
   * - Liberty against flat timing (bound 5 ps)
     - 1.37 ps
     - 1.56 ps
   * - SDC views read back in OpenSTA (``make sdc-readback``)
     - pass, both modes
     - pass, both modes

Release 2.2 is rebuilt from its own commit, since release 2.3 writes the SDC views anew.

Release 2.3
-----------

Release 2.3 is commit 28eb999. It keeps release 2.2's layout and changes the base's SDC views alone: each driving cell is named without the SS library that the router's timer wrote with it, so each view reads with the Liberty of any one corner, where release 2.2's stopped at its first driving cell without the SS Liberty and lost the rest. The read-back now reads each view at SS, TT and FF, and fails on release 2.2's views at TT. A new report, ``make commit-window``, gives the figures behind the interface's rule for the TUSER beat that takes a commit (:doc:`interface`, section Commit handshake, whose rule was corrected for this release to the one the design keeps).

``make signoff`` took 29 minutes 41 seconds on a clean clone of 28eb999 and ended with exit 0: both grades in SIGNOFF PASS (29 items passed each) with ``lock`` and ``record`` passed and every own check passed. The netlists, DEFs and every hand-off view but the SDC views are byte for byte release 2.2's, and the GDS differ only in their dates, so release 2.2's figures above stand for release 2.3. ``make signoff-releases`` was not run for this release; release 2.3 changes no step that it runs (the read-back, the view script and the new report serve the base alone).

Release 2.3's layout and views are rebuilt at the head of the repository by ``make signoff``, as those of release 2.4.

Release 2.4
-----------

Release 2.4 is commit 4235ab3. It keeps release 2.3's layout and views and adds two checks of the top level's line that drives ``scan_out`` low until the chains are stitched: the four-state check now holds every bit of ``scan_out`` at 0 on the RTL and the synthesized netlist and requires no floating bit on the stitched one, with a planted fault that removes the line, and the log of each grade's synthesis must hold no warning, since synthesis ties an undriven port low and only warns. ``make test`` runs both.

``make signoff`` took 32 minutes 21 seconds on a clean clone of 4235ab3 and ended with exit 0: both grades in SIGNOFF PASS (29 items passed each) with ``lock`` and ``record`` passed and every own check passed, the new ones among them. Sign-off's figures are release 2.3's, so release 2.2's figures above stand for release 2.4. ``make signoff-releases`` was not run for this release; its four-state checks now apply the ``scan_out`` rule too, and were run on the RTL of releases 1.0 to 1.4 alone, where they passed.

Release 2.4 is rebuilt at the head of the repository by ``make signoff``, and one grade by ``make lp-signoff-grade GRADE=lp`` or ``GRADE=lp_fast``.
