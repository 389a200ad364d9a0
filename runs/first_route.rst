First route to GDS
==================

This run took the placed database of the full RTL (``FAx1`` barred) through the clock tree, global and detailed routing, fill, the GDS merge and the hand-off views. The back end took 2 min 41 s of wall time on 8 threads: about 20 s for the tree, 15 s for global routing, 40 s for detailed routing, 12 s for fill and the final views, 70 s for the GDS merge and 6 s for each timing view. Timing below is from extracted parasitics, in functional mode.

Clock tree
----------

The tree is built of ``BUFx12``, ``BUFx8`` and ``BUFx4`` (RVT) with clock wires estimated on M5 and a skew limit of 25 ps. The SDC is read again once the tree stands, so the port budgets count from the mean register arrival, and setup and hold are then repaired at SS and FF together with 10 ps of margin each.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 7313 sinks.
   [INFO CTS-0901]  Latency 344.5 - 354.1 ps, skew 9.6 ps, largest slew at a register 43.7 ps, wire 11620 um
   [INFO CTS-0010]  Clock net "ring_clk" has 268 sinks.
   [INFO CTS-0901]  Latency 237.4 - 241.8 ps, skew 4.3 ps, largest slew at a register 37.6 ps, wire 596 um

The SRAMs have a hold time of 50 ps on every input. Their clock pins are taken off the net before the tree is built and hung on an earlier branch afterwards, so that skew rather than delay cells covers that hold. Three ways of hanging them were tried. The first row comes from an earlier placed database, the second from the database just before this run's, and the third is this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM clock pins
     - Lead at TT (ps)
     - SRAM inputs with a hold buffer
     - Hold buffers in all
   * - directly on the net one level above the leaves
     - about 8
     - not counted
     - 1,730
   * - own ``BUFx12`` on the net two levels above
     - 6
     - 61 of 1,112
     - 1,325
   * - own ``BUFx12`` on the net three levels above
     - 38
     - 4 of 1,112
     - 981

With the pins straight on a tree net the two SRAMs of a buffer loaded a ``BUFx4`` with 58 fF, and the slew at their clock pins reached 155 ps. The third arrangement is the one in ``flow/cts.tcl``. A first attempt that voted over all registers of a buffer picked the branch behind the capture clock gate, which would have stopped the SRAM clock whenever no read was in flight, so only the ungated part of the tree is searched.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS (ps)
     - +25.7
     - +202.7
     - +269.7
   * - hold WNS (ps)
     - +25.9
     - +16.0
     - +9.9
   * - clk insertion, mean of the registers (ps)
     - 298.7
     - 207.4
     - 156.1
   * - clk skew between registers (ps)
     - 39.6
     - 28.3
     - 24.0
   * - SRAM clock lead on the registers (ps)
     - 56.4
     - 38.4
     - 28.3
   * - ring_clk insertion, mean (ps)
     - 211.4
     - 151.9
     - 117.1
   * - ring_clk skew (ps)
     - 6.7
     - 6.7
     - 6.6

TNS is 0 for setup and hold at every corner. Global routing ended with no overflow: 43 gcell edges lie over the capacity left by the 25% adjustment, and each of them still has free tracks. Detailed routing left 3 markers on M2 after its first call and none after one more call from its own wires. The layout has 44,657 standard cells without fill and taps, 245,916 um of signal wire and 424,890 vias. The tree and the repairs raised the design area from 17,937 to 18,140 um2 (SRAMs and taps included), or 54% of the core. The threshold mix of those cells is 68.1% RVT, 24.0% LVT and 7.9% SLVT.

Sign-off
--------

A partial run (placement, macros, grid, electrical, slack, lvs, clocks, routing and drc) took 19 minutes, and a whole run 32 minutes. Sign-off's slacks agree with the flow's within 9 ps, and it reads 40.9 ps of clock skew, 26.3 ps of port skew and a clock slew of 28.6 ps at TT.

.. code-block:: text

   figures: die_area_um2=33856 core_area_um2=33778 cell_area_um2=6736.4 wire_length_um=2.4592e+05
   period_ns=0.941 setup_slack_ns=0.034493 hold_slack_ns=0.009648

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Checks
     - Result
     - Note
   * - placement, macros, grid, routing, lvs
     - pass
     - 0 router violations, every port labelled in the GDS
   * - slack, clocks, electrical, corners, parasitics
     - pass
     - worst setup +34.5 ps at SS, worst hold +9.6 ps at FF
   * - power, ir
     - pass
     - 79.2 mW on the workload at TT, largest static drop 1.21% of the supply
   * - equiv, gatesim
     - pass
     - final netlist equal to the synthesized one, bench passes on both
   * - drc
     - fail
     - 1,368 markers of ``M7.W.2``
   * - rtl, structure, crossings, record
     - fail
     - not caused by the layout, see below

The drc check failed on one rule, ``M7.W.2`` (the largest width of M7 across its direction, 640 nm), in the 74 windows it ran. Every marker is a 1.514 x 0.054 um bar of M7 inside the 1 x 14 via arrays that the power grid stacks from the M2 rails up to the M9 straps. The router's wires are not involved. The record :doc:`power_grid` narrows those stacks to four cuts.

The rtl check found 778 of 7,535 registers (``u_buf_in_a.lane_q`` first) and 564 SRAM inputs whose next state differs from the RTL. Five RTL files were edited during the whole run, after the netlist had been synthesized, which is the likely cause. The check has to be repeated on a netlist synthesized from the committed RTL. Structure and crossings list constant outputs, unread inputs and crossings that the configuration does not name yet, and the record has no ``runs/signoff.csv`` row.

Not checked
-----------

The hand-off views were written but not read back into a top-level timing run.
