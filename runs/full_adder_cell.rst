Full adder cell barred
======================

After the first placement every failing path lay in the twiddle multipliers of the engine, and each ran through a ripple of ``FAx1`` cells in a rounding sum. The worst started at ``u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.re_low[8]`` and passed 17 full adder and majority stages to ``re_rounded[18]``, missing by 59.0 ps. Synthesis chose these chains because its estimate called the clock met with 3 ps to spare.

``FAx1_*`` was added to the cells that are never used, so synthesis builds those sums from smaller gates. The RTL and every other setting were the same in both runs, and the clocks are ideal in both.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - With ``FAx1``
     - Without ``FAx1``
   * - cells after synthesis
     - 36,259
     - 41,196
   * - standard-cell area after synthesis (um2)
     - 5,179
     - 5,814
   * - standard cells placed, without taps
     - 38,203
     - 43,150
   * - SLVT share of placed cells
     - 7.6%
     - 5.3%
   * - utilization
     - 0.511
     - 0.530
   * - setup WNS (ps)
     - -59.0
     - -2.8
   * - setup TNS (ps)
     - -262.5
     - -2.8
   * - failing endpoints in the report
     - 10 or more
     - 1
   * - hold WNS (ps)
     - +15.2
     - +15.4

The one endpoint left is ``u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.im_rounded[18]``, from ``im_high[0]`` of the same multiplier:

.. code-block:: text

   Startpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.im_high[0]$_DFF_P_
   Endpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.im_rounded[18]$_DFF_P_
                              -2.8   slack (VIOLATED)

With the larger cell area the outline rule gives (5,814 + 11,236) / 0.54 = 31,574 um2, or 355.4 x 88.8 um at 4:1, which still leaves less than the planned 8 um above the SRAMs. The trial outline of 368 x 92 um was kept.

Timing after the clock tree, hold repair and routing has not been seen with either setting.
