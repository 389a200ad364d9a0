Integration notes
=================

Rubicon-ROT is delivered as a hard block in two speed grades, release 1.0 at 941 ps and the faster grade at 888 ps. The chip places 24 copies in a row, each between the image aligner to the north and the defect comparator to the south, and joins their register rings from west to east. This page lists what the parent must provide and what it can rely on. Both grades have the same outline, pins and power pins, and section Faster speed grade lists what differs. Release 1.2 adds ``STATUS`` bit 3 to both grades as an ECO, and section Release 1.2 lists what it changes at the block's boundary.

Views
-----

In release 2.3, as in releases 2.0 to 2.2, the delivered database of each grade is its low-power base's spare database, whose views ``make lp-views GRADE=lp`` and ``make lp-views GRADE=lp_fast`` write into ``build/lp/handoff_lp`` and ``build/lp_fast/handoff_lp`` (sections Release 2.0 to Release 2.3 below say what differs; the base's SDC views are described in sections Release 2.2 and Release 2.3). In release 1.4 the delivered database of each grade was its metal database (:doc:`specification`, section Metal-only ECO), release 1.3's spare database (section Spare cells) with ``STATUS`` bit 4 built from its spare cells in metal alone. ``make views`` writes its hand-off views into ``build/flow/handoff_metal``, and ``make views GRADE=fast`` those of the faster grade into ``build/fast/handoff_metal``, each with a spare map ``rubicon_rot_spare_map.tsv`` that marks the spares used and what remains per region (``make metal-views``). ``make spares-views`` still writes release 1.3's views into ``handoff_spares``, ``make eco-views`` release 1.2's into ``handoff_eco`` and ``make recover-views`` release 1.1's into ``handoff``, and ``make signoff`` builds all eight sets. The figures below are those of the release run of both grades (run record "Release 1.4") unless a section names another.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - How it is written
     - What was checked on it
   * - ``rubicon_rot.gds``
     - the metal DEF merged with the kit's cell layouts by KLayout; the SRAMs stay the kit's abstract macros
     - sign-off ``drc`` and ``lvs`` of the metal configuration
   * - ``rubicon_rot.def``
     - the edited DEF of the metal stage with the routed changed nets spliced in
     - sign-off ``placement``, ``routing``, ``grid``, ``frozen`` against the spare layout (base layers, M6 to M9, V5 to V9); ``make metal-spare-check``, ``make metal-net-changes``
   * - ``rubicon_rot.v``
     - the metal netlist without taps and fillers, spares and their tie cells included
     - sign-off ``equiv`` (against the netlist of the RTL with both patches), ``rtl``, ``gatesim``; the equivalence checker against that RTL (``make metal-equivalence``); the four-state and scan shift checks
   * - ``rubicon_rot.lef``
     - abstract with pins and obstructions, from the metal database
     - ``make lef-check`` against the DEF and ``make lef-compare`` against release 1.0's abstract
   * - ``rubicon_rot_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each in a session of its own corner, so that the fast view does not take the slow clock-to-output, from the spare database and its parasitics, with an SDC without driving cells and with the inputs of a gate that carry one signal timed one by one; from release 1.4 with setup and hold arcs on ``s_axis_tlast``
     - ``make liberty-check`` against flat timing of the DEF at the same corner (section Timing views)
   * - ``rubicon_rot_rcmax.spef``, ``rubicon_rot_rcmin.spef``
     - the metal stage's extraction with the kit's rules
     - sign-off ``parasitics`` extracts its own; the kit has one set of rules, so both files hold the same extraction
   * - ``rubicon_rot_func.sdc``, ``rubicon_rot_shift.sdc``
     - releases 1.0 to 1.4: the constraints of each mode, followed by the bounds of release 1.2's and release 1.4's new crossings, as source files that need the flow's period variable and the sign-off helper
     - sign-off ``sdc``, ``constrained``, ``exceptions`` in both modes, on the source files
   * - ``rubicon_rot_spare_map.tsv``
     - release 1.3's map of every spare and tie cell (instance, master, region, cluster, place, orientation) with the use of each spare in the metal change, the tie nets of the spares left, and a summary of the complete clusters and spare cells left per region
     - ``make metal-spare-check`` holds the DEF to the plan and the change's record

