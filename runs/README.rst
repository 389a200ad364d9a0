Runs
====

Each run that decided something about the layout has a record in this folder. The flow writes its databases, reports and logs to ``build/flow``, and the tools behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Record
     - Stage reached
     - Outcome
   * - :doc:`first_placement`
     - detailed placement
     - Full RTL placed on the trial outline of 368 x 92 um at 0.511 utilization. Setup WNS -59.0 ps inside the engine's twiddle multipliers, 16 scan chains stitched, floorplan check and early sign-off passed.
   * - :doc:`full_adder_cell`
     - detailed placement
     - ``FAx1`` barred in synthesis and layout. Setup WNS from -59.0 to -2.8 ps for 12% more standard-cell area, utilization 0.530.
   * - :doc:`first_route`
     - GDS and hand-off views
     - Clock tree, routing and fill on the placed database of ``full_adder_cell``. Setup WNS +25.7 ps at SS, hold WNS +9.9 ps at FF, TNS 0, no global routing overflow, 0 router violations, area 18,140 um2 (54%). Sign-off passes the layout, timing, power and IR checks (1.21% drop), and fails drc on ``M7.W.2`` in the power grid's via stacks.
   * - :doc:`power_grid`
     - GDS
     - M8 bridges between facing M9 straps of one net, and via stacks four cuts wide. Sign-off IR drop from 1.03% and 1.21% to 0.77% and 0.76% (VDD, VSS), drc passes where ``M7.W.2`` failed, and the stacks close 20.2 um of M3, M5 and M7 in place of 70.4 um.
