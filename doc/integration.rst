Integration notes
=================

Rubicon-ROT is delivered as a hard block. The chip places 24 copies in a row, each between the image aligner to the north and the defect comparator to the south, and joins their register rings from west to east. This page lists what the parent must provide and what it can rely on.

Views
-----

The delivered database is the recovered one (:doc:`specification`, section Threshold-voltage recovery). ``make views`` writes its hand-off views into ``build/flow/handoff``, and ``make signoff`` builds them too. The figures below are those of the release run (run record "Release 1.0").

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
     - not checked apart
   * - ``rubicon_rot_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each in a session of its own corner, from the recovered database and its parasitics, with an SDC without driving cells
     - not checked apart; written one corner a session, so that the fast view does not take the slow clock-to-output
   * - ``rubicon_rot_rcmax.spef``, ``rubicon_rot_rcmin.spef``
     - the recovery stage's extraction with the kit's rules
     - sign-off ``parasitics`` extracts its own; the kit has one set of rules, so both files hold the same extraction
   * - ``rubicon_rot_func.sdc``, ``rubicon_rot_shift.sdc``
     - the constraints of each mode, copied
     - sign-off ``sdc``, ``constrained``, ``exceptions`` in both modes

The SRAM timing and power views of the kit are typical only, so the block carries a 10% derate on the SRAMs at every corner, and every figure that depends on the SRAMs' timing or power, leakage among them, is an estimate.

Placement and pins
------------------

The pixel input and ``clk`` are on the north edge, the pixel output on the south edge, the ring input and its clock and reset on the west edge, and the ring output on the east edge. Scan inputs are on the west edge and scan outputs on the east edge, so the scan chains of neighbouring channels can be joined in the same order as the ring. Pins are on M4 (east and west) and M5 (north and south).

Power
-----

The block's grid ends in M9 straps in VDD and VSS pairs, 27 of each net. The M8 bridges inside the block join the M9 straps of one net only in twos, so the parent must strap over every M9 pin of the block, not feed it from a few points. The static drop inside the block is 0.78% (5.5 mV) with ideal supplies at the M9 pins, in the sign-off of the recovered layout in the release run (run record "Release 1.0"); the parent's own drop adds to it, and the two together must stay within 3% of the supply.

Clocks and resets
-----------------

``clk`` (941 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. The block's port budgets are measured from the mean clock arrival at its registers: inputs may arrive 425 ps after the clock edge and outputs are required 375 ps before the next one, and the ring ports have 2.0 ns each way. The parent's clock tree must give each copy a clock whose latency it balances against its neighbours' for the ring, which passes between copies on ``ring_clk``.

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