The SRAM timing and power views of the kit are typical only, so the block carries a 10% derate on the SRAMs at every corner, and every figure that depends on the SRAMs' timing or power, leakage among them, is an estimate.

Timing views
------------

Each Liberty view holds, for every port, setup and hold arcs against its clock and clock-to-output arcs, at the corner's voltage and temperature, with the block's own parasitics. The setup and hold arcs already include the block's 5% OCV derates. The clock-to-output arcs carry none, so the parent's own cell-delay derate of 5% must reach the block instance as it reaches the parent's cells; without it an output is up to 32 ps optimistic at SS. A cell-check derate must not be applied to the block on top.

``make liberty-check`` times each view around a wrapper with the port budgets and compares every port's figures with the same ports timed flat on the DEF that the view was written from and its extraction, at the same corner. It fails where a view is more than 5 ps kinder than flat timing, which could hide a miss at the parent, or more than 5 ps harsher. The largest differences on the ECO databases of both grades are below, in ps (``make view-checks`` in the release run of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0, kinder
     - Release 1.0, harsher
     - Faster grade, kinder
     - Faster grade, harsher
   * - input setup, SS / TT / FF
     - 0.1 / 0.1 / 0.1
     - 0.4 / 0.1 / 0.1
     - 0.2 / 0.1 / 0.1
     - 0.2 / 0.1 / 0.1
   * - input hold, SS / TT / FF
     - 0.4 / 0.1 / 0.1
     - 0.1 / 0.1 / 0.1
     - 0.2 / 0.1 / 0.1
     - 0.2 / 0.1 / 0.1
   * - clock-to-output, SS / TT / FF
     - 0.2 / 0.1 / 0.1
     - 1.0 / 0.6 / 0.7
     - 0.2 / 0.1 / 0.2
     - 1.0 / 0.7 / 0.5

Release 1.1's views made the hold arcs of ``m_axis_tready`` up to 19.6 ps harsher than flat timing (14.6 ps in the faster grade), and the faster grade's ``s_axis_tuser`` hold arcs 13.5 ps harsher. The cause lay in the writing of the views. The place-and-route tool's timer, which writes them, takes the inputs of a gate that carry one signal as switching together and shortens such a cell's minimum delay by up to 21 ps at SS, where sign-off's timer and the flat timing of the check time each input alone. The path from ``m_axis_tready`` passes the output unit's AO32 cells, whose A2 and A3 share a net, into the registers of ``u_out_trim``, and that of ``s_axis_tuser`` an OA331 with two inputs on one net. Clock latency, capture register and table point were the same in both timers. The views are now written with that setting off, and every arc of every view agrees with flat timing within 1.1 ps; the limit on the harsher side came down from 25 ps to 5 ps with it, so a view written the old way would fail. The block's own hold, as sign-off judges it, makes no allowance for inputs that switch together either.

Each figure is compared at one point of the view's tables, zero input slew and a 5 fF output load. The clock inputs, the resets (bounded by a maximum delay, not timed against a clock), the unread inputs, ``scan_en`` and the constant outputs are not compared, and the report lists each with its reason.

Placement and pins
------------------

The pixel input and ``clk`` are on the north edge, the pixel output on the south edge, the ring input and its clock and reset on the west edge, and the ring output on the east edge. Scan inputs are on the west edge and scan outputs on the east edge, so the scan chains of neighbouring channels can be joined in the same order as the ring. Pins are on M4 (east and west) and M5 (north and south). ``make lef-check`` holds each abstract to the DEF it was written from: the outline, every signal pin's name, direction, layer and shape, the M9 shapes of each supply pin, and the M1 and M2 shapes of the supply pins, which must lie on the DEF's supply wires. Obstructions are not compared.

Power
-----

