Integration notes
=================

Rubicon-ROT is delivered as a hard block. The chip places 24 copies in a row, each between the image aligner to the north and the defect comparator to the south, and joins their register rings from west to east. This page lists what the parent must provide and what it can rely on.

Views
-----

``make final gds views`` writes the hand-off views into ``build/flow/final``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``rubicon_rot.gds``
     - layout with the kit's cells merged; the SRAMs are referenced as the kit's abstract macros
   * - ``rubicon_rot.def``, ``rubicon_rot.v``
     - routed layout and final netlist
   * - ``rubicon_rot.sdc``
     - the functional constraints the block was closed with
   * - ``views/rubicon_rot.lef``
     - abstract with pins and obstructions
   * - ``views/rubicon_rot_{SS,TT,FF}.lib``
     - timing models, each written in a session of its own corner from an SDC without driving cells

The SRAM timing view of the kit is typical only, so the block carries a 10% derate on the SRAMs at every corner, and all figures that depend on the SRAMs' timing or power are estimates.

Placement and pins
------------------

The pixel input and ``clk`` are on the north edge, the pixel output on the south edge, the ring input and its clock and reset on the west edge, and the ring output on the east edge. Scan inputs are on the west edge and scan outputs on the east edge, so the scan chains of neighbouring channels can be joined in the same order as the ring. Pins are on M4 (east and west) and M5 (north and south).

Power
-----

The block's grid ends in M9 straps in VDD and VSS pairs, 27 of each net. The M8 bridges inside the block join the M9 straps of one net only in twos, so the parent must strap over every M9 pin of the block, not feed it from a few points. The static drop inside the block is 0.8% with ideal supplies at the M9 pins; the parent's own drop adds to it, and the two together must stay within 3% of the supply.

Clocks and resets
-----------------

``clk`` (941 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. The block's port budgets are measured from the mean clock arrival at its registers: inputs may arrive 425 ps after the clock edge and outputs are required 375 ps before the next one, and the ring ports have 2.0 ns each way. The parent's clock tree must give each copy a clock whose latency it balances against its neighbours' for the ring, which passes between copies on ``ring_clk``.

Both resets are asynchronous inputs, each synchronized inside the block. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks running.

Test
----

``scan_en`` high holds every clock gate open and every SRAM disabled. There are 16 chains, 15 on ``clk`` and one on ``ring_clk``. Scan flip-flops have only an inverted output, so the data of some chains come out inverted; the scan shift simulation reports the length and inversion of each chain.
