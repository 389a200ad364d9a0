Threshold-voltage recovery
==========================

The recovery stage (``make recover``; Rubicon-ROT specification, section Threshold-voltage recovery) exchanges LVT and SLVT masters for RVT ones of the same footprint on a copy of the signed-off routed database. Two runs decided it: a first one on a copy of the earlier frozen layout (commit c5dfad0), which set the margins and showed where the leakage lies, and the run on the rebuilt frozen layout (commit d15be6e), whose result is the delivered database.

First run and margins
---------------------

On the earlier layout the stage's own timing read 26.2 ps of setup at SS, where sign-off read 30.5 ps, and 10.2 ps of hold at FF against 10.3 ps. Endpoint by endpoint against sign-off's slack table, the stage was at least 3 ps lower than sign-off on every endpoint under 100 ps of setup, but up to 7.5 ps kinder on some others (265.3 against 257.8 ps) and up to 7.3 ps kinder on hold. Both margins were therefore set to 8 ps. The run moved 9,469 of 12,897 candidates in 10,321 timing trials (6 minutes 38 seconds) and ended on the setup margin.

Its leakage report showed only 1.5% less leakage at TT. The report was split: the eight SRAMs' typical-only view gives 1.031 mW at every corner, which is 96% of the block's leakage at TT, and the standard cells' own leakage had fallen by about 40%. The leakage report now gives the standard cells and the SRAMs apart.

Run on the rebuilt layout
-------------------------

``make recover`` took 6 minutes 36 seconds on 4 threads. It found 10,959 candidates and left 547 cells of the clock network alone, and no LVT or SLVT master lacked an RVT twin of the same shape. Shift mode took nothing back.

.. code-block:: text

   recover: start (func)           setup SS    19.7 ps  hold FF     9.1 ps  limit violations 0
   recover: 8338 cells to RVT, 2621 refused, 7457 timing trials
   recover: after swaps (func)     setup SS     8.0 ps  hold FF     9.0 ps  limit violations 0
   recover: after swaps (shift)    setup SS  5455.1 ps  hold FF     9.0 ps  limit violations 0, 0 cells taken back

Cells by the classes of the Known Risks of the requirements, each cell in the first class that takes it. Long wires are nets whose pins span at least 40 um (half perimeter); their drivers and the repair buffers on them count.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 10 20

   * - Class
     - Cells
     - Before (RVT, LVT, SLVT)
     - Moved
     - After (RVT, LVT, SLVT)
   * - delay-line flip-flops of both transforms
     - 3,008
     - 2,984, 23, 1
     - 18
     - 3,002, 5, 1
   * - tile-buffer and transport flip-flops
     - 1,429
     - 1,421, 4, 4
     - 3
     - 1,424, 1, 4
   * - drivers of long wires
     - 864
     - 773, 38, 53
     - 89
     - 862, 1, 1
   * - other cells
     - 38,047
     - 27,196, 6,255, 4,596
     - 8,228
     - 35,424, 569, 2,054

The named classes were nearly all RVT already, because synthesis gives flip-flops and buffers the first flavor it is given; the recovery moved mostly logic. The 2,621 refused cells either had less than 10 ps of setup by the stage's timing when their turn came, or broke a margin on their own.

Sign-off of both layouts
------------------------

The rebuilt frozen layout and the recovered one each passed the whole sign-off, with ``--record`` (``signoff run signoff/rubicon_rot.toml -j 8 --record`` and ``signoff run signoff/rubicon_rot_recovery.toml -j 8 --record``, 22 minutes each). The recovered layout's ``frozen`` check found 8,338 cells resized and none added, removed or moved, and no net rerouted:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 290 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rubicon_rot-recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Leakage and total power come from two sources. Sign-off's power check runs the workload of the testbench at TT. The project's leakage report (``make leakage``) reads both layouts at SS and at TT with the same fixed activity of 0.1 toggles a ``clk`` cycle on every net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen (signed off)
     - Recovered (delivered)
   * - RVT, LVT, SLVT of 43,348 cells (``make vt-mix``)
     - 74.7%, 14.6%, 10.7%
     - 93.9%, 1.3%, 4.8%
   * - setup WNS at SS, sign-off (ps)
     - +28.9
     - +11.5
   * - hold WNS at FF, sign-off (ps)
     - +8.8
     - +8.7
   * - setup and hold WNS, the stage's own timing (ps)
     - +19.7, +9.1
     - +8.0, +9.0
   * - leakage at TT, sign-off workload (mW)
     - 1.093
     - 1.061
   * - total power at TT, sign-off workload (mW)
     - 78.91
     - 78.55
   * - standard-cell leakage at SS, fixed activity (mW)
     - 0.353
     - 0.193
   * - standard-cell leakage at TT, fixed activity (mW)
     - 0.0495
     - 0.0251
   * - leakage with SRAMs at SS and TT, fixed activity (mW)
     - 1.385, 1.081
     - 1.224, 1.056
   * - total power at SS and TT, fixed activity (mW)
     - 40.15, 43.84
     - 39.72, 43.67
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2
     - 25.5, 20.0, 19.2

The stage's setup of 8.0 ps read 11.5 ps at sign-off, in line with the correlation above. Standard-cell leakage fell by 45% at SS and 49% at TT; the block's leakage changes less because the SRAMs' figure is fixed and, from a typical-only view, an estimate. The clock tree is untouched, so skew and insertion are the same in both layouts to 0.1 ps.

``runs/recovery_vt_mix.txt`` is the Vt-mix report of the recovered database, generated by ``make recover-vt-mix``. ``make recover-faults`` shows the stage stopping when the start layout misses a margin (a setup margin of 200 ps) and the leakage report failing on a cell with no Liberty view.

Not checked
-----------

Hold at SS and setup at TT and FF are not gated inside the stage, only by sign-off.

The correlation was later measured again on the rebuilt frozen layout with ``make recover-correlate`` (commit b3a0ce4, against sign-off's tables of the recorded run of that layout). The stage was at most 1.5 ps kinder than sign-off on setup (at 290 ps of slack) and at least 4.3 ps stricter on every endpoint under 50 ps, and at most 6.0 ps kinder on hold (3.3 ps under 50 ps), so the 8 ps margins cover the delivered layout too:

.. code-block:: text

   check         range endpoints stage worst  sign-off kinder max kinder at  endpoint
   setup           all      1701        19.7      28.9        1.5     290.5  u_out_trim.skid_pixel[6]$_DFFE_PP_/D
   setup       < 50 ps        52        19.7      28.9       -4.3      46.9  u_engine.u_forward.g_stage[4]...u_multiply.re_high[17]$_DFF_P_/D
   hold            all     15673         9.1       8.8        6.0      82.2  u_engine.u_phase_gen.shear_low[3]$_DFF_P_/D
   hold        < 50 ps     13023         9.1       8.8        3.3      47.4  u_ring.ring_out_data[20]$_DFFE_PP_/SI
