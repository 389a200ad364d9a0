Spare cells
===========

Release 1.3 puts 59 clusters of spare cells into the base layers of each grade, so that a later fix can be made in metal alone (:doc:`../doc/specification`, section Spare cells). The stage, ``flow/spares.tcl`` (``make spares``), runs on each grade's ECO database of release 1.2. It finds the SRAMs, the standard-cell strips between them, the flip-flops and the free sites by query, places each cluster's 12 cells at its grid point, legalizes them with every other cell locked, ties every input through the cluster's own tie cells, routes the 118 tie nets, and times func mode at SS and FF. A second session times shift mode, checks that every spare is dont_touch, and checks that the unclocked register pins are exactly the spare flip-flops' clock pins.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - What was seen
     - What followed
   * - 1
     - The plan gave the middle strip's columns to the I/O column where its units have more flip-flops than the engine. No column qualified: the placer spread the engine over the whole strip, and the westmost column held 457 flip-flops of the I/O units against 789 of the engine.
     - The column with the most flip-flops of the I/O units is the I/O column, column 0 in release 1.0's grade and column 1 in the faster grade. The specification says so, and each grade's spare map is the reference for its names.
   * - 2
     - The review of the changed plan (cases 30 to 38 of the design review) found that the database refuses to disconnect a pin of a dont_touch spare. The stage's second session then showed that clearing the cell's flag is not enough: ``ODB-0370`` on the cell, then ``ODB-0372`` on its dont_touch tie net.
     - The second session now refuses once, clears the flags of the cell and its tie net, reconnects the pin and sets them again, without writing the database. The specification tells a metal change to clear both on the spares that it uses.
   * - 3
     - The same review found that every timer lists the spare flip-flops' clock pins as unclocked.
     - The second session compares the unclocked register pins with the spare clock pins and stops on any other: ``spares: 118 unclocked register pins, 118 spare clock pins``. ``make spares-fault`` disconnects the clock of one functional flip-flop and sees it fail on ``u_buf_in_a.assembly[0][0]``.
   * - 4
     - The first sign-off of release 1.0's spare database failed ``frozen``: ``clock_tree: 118 changes: spare_engine_10_flop0 (added), ...``, since every added flip-flop counts as a change of the tree, tied clock pin or not. It also failed ``record``, which had no row yet. Every other check passed, with setup +11.5 ps and hold +8.7 ps as in release 1.2, 708 cells added and 172 nets rerouted.
     - The spare flip-flops are listed under ``[frozen] except`` with the reason that their clock pins are tied and no clock net or tree cell changes. ``clock_tree`` still compares every other flip-flop and every tree cell. The rows of both configurations were then recorded with ``--record``.
   * - 5
     - The review showed that the plan's bound on rerouted nets (118 tie nets and 300 others) lay inside the sampling noise of release 1.2's 10 nets.
     - The margin is the one-sided 95% upper limit of that sample scaled to 708 cells, 334, and the bound 452. Both grades used 172 and 167.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Release 1.0, 941 ps
     - Faster grade, 888 ps
   * - clusters (entry, in_a, in_b, io, engine, int_1, int_2, exit, north)
     - 3, 3, 3, 5, 30, 3, 3, 3, 6
     - the same
   * - I/O column (flip-flops of the I/O units in it)
     - column 0 (457)
     - column 1 (531)
   * - cells placed, existing cells moved
     - 708, 0
     - 708, 0
   * - fillers removed under new cells
     - 3,475
     - 3,464
   * - cluster spread, mean and largest (um from the grid point)
     - 1.61, 5.41 (``spare_engine_22``)
     - 1.53, 3.69 (``spare_engine_25``)
   * - farthest flip-flop from every cell of its nearest cluster
     - 21.63 um, ``u_engine.u_inverse.g_stage[5].u_stage.u_line.taps[5][5]``
     - 21.65 um, ``u_ctrl.tile_params[0][91]``
   * - router violations by pass
     - 121, 6, 0
     - 118, 10, 0
   * - nets rerouted (sign-off): tie nets and existing nets
     - 172: 118 and 54
     - 167: 118 and 49

The incremental global routing stored no congestion marker in either grade. The tie nets run on M1 to M3, and 60 of the 118 in release 1.0's grade (58 in the faster grade) also take short M4 jogs where the router stepped over existing M2 and M3 wiring. The stage gives the router the flow's signal layers (M2 to M7) and no layer bound of their own, so the request to keep tie nets on the lowest layers is met only in that sense. Every router violation was on M2, where the new cells' pins and the tie wires met existing wiring, and the router cleared them by moving that wiring. ``make spares-net-changes`` lists every existing net whose wiring changed, with the nearest new cell and new wire and the reason that those figures give (``runs/spares_nets.txt``, ``runs/fast_spares_nets.txt``, generated). In release 1.0's grade 49 of the 54 run over a spare cell and 5 lost a stretch of their old path to a tie wire. In the faster grade 37 of the 49 run over a spare cell, 10 lost a stretch to a tie wire, and two do not touch a new cell or wire: ``net217`` moved a via stack by 0.036 um, 0.137 um from ``spare_int_1_2_flop1``, and ``_39405_`` lost an M2 patch where that via now lands. The faster grade's list also holds three clock leaf nets (``clknet_leaf_172__08641_``, ``clknet_leaf_2__08643_``, ``clknet_leaf_60__08641_``), whose wires moved on M2 and M3 with their pins and buffers unchanged. Which violation moved each net is inferred from the geometry, since the router reports only counts per layer.