The block's grid ends in M9 straps in VDD and VSS pairs, 27 of each net. The M8 bridges inside the block join the M9 straps of one net only in twos, so the parent must strap over every M9 pin of the block, not feed it from a few points. The static drop inside the block is 0.78% (5.5 mV) in release 1.0 and 0.83% (5.8 mV) in the faster grade, with ideal supplies at the M9 pins, in the sign-off of the recovered layouts in the release run (run record "Release 1.1"); the parent's own drop adds to it, and the two together must stay within 3% of the supply.

Clocks and resets
-----------------

``clk`` (941 ps, and 888 ps in the faster grade) and ``ring_clk`` (4 ns) are asynchronous to each other. The block's port budgets are measured from the mean clock arrival at its registers: inputs may arrive 425 ps after the clock edge and outputs are required 375 ps before the next one, and the ring ports have 2.0 ns each way. The parent's clock tree must give each copy a clock whose latency it balances against its neighbours' for the ring, which passes between copies on ``ring_clk``.

Both resets are asynchronous inputs, each synchronized inside the block. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks running.

Test
----

``scan_en`` high holds every clock gate open and every SRAM disabled. There are 16 chains, 15 on ``clk`` and one on ``ring_clk``. Scan flip-flops have only an inverted output, so the data of some chains come out inverted. The chains of the delivered netlist, as traced by ``make scan-sim-final``, are listed below; the parent joins them in this order and must allow for the inversion.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Chains
     - Clock
     - Flip-flops
     - Inverted
   * - 0, 1, 3, 7, 9, 11, 13
     - ``clk``
     - 489
     - yes
   * - 2, 4, 5, 6, 8, 10, 12
     - ``clk``
     - 490
     - no
   * - 14
     - ``clk``
     - 491
     - yes
   * - 15
     - ``ring_clk``
     - 264
     - no

These are the chains of releases 1.2 and 1.3 in both grades, and the 118 spare flip-flops of release 1.3 are on none of them. The ECO put ``u_ctrl.cut_flag`` on chain 5 and ``u_in_pack.tile_cut`` on chain 14, which changes the inversion of both, and the two stages of the new synchronizer on chain 15. In release 1.1 chains 5 and 14 held 489 (inverted) and 490 (not inverted) flip-flops, and chain 15 held 262.

Faster speed grade
------------------

The faster grade drops into release 1.0's place on the chip. ``make lef-compare`` found its abstract equal to release 1.0's in outline and in every one of its 145 pins, with all 1,511 pin shapes, the 52 M9 supply straps among them, on the same layers and at the same positions (run record "Release 1.1"). Its port budgets are release 1.0's in absolute time, so the parent's timing to and from the block is unchanged apart from the clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Faster grade
   * - ``clk`` period
     - 941 ps
     - 888 ps
   * - hand-off views of release 1.3
     - ``build/flow/handoff_spares``
     - ``build/fast/handoff_spares``, with timing views of its own
   * - ``clk`` insertion delay at SS, mean over the registers
     - 300.9 ps
     - 297.5 ps
   * - ``clk`` skew at SS, TT, FF
     - 25.5, 20.0, 19.2 ps
     - 24.3, 23.8, 24.5 ps (release 1.1: 24.4, 23.9, 24.5)
   * - static IR drop inside the block
     - 0.78% (5.5 mV)
     - 0.83% (5.8 mV) with 4.24 mW per SRAM
   * - scan chains
     - 16, of 489, 490, 491 and 264 flip-flops
     - 16, of the same lengths and inversion

The chains of the faster grade's delivered netlist, as traced by the scan shift check of ``make spares-checks GRADE=fast`` on its spare netlist, have the same lengths, clocks and inversion as release 1.0's in the table of section Test, with 639 buffers and 124 inverters between the flip-flops in place of release 1.0's 709 and 12. Each grade's chains are stitched by location on its own placement, so the order of the flip-flops along a chain can differ, and scan patterns are made for each grade from its own netlist.

Release 1.2
-----------

