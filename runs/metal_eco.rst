Metal-only ECO: TLAST out of place
==================================

Release 1.4 builds ``STATUS`` bit 4 from the spare cells of each grade's spare database in metal alone (:doc:`../doc/specification`, section Metal-only ECO). The stage, ``flow/metal_eco.tcl`` (``make metal-eco``), runs in four sessions: ``edit`` maps the new logic onto spares, reconnects their pins and writes the edited DEF with the changed nets unrouted; ``route`` reads that DEF, turns every other routed net into special wiring and routes the changed nets on M2 to M5; ``scripts/def_splice.py`` puts their wiring into the edited DEF; ``finish`` reads the result, puts dont_touch back on the unused spares, extracts and times func mode; a last session times shift mode. The figures below are the stage's own timer's; the stage takes about 30 seconds a grade.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was seen
     - What followed
   * - 1
     - Release 1.0 grade. ``metal: the D pin of u_ring.word_valid is not constant in reset (X)``: the polarity derivation held ``ring_rst_n`` at the port, which does not reach the ring's registers through the resetless path that the timer can follow.
     - Both reset synchronizers' outputs are held by case analysis, as in release 1.2's ECO.
   * - 2
     - ``metal: no copy of u_ring.word[19] at level 1 within M1 ... V4``: both copies of ``word[19]`` (``_00052_``, ``_09702_``) carry M6 wiring, so tapping either would move M6.
     - A register without a copy wired on M1 to M5 is cloned on a spare flip-flop from its own D net (``_09871_``, M1 to M3) and clock; where only the other level is wired low enough, a spare inverter serves.
   * - 3
     - The scratch session: 44,530 nets held as special wiring, 80 nets routed, global route on M2 to M5 with 0% overflow, detailed route 18 violations after the first pass and 0 after the fifth, in 9 seconds. The timing read afterwards showed hold -161.5 ps on the new port path, because the first timing session read the SDC before ``::clock_tree_built`` was set (port budgets from the ideal clock).
     - The sessions set the variable before reading the SDC, as every other stage does. The spare database then read setup +7.8 and hold +9.0 ps, as before.
   * - 4
     - Release 1.0 grade, first complete run: func setup +7.8 ps at SS (unchanged), hold -26.6 ps at SS and -8.5 ps at FF on ``s_axis_tlast`` into ``beat_tlast``, a port path with a minimum input delay of 0 ps at the clock's mean arrival and a late capture leaf.
     - Two spare inverter pairs between the port and ``beat_tlast`` (``tlast_delay_1`` to ``_4``). Hold on that path rose to +50.3 ps at FF, setup kept +197.8 ps at SS.
   * - 5
     - Faster grade, first run with ``GRADE=fast`` (the first ones without it timed at 941 ps): setup -145.0 ps at SS on ``u_in_pack.s_axis_tready``. The taps with less than 40 ps had gone through the nearest free spare buffer, 9 to 43 um away (``spare_north_2_buf`` for ``beat_tuser``), and ``beat_tuser``'s QN net carried 10.7 fF with a 173 ps slew.
     - Taps with little slack are not buffered: their register is cloned next to itself, with the clone's QN feeding the change. The buffer rule was taken out. A clone's D net must keep 20 ps.
   * - 6
     - Faster grade: ``no copy of u_in_pack.count[2] to tap, and its SI net is wired above M5``: the clone went into the chain ahead of its own register.
     - A clone goes into the chain ahead of the nearest flip-flop of its domain, like the other new flip-flops.
   * - 7
     - Faster grade: setup -0.3 ps at SS. The three clones sat on the input unit's own leaf (``clknet_leaf_46_clk``), which then launched ``count[1]`` 6.4 ps later with a clock slew of 49 ps against 37.
     - A leaf qualifies only when every register on it keeps 30 ps of setup slack at SS: setup +1.9 ps.
   * - 8
     - Faster grade: the remaining -4.4 ps against the spare database came from ``beat_valid``'s QN, tapped with 60.1 ps of slack and a 146 ps slew after the tap.
     - The tap margin rose from 60 to 100 ps, so ``beat_valid`` is cloned too: setup +4.6 ps at SS (6.3 before), hold +6.1 ps at FF (5.7 before).

The eight runs are the ones whose outcome changed the script; runs that only repeated a result are not listed.

Sign-off
--------

The first sign-off of both metal databases failed ``design``: ``bench/runs: 14 runs (at most 12)``, since the bit 4 tests had two runs of their own. Every item that finished before the runs were stopped passed, ``frozen`` (base layers, clock tree except the used flip-flops, pins, pin order, outline, M6 to M9, V5 to V9), ``slack``, ``crossings``, ``equiv``, ``lvs``, ``drc`` and ``gatesim`` among them. The bit 4 tests now share two runs with the bit 3 tests, with both resets between them, and the bench keeps 12 runs. The rows of both configurations were then recorded with ``--record`` in full runs that ended in SIGNOFF PASS (29 items passed each):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, recording run
     - Release 1.0 grade
     - Faster grade
   * - setup WNS at SS, spare database / metal
     - +11.5 / +11.5 ps
     - +11.1 / +11.1 ps
   * - hold WNS at FF, spare database / metal
     - +8.7 / +8.7 ps
     - +7.7 / +8.0 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (bound)
     - 90 (95)
     - 103 (108)
   * - leakage at TT, spare database / metal
     - 1.0613 / 1.0613 mW
     - 1.0593 / 1.0593 mW
   * - power at TT
     - 78.57 mW (78.55)
     - 83.19 mW (83.17)
   * - static IR drop
     - 0.78%
     - 0.83%
   * - ``clk`` skew at SS / TT / FF (``make clock-report``)
     - 25.5 / 20.0 / 19.2 ps, unchanged
     - 24.4 / 23.9 / 24.5 ps (24.3 / 23.8 / 24.5)
   * - DRC markers judged
     - 0
     - 0

The slack of the new paths in sign-off's tables of both modes and all corners is in the release record (``scripts/metal_paths.py``).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage's timer
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - spares used (flip-flops, of them clones)
     - 37 in 9 clusters (8, 3)
     - 45 in 13 clusters (10, 5)
   * - nets routed (new, pins changed, wiring only)
     - 90 (37, 53, 0)
     - 103 (45, 58, 0)
   * - router violations
     - 0
     - 0
   * - func setup WNS at SS, before / after
     - +7.8 / +7.8 ps
     - +6.3 / +4.6 ps
   * - func hold WNS at FF, before / after
     - +9.0 / +9.0 ps
     - +5.7 / +6.1 ps
   * - hold WNS at SS, before / after
     - +21.9 / +21.9 ps
     - +25.9 / +25.9 ps
   * - shift setup at SS, hold at FF
     - +318.7, +9.0 ps
     - +263.6, +6.1 ps
   * - worst new path, setup at SS
     - +197.8 ps (``beat_tlast``)
     - +75.2 ps (``tlast_wrong``)
   * - worst new path, hold at FF
     - +38.5 ps (``tlast_flag``)
     - +47.5 ps (``beat_tlast``)

The stage's timer keeps the gate inputs on one net switching together, so it reads some paths harsher than sign-off (run record "Functional ECO: tile cut short"). Sign-off's figures of the same databases are in the release record. The records of each run are ``reports/metal_eco/used.tsv`` (spares by cluster, type and role), ``taps.tsv``, ``copies.tsv`` (every copy's slack before the change and whether it is wired low enough), ``chains.tsv`` and ``new_paths.rpt`` in the grade's build folder, and ``runs/metal_nets.txt`` and ``runs/fast_metal_nets.txt`` list every net whose wiring changed.
