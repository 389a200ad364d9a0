Low-power base
==============

The low-power base of release 2.0 (:doc:`../doc/specification`, section Low-power base) is release 1.4's function in plain RTL with each SRAM behind a clock gate of its own, laid out anew by the flow of the released grades in ``build/lp`` (941 ps) and ``build/lp_fast`` (888 ps): synthesis, floorplan with release 1.0's pins, placement, scan, clock tree, routing, the repair stage, fill, threshold-voltage recovery and the spare stage. Each stage took one to three minutes on 4 threads, the recovery about ten.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was seen
     - What followed
   * - 1
     - Release 1.0 grade, first route with the RTL's ``ICGx1`` sized to ``ICGx3`` and the gates hung four levels above the leaves, their ``BUFx12`` beside the gates: ``clk`` skew 58.3 ps at SS against 47.0, a slew of 104 ps at the SRAM clock pins, and hold buffers on 79 SRAM nets. The gate took 82 ps from its clock pin to its output on the macro's 25 fF, and the registers under the branches that fed the new buffers came 50 ps late (``u_buf_int_2.lane_sample``, ``u_read_east``).
     - The gate's delay on the real load was measured for each ICG of the kit on that layout: 197 ps (``ICGx1``), 113, 88, 77, 72 and 49 ps (``ICGx8DC``), 38 ps for its LVT twin. Four arrangements were then routed from the same placed database (run 2).
   * - 2
     - Trials from the placed database, routed, clock report at SS: ``ICGx8DC`` at 3 levels with the buffer beside the gates (skew 46.9 ps, lead 19.6 ps, 15 SRAM nets with hold buffers), at 3 levels without the buffer (79.6 ps, 45.1 ps, 4), at 4 levels with the buffer beside the branch's driver (26.4 ps, 59.4 ps, 8) and the same with the LVT gate (26.4 ps, 73.1 ps, 8, setup +28.2 ps).
     - The last arrangement is the flow's (``flow/grade_lp.tcl``): the long wire to the channel then loads the new buffer alone, and the faster gate gives back lead and setup.
   * - 3
     - First sign-off of the release 1.0 grade's base: ``design`` failed with ``bench/inside: ... tb_lp/sram_clock_check.sv:136 bind fakeram_256x128``. The bench's clock check had been bound into the SRAM model, and sign-off counts that as reaching inside the design. Every layout check passed, and ``power`` gave 58.60 mW.
     - The check became an assertion of ``rot_sram`` (``clock_on_access``), which the faults of ``make lp-bench-fault`` fail as they failed the bound check.
   * - 4
     - ``make lp-checks``: ``latency`` and ``xprop-rtl`` ended with exit 1 and their last line PASS, since the assertion failed once per SRAM at the first falling edge, where the gate condition was still unknown in benches that start without a reset.
     - The assertion judges a cycle only where the gate condition of the previous falling edge was known. Both checks then passed, and so did the 12 bench runs and the fault target.
   * - 5
     - The gates lay where the placer had put them: most at the mouths of their channels, but in the faster grade both gates of ``INT_2`` stood over the other SRAM, 11 um from their pins, and the plan puts them beside their SRAMs in the channel.
     - The clock tree stage now puts each gate in the row below its macro's clock pin, just past the macro's halo, and holds it there while the cells around it are legalised. Both grades were laid out again from placement. The SRAM nets with a hold buffer went from 8 to 0 in the release 1.0 grade and from 9 to 3 in the faster grade, and setup after routing from +28.2 to +22.5 ps and from +19.1 to +26.4 ps.

Clock tree and SRAM hold
------------------------

.. list-table:: ``make clock-report`` on each grade's spare database, the delivered base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - branch of the SRAM gates
     - four levels above the leaves (``clknet_1_0_0_clk`` for ``IN_A`` and ``IN_B``, ``clknet_0_clk`` for ``INT_1``, ``clknet_1_1_0_clk`` for ``INT_2``)
     - the root net ``clknet_0_clk`` for all four buffers, since the tree is one level shallower over them
   * - ``clk`` skew between registers, SS / TT / FF
     - 26.1 / 17.9 / 13.8 ps (limit 47.0)
     - 19.2 / 16.5 / 17.2 ps (limit 44.4)
   * - SRAM lead on the registers, SS / TT / FF
     - 73.3 / 48.5 / 33.5 ps
     - 94.9 / 59.8 / 38.9 ps
   * - SRAM nets with a hold buffer (release 1.4: 0)
     - 0
     - 3
   * - clock tree stage's hold buffers in all
     - 350
     - 357
   * - setup / hold after routing, the flow's timer (SS / FF)
     - +22.5 / +9.5 ps
     - +26.4 / +8.6 ps
   * - after recovery and spares
     - +8.0 / +9.5 ps
     - +8.0 / +8.6 ps

Sign-off
--------