Release 1.2 adds ``STATUS`` bit 3, "tile cut short" (:doc:`interface`, section Tile cut short), to both grades as an ECO on their recovered databases. Releases 1.0 and 1.1 read the bit as 0, and ``make signoff`` still rebuilds and signs them off unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2 against release 1.1
   * - function
     - ``STATUS`` bit 3 is set when a TUSER beat cuts a tile short and cleared by a taken commit or a ``clk`` reset. Nothing else at the ports changes
   * - netlist
     - 18 cells more (4 flip-flops, 14 gates, all RVT), in free sites; no cell moved, resized or removed, and no clock buffer added. The netlist is proved equal to the patched RTL, not to release 1.1's
   * - scan chains
     - chain 5 and chain 14 one flip-flop longer each, with their inversion changed, and chain 15 two longer (section Test)
   * - timing views
     - new views written from the ECO database, which the Liberty check holds to flat timing of that database. The ECO touches no port's path, but the port arcs of the two releases were not compared one by one. The views no longer carry the 7 to 20 ps of pessimism on the hold of ``m_axis_tready`` (section Timing views)
   * - crossing
     - a fifth crossing from ``clk`` to ``ring_clk``, inside the block, bounded at 500 ps by the hand-off SDC
   * - outline, pins, power pins
     - unchanged: ``make lef-compare`` finds each grade's release 1.2 abstract equal to release 1.0's in outline and in all 145 pins with their 1,511 shapes
   * - supply grid and drop
     - M8, M9 and their vias unchanged (sign-off ``frozen``); static drop as in release 1.1

Release 1.3
-----------

Release 1.3 adds spare cells to the base layers of both grades, so that a later fix of the control logic can be made in metal alone (:doc:`specification`, section Spare cells). Releases 1.0, 1.1 and 1.2 are unchanged, and ``make signoff`` still rebuilds and signs them off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3 against release 1.2
   * - function
     - unchanged. The netlist is proved equal to release 1.2's patched RTL
   * - netlist
     - 708 cells more in each grade: 59 clusters of 2 scan flip-flops, NAND2, NOR2, 2 inverters, AOI22, OAI21, XOR2, BUFx4f, a tie-high and a tie-low cell, all RVT, every input tied and every output unconnected, named ``spare_<region>_<n>_<type>``. No cell moved, resized or removed. The spares and their tie nets are dont_touch, and the parent's own flow must keep them so
   * - spare map
     - ``rubicon_rot_spare_map.tsv`` in the hand-off views. The I/O column's clusters are found in each grade's layout, so the same name can stand at another place in the other grade
   * - clocks
     - no clock net or tree cell changed. The 118 spare flip-flops have their clock pins tied low, so every timer lists those pins as unclocked register pins, and those alone
   * - scan chains
     - unchanged in number, length and inversion (section Test). Spare flip-flops stay off the chains until a fix stitches them in
   * - timing views
     - written from the spare database and held by the Liberty check to its flat timing within 5 ps. No port's path gains or loses a cell, and the router changed the wiring of about 50 existing nets next to the new cells
   * - outline, pins, power pins
     - unchanged: ``make lef-compare`` finds each grade's release 1.3 abstract equal to release 1.0's in outline and in all 145 pins with their 1,511 shapes
   * - supply grid and drop
     - M8, M9 and their vias unchanged (sign-off ``frozen``)

Release 1.4
-----------

Release 1.4 adds ``STATUS`` bit 4, "TLAST out of place", to both grades as a change of metal alone on the spare databases of release 1.3 (:doc:`specification`, section Metal-only ECO; :doc:`interface`, section TLAST out of place). Releases 1.0 to 1.3 are unchanged, and ``make signoff`` still rebuilds and signs them off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4 against release 1.3
   * - function
     - ``s_axis_tlast`` is read: a beat of a tile with TLAST out of place sets ``STATUS`` bit 4, which reads 0 in releases 1.0 to 1.3. Every other register and port behaves as before. The netlist is proved equal to the RTL with both patches
   * - netlist
     - no cell added, removed, resized or moved. 37 spares in the release 1.0 grade and 45 in the faster grade are connected to logic, the rest stay tied, open and dont_touch. The spare map of each grade names the spares used
   * - clocks
     - no clock driver or tree cell changed. The used spare flip-flops (8 and 10) are new sinks of existing ``clk`` and ``ring_clk`` leaves, and the unclocked register pins are the remaining spare flip-flops' clock pins
   * - scan chains
     - the used spare flip-flops are on chains of their own domain, each just ahead of an existing flip-flop, so chains grew by one to three flip-flops and their inversion changed (the specification, section Metal-only ECO, gives the lengths); scan patterns must be made again from the release 1.4 netlist
   * - timing views
     - ``s_axis_tlast`` now has setup and hold arcs against ``clk``, with the port budgets of the other pixel inputs. The other ports' paths keep their cells, and no existing net other than those that the change joined was routed again
   * - outline, pins, power pins
     - unchanged: ``make lef-compare`` finds each grade's release 1.4 abstract equal to release 1.0's in outline and in all 145 pins with their 1,511 shapes
   * - layers
     - base layers, M6 to M9 and V5 to V9 unchanged (sign-off ``frozen``); the change's wiring lies on M1 to M5 and V1 to V4

