Runs
====

Each run that decided something about the layout has a record in this folder. The flow writes its databases, reports and logs to ``build/flow``, and those of the faster grade to ``build/fast``; the tools behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 17 13 10 10 10 10 10 10 10

   * - Record
     - Stage reached
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow
     - DRC markers
     - Area (um2)
     - Outcome
   * - :doc:`first_placement`
     - detailed placement
     - -59.0
     - -262.5
     - +15.2
     - not routed
     - not run
     - 0.511 of the core
     - twiddle multipliers miss the clock through full-adder ripples
   * - :doc:`full_adder_cell`
     - detailed placement
     - -2.8
     - -2.8
     - +15.4
     - not routed
     - not run
     - 0.530 of the core
     - ``FAx1`` barred; kept
   * - :doc:`first_route`
     - GDS and views
     - +25.7
     - 0
     - +9.9 (FF)
     - 0
     - 1,368 (``M7.W.2``)
     - 18,140
     - power-grid via stacks too wide for M7
   * - :doc:`power_grid`
     - GDS
     - +29.3
     - 0
     - +26.5 (SS)
     - 0
     - 0 (two samples)
     - 18,140
     - M8 bridges and four-cut stacks; kept
   * - :doc:`size`
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not run
     - 5,814 and 4,683 of cells
     - 64 and 32 points compared; 64 kept
   * - :doc:`frozen_signoff`
     - sign-off
     - see record
     - 0
     - see record
     - 0
     - see record
     - 18,010
     - frozen outline of 354.24 x 88.56 um through the whole sign-off
   * - :doc:`closure`
     - sign-off
     - +28.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 18,027
     - translation registers narrowed; the rebuilt frozen layout signs off again
   * - :doc:`worst_paths`
     - sign-off
     - +28.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 18,027
     - twiddle multipliers limit setup, scan connections hold
   * - :doc:`recovery`
     - sign-off
     - +11.5
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 18,027
     - 8,338 cells to RVT, standard-cell leakage down 45% at SS; delivered
   * - :doc:`release`
     - release sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 18,027
     - release 1.0 from a clean checkout
   * - :doc:`fast_grade`, first run
     - sign-off
     - +21.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 18,026
     - 888 ps met with release 1.0's RTL; ``clk`` skew 44.7 ps against 44.4
   * - :doc:`fast_grade`, second run
     - sign-off
     - +26.6
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 18,050
     - clock tree without BUFx4, skew 24.4 ps; the grade's frozen layout
   * - :doc:`fast_grade`, recovery
     - sign-off
     - +11.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 18,050
     - 8,114 cells to RVT, standard-cell leakage down 30% at SS; delivered
   * - :doc:`release_1_1`
     - release sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 18,027 and 18,050
     - release 1.1, both grades from a clean checkout
   * - :doc:`eco_status`, release 1.0
     - sign-off
     - +11.5
     - 0
     - +8.7 (FF)
     - no congestion marker
     - 0
     - 18,030
     - 18 cells added for ``STATUS`` bit 3, none moved; delivered in release 1.2
   * - :doc:`eco_status`, faster grade
     - sign-off
     - +11.1
     - 0
     - +7.7 (FF)
     - no congestion marker
     - 0
     - 18,053
     - 18 cells added, none moved; delivered in release 1.2
   * - :doc:`release_1_2`
     - release sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 18,030 and 18,053
     - release 1.2, both grades with their ECO from a clean checkout; releases 1.0 and 1.1 rebuilt
   * - :doc:`spares`, release 1.0
     - sign-off
     - +11.5
     - 0
     - +8.7 (FF)
     - no congestion marker
     - 0
     - 18,127
     - 708 spare cells in 59 clusters, none moved, 172 nets rerouted; delivered in release 1.3
   * - :doc:`spares`, faster grade
     - sign-off
     - +11.1
     - 0
     - +7.7 (FF)
     - no congestion marker
     - 0
     - 18,149
     - 708 spare cells, none moved, 167 nets rerouted; delivered in release 1.3
   * - :doc:`release_1_3`
     - release sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 18,127 and 18,149
     - release 1.3, both grades with their ECO and spares from a clean checkout; releases 1.0, 1.1 and 1.2 rebuilt
   * - :doc:`metal_eco`, release 1.0 grade
     - sign-off
     - +11.5
     - 0
     - +8.7 (FF)
     - no congestion marker
     - 0
     - 18,127
     - metal-only ECO: 37 spares used, no cell added or moved, 90 nets rerouted on M1 to M5; delivered in release 1.4
   * - :doc:`metal_eco`, faster grade
     - sign-off
     - +11.1
     - 0
     - +8.0 (FF)
     - no congestion marker
     - 0
     - 18,149
     - metal-only ECO: 45 spares used, no cell added or moved, 103 nets rerouted on M1 to M5; delivered in release 1.4
   * - :doc:`release_1_4`
     - release sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 18,127 and 18,149
     - release 1.4, both grades with their ECO, spares and metal change from a clean checkout; releases 1.0 to 1.3 rebuilt
   * - :doc:`low_power_base`, release 1.0 grade
     - sign-off
     - +11.5
     - 0
     - +9.4 (FF)
     - no overflow (3 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 18,195
     - low-power base of release 2.0: each SRAM behind its own clock gate, 58.60 mW against release 1.4's 78.57; released in release 2.0
   * - :doc:`low_power_base`, faster grade
     - sign-off
     - +10.2
     - 0
     - +9.7 (FF)
     - no overflow
     - 0
     - 18,199
     - low-power base of release 2.0: 62.34 mW against release 1.4's 83.19; released in release 2.0
   * - :doc:`release_2_0`
     - release sign-off
     - +11.5 and +10.2 (base)
     - 0
     - +9.4 and +9.7 (base, FF)
     - no overflow
     - 0
     - 18,195 and 18,199 (base)
     - release 2.0, both grades of the low-power base from a clean checkout; releases 1.0 to 1.4 rebuilt
   * - :doc:`sram_clock_branches`, release 1.0 grade
     - sign-off
     - +9.7
     - 0
     - +9.5 (FF)
     - no overflow (4 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 18,195
     - SRAM branch buffers halfway to their gates: IR drop 1.08% to 0.75%, no hold buffer before an SRAM input; skew 26.1 to 33.8 ps; released in release 2.1
   * - :doc:`sram_clock_branches`, faster grade
     - sign-off
     - +10.3
     - 0
     - +9.7 (FF)
     - no overflow (1 gcell edge over the adjusted capacity, with free tracks)
     - 0
     - 18,154
     - the same: IR drop 1.29% to 0.78%, the 3 SRAM nets driven by hold buffers gone; released in release 2.1
   * - :doc:`release_2_1`
     - release sign-off
     - +9.7 and +10.3 (base)
     - 0
     - +9.5 and +9.7 (base, FF)
     - no overflow
     - 0
     - 18,195 and 18,154 (base)
     - release 2.1, both grades of the base with the SRAM branch buffers moved (make signoff, exit 0); releases 1.0 to 1.4 rebuilt (make signoff-releases, exit 2 from release 1.4's reach miss)
   * - :doc:`release_2_2`
     - release sign-off
     - +9.5 and +11.2 (base)
     - 0
     - +7.9 and +9.0 (base, FF)
     - no overflow
     - 0
     - 18,006 and 18,049 (base)
     - release 2.2, both grades of the base synthesized with the flag bounds and laid out again, SDC views written by the timer and read back (make signoff, exit 0, 25 min)
   * - :doc:`release_2_3`
     - release sign-off
     - +9.5 and +11.2 (base)
     - 0
     - +7.9 and +9.0 (base, FF)
     - no overflow
     - 0
     - 18,006 and 18,049 (base)
     - release 2.3, release 2.2's layout with SDC views that read at any corner, read back at SS, TT and FF; commit window report (make signoff, exit 0, 30 min)
   * - :doc:`release_2_4`
     - release sign-off
     - +9.5 and +11.2 (base)
     - 0
     - +7.9 and +9.0 (base, FF)
     - no overflow
     - 0
     - 18,006 and 18,049 (base)
     - release 2.4, release 2.3's layout; the four-state check holds ``scan_out`` low before the stitch and the synthesis log must be free of warnings (make signoff, exit 0, 32 min)