Release 1.2's gap
-----------------

Release 1.2's ECO stage routed 52 nets again (53 in the faster grade), and sign-off counted 57 (58) rerouted. ``scripts/net_changes.py`` on the recovered and ECO DEFs gives the same set of names as sign-off: 18 new nets, 34 (35) nets whose pins changed, which together are the stage's set, and 5 nets in each grade whose pins stayed and whose wiring changed. All ten were moved by the router's repair of its own first-pass violations (10 on M2 in release 1.0's grade; 7 M2 spacing, 2 M2 shorts and 2 via-cut spacing in the faster grade). No via definition, supply net or filler wire changed.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Grade
     - Net
     - What changed and why
   * - 1.0
     - ``_09733_``
     - its M2 jog over the new ``u_ring.u_cut_sync.q`` moved up to M4, one track (0.036 um) from the new net ``eco_status_net_cut_sync_n``
   * - 1.0
     - ``_09911_``
     - its M2 and M3 riser over the same flip-flop moved 0.6 um east, one track from the same new net
   * - 1.0
     - ``_09912_``
     - its M2 moved one track north over the same flip-flop, 0.072 um from a new M3 wire of a touched net
   * - 1.0
     - ``_12562_``
     - its M2 moved one track over the new ``tile_cut`` flip-flop, which its driver abuts; the nearest new wire is 0.18 um away, so the cause is only the shared repair window
   * - 1.0
     - ``_40320_``
     - 0.58 um of M2 moved up to M4, one track from a new VIA23 of ``scan_en_0_109_net``
   * - fast
     - ``_00005_``
     - a short: a new via of ``_00059_`` landed on its M2, which moved one track
   * - fast
     - ``_12578_``
     - the second short: new vias of ``eco_status_net_cut_next`` and ``_01477_`` on its M2, which now jogs through M3
   * - fast
     - ``_01470_``
     - 0.58 um of M2 moved up to M4, 0.027 um from a new M2 patch
   * - fast
     - ``net502``
     - its M2 next to a new clock leaf wire now detours through M5 and M6, which matches the via-cut violations
   * - fast
     - ``_11968_``
     - 19.9 um from every new cell: ``net1175``, which gained a pin, was routed again and its new M3 ends 0.051 um from this net's M3 on the same track

Results
-------

Sign-off of both spare databases with ``--record`` (the rows of ``runs/signoff.csv``) ended in SIGNOFF PASS, 29 checks passed in each, against the ECO databases of release 1.2 as signed off in its release run:

.. code-block:: text

   SIGNOFF PASS rubicon_rot-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rubicon_rot_fast-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 366 s
           note: clock_tree: frozen.except allows 118 changes

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Release 1.0, ECO -> spares
     - Faster grade, ECO -> spares
   * - setup WNS at SS, TNS (ps)
     - +11.5 -> +11.5, 0
     - +11.1 -> +11.1 (11.05), 0
   * - hold WNS at FF (ps)
     - +8.7 -> +8.7
     - +7.7 -> +7.7
   * - global-route overflow, router violations, DRC
     - none -> none, 0, sign-off ``drc`` passed
     - none -> none, 0, sign-off ``drc`` passed
   * - placed cells
     - 43,366 -> 44,074
     - 44,177 -> 44,885
   * - standard-cell area (um2)
     - 6,634.5 -> 6,730.8
     - 6,656.9 -> 6,753.3
   * - leakage at TT, sign-off workload (mW)
     - 1.0613 -> 1.0613 (bound 1.08)
     - 1.0592 -> 1.0593 (bound 1.07)
   * - RVT share, all cells and without spares
     - 93.9% -> 94.0% and 93.9%
     - 87.3% -> 87.5% and 87.3%
   * - static IR drop
     - 0.78% -> 0.78%
     - 0.83% -> 0.83%

The stage's own timer read func setup at SS 8.0 -> 7.8 ps and 7.6 -> 6.3 ps, and hold at FF unchanged (9.0 and 5.7 ps). It keeps the inputs of a gate that carry one signal switching together, which sign-off does not, so it reads a few ps harsher.

Checks that ran on both spare databases: ``make spares-checks`` (the four-state check and the scan shift simulation of the spare netlist, 16 chains with 118 spare flip-flops off them, the spare check, and the faults of the spare check and of the scan tracer), ``make spares-fault``, ``make spares-equivalence`` (the equivalence checker found the spare netlist equal to the patched RTL), and the view checks of ``make spares-views``. What was not run: the stage does not time the TT corner, which sign-off's ``corners`` covers, and no metal change was made on the spares, only the reconnection of one pin in the second session.