Release 2.0
-----------

Release 2.0 is a new base of both grades, the low-power base (:doc:`specification`, section Low-power base): release 1.4's function with each SRAM clocked only in the cycles in which it is accessed, laid out anew in release 1.0's outline and pins with its spare cells in the base. ``make lp-views GRADE=lp`` writes its hand-off views into ``build/lp/handoff_lp`` and ``make lp-views GRADE=lp_fast`` those of the faster grade into ``build/lp_fast/handoff_lp``, with the spare map. Releases 1.0 to 1.4 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0 against release 1.4
   * - function
     - the same at every port and register, ``STATUS`` bits 3 and 4 included. The netlist is proved equal to the base's own RTL
   * - power
     - about 20 mW less at TT on the sign-off workload in each grade, since the SRAMs' clock pins see about 1.1 pulses a cycle among the eight macros in place of 8. The figures of each grade are in the README and the run record of the base
   * - netlist and placement
     - new: the base is synthesized and laid out anew, so cell names, placement, wiring and the spare names differ from release 1.4's. The spare map of each grade is the reference for a later metal change; the I/O column holds 10 clusters in place of 5 (64 clusters and 768 cells)
   * - clocks
     - each SRAM takes its clock through a gate of its own on an earlier branch of the ``clk`` tree; the skew between registers and the port budgets are held as before
   * - scan chains
     - 16 chains with the same ports: in the release 1.0 grade 12 of 490 flip-flops and 3 of 489 (inverting) on ``clk``, and 266 on ``ring_clk``; the 128 spare flip-flops are on none of them. Scan patterns must be made again from the base's netlist
   * - timing views
     - the same arcs and port budgets; the figures are the base's own
   * - outline, pins, power pins
     - unchanged: ``make lp-lef-compare`` compares each grade's abstract of the base with release 1.0's

Release 2.1
-----------

Release 2.1 lays both grades of the low-power base out again with the four buffers of the SRAM clock branches placed halfway between each branch's driver and the clock gates of its two SRAMs, where release 2.0 set all of them beside their drivers at the clock root (run record "SRAM clock branches of the base"). RTL, constraints, floorplan, pins, power grid, scan, threshold-voltage recovery and spare plan are those of release 2.0, and so are the port budgets, the function and the power goals.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.1 against release 2.0
   * - function, ports, pins, power pins
     - unchanged. ``make lp-lef-compare`` finds each grade's abstract equal to release 1.0's, and each netlist is proved equal to the base's RTL
   * - clocks
     - the same branch nets, levels and gates. ``clk`` skew at SS is 33.8 ps in the release 1.0 grade (26.1 ps before, limit 47.0 ps) and 19.9 ps in the faster grade (19.2 ps, limit 44.4 ps). The SRAMs are clocked 79.6 and 115.2 ps ahead of their registers at SS (73.3 and 94.9 ps before)
   * - static IR drop
     - 0.75% and 0.78% with ideal supplies at the M9 pins (1.08% and 1.29% before), so the parent has about 2.2% of the 3% left for its own grid
   * - power
     - 58.59 and 62.17 mW at TT on the sign-off workload, leakage 1.053 and 1.056 mW
   * - netlist and placement
     - new from the clock tree on: clock tree, repair and hold buffers have other names and places, and no hold buffer stands before an SRAM input. Scan patterns must be made from release 2.1's netlist, and a later metal change must use release 2.1's spare map, since the spare stage ran again (64 clusters, 768 cells)
   * - timing views
     - the same arcs and port budgets, with release 2.1's own figures

