Integration notes
=================

Rubicon-ROT is delivered as a hard block in two speed grades, release 1.0 at 941 ps and the faster grade at 888 ps. The chip places 24 copies in a row, each between the image aligner to the north and the defect comparator to the south, and joins their register rings from west to east. This page lists what the parent must provide and what it can rely on. Both grades have the same outline, pins and power pins, and section Faster speed grade lists what differs.

Views
-----

The delivered database of each grade is its recovered one (:doc:`specification`, section Threshold-voltage recovery). ``make views`` writes its hand-off views into ``build/flow/handoff``, and ``make views GRADE=fast`` those of the faster grade into ``build/fast/handoff``; ``make signoff`` builds both. The figures below are those of the release run of both grades (run record "Release 1.1") unless a section names another.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - How it is written
     - What was checked on it
   * - ``rubicon_rot.gds``
     - the recovered DEF merged with the kit's cell layouts by KLayout; the SRAMs stay the kit's abstract macros
     - sign-off ``drc`` and ``lvs`` of the recovery configuration
   * - ``rubicon_rot.def``
     - written by the recovery stage before extraction
     - sign-off ``placement``, ``routing``, ``grid``, ``frozen`` against the signed-off layout
   * - ``rubicon_rot.v``
     - the recovered netlist without taps and fillers
     - sign-off ``equiv``, ``rtl``, ``gatesim``; the four-state and scan shift checks
   * - ``rubicon_rot.lef``
     - abstract with pins and obstructions, from the recovered database
     - ``make lef-check`` against the DEF; in the faster grade also ``make lef-compare`` against release 1.0's abstract
   * - ``rubicon_rot_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each in a session of its own corner, so that the fast view does not take the slow clock-to-output, from the recovered database and its parasitics, with an SDC without driving cells
     - ``make liberty-check`` against flat timing of the DEF at the same corner (section Timing views)
   * - ``rubicon_rot_rcmax.spef``, ``rubicon_rot_rcmin.spef``
     - the recovery stage's extraction with the kit's rules
     - sign-off ``parasitics`` extracts its own; the kit has one set of rules, so both files hold the same extraction
   * - ``rubicon_rot_func.sdc``, ``rubicon_rot_shift.sdc``
     - the constraints of each mode, copied
     - sign-off ``sdc``, ``constrained``, ``exceptions`` in both modes

The SRAM timing and power views of the kit are typical only, so the block carries a 10% derate on the SRAMs at every corner, and every figure that depends on the SRAMs' timing or power, leakage among them, is an estimate.

Timing views
------------

Each Liberty view holds, for every port, setup and hold arcs against its clock and clock-to-output arcs, at the corner's voltage and temperature, with the block's own parasitics. The setup and hold arcs already include the block's 5% OCV derates. The clock-to-output arcs carry none, so the parent's own cell-delay derate of 5% must reach the block instance as it reaches the parent's cells; without it an output is up to 32 ps optimistic at SS. A cell-check derate must not be applied to the block on top.

``make liberty-check`` times each view around a wrapper with the port budgets and compares every port's figures with the same ports timed flat on the recovered DEF and its extraction at the same corner. It fails where a view is more than 5 ps kinder than flat timing, which could hide a miss at the parent, or more than 25 ps harsher, which only costs margin. The largest differences measured on the delivered databases of both grades are below, in ps (``make liberty-check`` on the layouts that the release run rebuilt). Every figure agrees within 5.1 ps except the hold arcs of ``m_axis_tready``, which the views make harsher than flat timing by up to 19.6 ps; their cause was not found.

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
     - 1.7 / 2.3 / 2.3
     - 0.2 / 0.1 / 0.1
     - 5.1 / 3.3 / 2.5
   * - input hold, SS / TT / FF
     - 0.4 / 0.1 / 0.1
     - 19.6 / 13.5 / 9.6
     - 0.2 / 0.1 / 0.1
     - 14.6 / 9.8 / 6.8
   * - clock-to-output, SS / TT / FF
     - 0.2 / 0.2 / 0.1
     - 1.0 / 0.6 / 0.7
     - 0.2 / 0.1 / 0.1
     - 1.2 / 0.7 / 0.5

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
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 489
     - yes
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 490
     - no
   * - 15
     - ``ring_clk``
     - 262
     - no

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
   * - hand-off views
     - ``build/flow/handoff``
     - ``build/fast/handoff``, with timing views of its own
   * - ``clk`` insertion delay at SS, mean over the registers
     - 300.9 ps
     - 297.5 ps
   * - ``clk`` skew at SS, TT, FF
     - 25.5, 20.0, 19.2 ps
     - 24.4, 23.9, 24.5 ps
   * - static IR drop inside the block
     - 0.78% (5.5 mV)
     - 0.83% (5.8 mV) with 4.24 mW per SRAM
   * - scan chains
     - 16, of 489, 490 and 262 flip-flops
     - 16, of the same lengths and inversion

The chains of the faster grade's delivered netlist, as traced by ``make scan-sim-final GRADE=fast``, have the same lengths, clocks and inversion as release 1.0's in the table of section Test, with 639 buffers and 124 inverters between the flip-flops in place of release 1.0's 709 and 12. Each grade's chains are stitched by location on its own placement, so the order of the flip-flops along a chain can differ, and scan patterns are made for each grade from its own netlist.