Each grade's base was signed off in a full run with ``--record``, which wrote its rows into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rubicon_rot_lp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.0 grade, 941 ps
     - Faster grade, 888 ps
   * - setup WNS at SS, func / shift
     - +11.5 / +355.5 ps
     - +10.2 / +347.4 ps
   * - hold WNS at FF, func / shift
     - +9.4 / +9.4 ps
     - +9.7 / +9.7 ps
   * - ``clk`` skew / port skew
     - 26.0 / 17.1 ps
     - 20.4 / 9.3 ps
   * - static IR drop
     - 1.08% (7.5 mV)
     - 1.29% (9.0 mV)
   * - leakage at TT (goal)
     - 1.054 mW (1.08)
     - 1.062 mW (1.07)
   * - power at TT (goal)
     - 58.60 mW (64.0)
     - 62.34 mW (68.0)
   * - logic and placed cells
     - 41,179 and 45,456
     - 40,774 and 44,736
   * - tile period
     - 12,612 cycles
     - 12,612 cycles

The first sign-off of the release 1.0 grade's earlier layout (run 3) also passed ``equiv``, ``slack``, ``power`` and every layout check. Its mutants item stopped with a missing file, because the bench's bound check was removed while the run read it; the source checks of ``make signoff-ci-lp`` then passed, mutants included, with the one survivor of every release (the engine's command queue).

The static IR drop rose from release 1.4's 0.78% and 0.83% to 1.08% and 1.29%, although the power fell. Read from sign-off's node voltages and instance powers of the two recording runs (``ir/VSS.voltage.csv``, ``ir/VDD.voltage.csv``, ``power/instances.tsv``): the worst node of each grade lies on the M1 rail of an SRAM branch's ``BUFx12`` beside the branch's driver near the clock root, not at an SRAM. In the release 1.0 grade the worst VSS node (7.5 mV) is the pin of ``u_buf_int_1_sram_clkbuf1822`` at (148.9, 54.5) um, beside ``clkbuf_0_clk``; in the faster grade the worst VDD node (9.0 mV) is the pin of ``u_buf_int_2_sram_clkbuf1974`` at (158.9, 35.4) um, which abuts ``u_buf_in_a_sram_clkbuf1971``. Each of these buffers draws 17 to 26 uW, about seventy times a flip-flop, and the clock tree stage sets each beside its branch's driver (the setting ``sram_clock_buffer_at driver``), so they crowd the clock root: in the faster grade all four and the root buffer ``clkbuf_0_clk`` (also a ``BUFx12``) stand within 1 um of (158, 35) um; in the release 1.0 grade ``int_1``'s abuts the root buffer and ``in_a``'s and ``in_b``'s abut each other at (118, 43) um (placements read from the two spare DEFs). In release 1.4's metal databases the four branch buffers stood at the north edge beside the SRAMs' clock pins, 40 to 290 um apart. The drop stays under half the 3% limit; spreading these buffers along the rail would lower it, and was not tried.

Power
-----

Sign-off's ``power`` at TT on the workload run, beside release 1.4's metal database and the prediction of the specification (``make lp-power`` writes ``runs/lp_power.txt`` and ``runs/lp_fast_power.txt`` from sign-off's report, ``power/instances.tsv`` and the workload's activity; release 1.4's split is from its sign-off reports of the same kind):

.. list-table:: mW, release 1.0 grade (941 ps) / faster grade (888 ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Release 1.4
     - Prediction
     - Base
   * - constant that sign-off adds for the SRAMs
     - 32.00 / 33.92
     - 32.00 / 33.92
     - 32.00 / 33.92
   * - SRAM pins (Liberty internal and switching)
     - 22.89 / 24.26
     - 3.36 / 3.56
     - 3.17 / 3.36
   * - SRAM leakage
     - 1.03 / 1.03
     - 1.03 / 1.03
     - 1.03 / 1.03
   * - clock network, SRAM gates included
     - 4.09 / 4.24
     - 4.19 / 4.34
     - 3.79 / 4.25
   * - sequential
     - 10.42 / 10.96
     - 10.42 / 10.96
     - 10.32 / 10.98
   * - combinational
     - 8.14 / 8.78
     - 8.14 / 8.78
     - 8.29 / 8.81
   * - total
     - 78.57 / 83.19
     - 59.1 / 62.6
     - 58.60 / 62.34
   * - SRAM clock pulses a cycle, eight SRAMs
     - 8 / 8
     - 1.172 / 1.172 (steady state)
     - 1.102 / 1.102

The workload gave 1.102 pulses a cycle in both grades, 6% under the steady state, because it starts from an empty block and ends with it draining; per SRAM it gave 0.122 and 0.126 for ``IN_A``, 0.083 and 0.084 for ``IN_B``, since ``IN_A`` served three of the run's five tiles and ``IN_B`` two (8,352 and 5,568 accesses of each SRAM, 2,784 a tile), and 0.171 to 0.173 for ``INT_1`` and ``INT_2``. The SRAM pins' share came out 5.7% and 5.6% under the prediction, the same factor. In the release 1.0 grade the clock network lost 0.30 mW, since the SRAM branches' ``BUFx12`` no longer drive the macros' pins, and the eight gates took 0.03 mW where 0.1 mW was estimated. Every part lies within 10% of its prediction, and each total within 1%.

Weaknesses
----------

- The top-level bench never raises ``scan_en``; the gates in shift are simulated by the wrapper's unit bench (``make sram-gate``) alone, and sign-off sets aside the mutants that show only there.
- Hold buffers stand on 3 SRAM write-data nets of the faster grade, which the clock tree stage added against its placement estimate; the routed layout was not timed without them.
- Whether a second change of release 1.4's size keeps the spares' 25 um reach on the base was not shown.
