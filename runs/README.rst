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