Release 2.2
-----------

Release 2.2 builds both grades of the low-power base again from synthesis, which now reads the bounds of the two status flags (``constraints/eco_status.sdc``, ``constraints/status_tlast.sdc``) after the mode's SDC, as every later stage did. Before, synthesis timed the tile-cut flag's path to its synchronizer against the nearest edges of ``clk`` and ``ring_clk`` and built the netlist around a miss that the mode bounds away. RTL, constraints, floorplan, pins, power grid, scan, clock plan, recovery and spare plan are release 2.1's, and so are the port budgets, the function and the power goals.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.2 against release 2.1
   * - function, ports, pins, power pins
     - unchanged. ``make lp-lef-compare`` finds each grade's abstract equal to release 1.0's, and each netlist is proved equal to the base's RTL
   * - netlist and placement
     - new from synthesis on: 40,356 and 40,541 synthesized cells (41,224 and 40,843 before), 44,163 and 44,829 placed. Scan patterns must be made from release 2.2's netlist, and a later metal change must use release 2.2's spare map (64 clusters, 768 cells)
   * - SDC views
     - ``rubicon_rot_func.sdc`` and ``rubicon_rot_shift.sdc`` of each grade are written by the router's timer after it has read the mode's files on the delivered database with its parasitics at SS, TT and FF: the grade's period, every port delay, load, driver, derate and case value as numbers, every object by its name in the delivered netlist, each port budget referred to the register clock pin whose latency lies nearest the mean at all three corners, and each exception preceded by the comment of its source. A header names the block, grade, mode, period, units and the files read. No line needs the flow's variables or the sign-off helper
   * - what was checked on the SDC views
     - ``make sdc-readback``: OpenSTA started clean read each delivered view with the delivered netlist, the kit's SS Liberty and the SRAM's, without a message, with the grade's ``clk`` period, and its ``check_setup`` found no unconstrained endpoint in func mode. It reports the 128 spare flip-flops' clock pins, which tie cells drive, as unclocked, and in shift mode 10,716 endpoints behind the 23 clock gates as unconstrained, since OpenSTA passes no edge through a gate whose test enable is held at 1; with only the gates' test enables released none is left. The parent's timer must pass the clock through a gate held open by its test enable. Sign-off's ``sdc``, ``constrained`` and ``exceptions`` read the source files, not the views
   * - clocks
     - the same branch nets, levels and gates. ``clk`` skew at SS is 33.9 ps in the release 1.0 grade (33.8 ps before) and 24.1 ps in the faster grade (19.9 ps). The SRAMs are clocked 73.1 and 82.0 ps ahead of their registers at SS (79.6 and 115.2 ps before)
   * - static IR drop
     - 0.73% and 0.86% with ideal supplies at the M9 pins (0.75% and 0.78% before)
   * - power
     - 58.76 and 62.01 mW at TT on the sign-off workload, leakage 1.055 and 1.056 mW
   * - timing views
     - the same arcs and port budgets, with release 2.2's own figures

Release 2.3
-----------

Release 2.3 changes the base's SDC views alone. Release 2.2's views named each driving cell with the library of the SS Liberty, as the router's timer wrote them, so a timer that had read only the TT or the FF Liberty stopped reading a view at its first driving cell and lost the rest of it. Release 2.3's views name the driving cell (``BUFx4_ASAP7_75t_R``) without a library, and each view reads with the Liberty of any one corner. Every other view, the database, the netlist and the layout are release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.3 against release 2.2
   * - SDC views
     - the same constraints; each ``set_driving_cell`` without ``-library``, and one more header line that says so
   * - what was checked on the SDC views
     - ``make sdc-readback`` as in release 2.2, with the kit's Liberty of SS, TT and FF in turn: each view read without a message at each corner, with the same figures as at SS
   * - GDS, DEF, netlist, abstract, Liberty, SPEF, spare map
     - release 2.2's
