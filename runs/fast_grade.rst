Faster speed grade
==================

The faster grade is release 1.0's block closed at 888 ps (Rubicon-ROT specification, section Speed grades). These runs built it with ``make GRADE=fast`` into ``build/fast``, from release 1.0's RTL, with the grade's settings in ``flow/grade_fast.tcl``. Slacks are in ps, setup at SS and hold at FF, and include the 28 ps and 8 ps of uncertainty and the 5% OCV derates.

Release 1.0 at 888 ps
---------------------

The first run took release 1.0's RTL and flow unchanged, with only the SDC's period at 888 ps, in a scratch checkout. Placement met the clock with ideal clocks by 15.6 ps, and the routed layout had 24.6 ps of setup and 10.3 ps of hold by the flow's timing. The pin placer had moved most pins, because it orders them by the netlist, and a new period gives a new netlist. The grade therefore repeats release 1.0's pin positions from a list generated from release 1.0's floorplan (``flow/pins_release_1_0.tcl``, ``make pin-positions``), and the scratch run's figures stand for the timing only.

First run of the grade
----------------------

Commit b429e46. Synthesis read -97.0 ps of slack by its own estimate, before any repair, with 40,896 cells. After placement, with ideal clocks but with scan flip-flops, clock gates, OCV and uncertainty, the ``clk`` group met the clock:

.. code-block:: text

   Startpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.im_low[9]$_DFF_P_
   Endpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.im_rounded[18]$_DFF_P_
                                1.2   slack (MET)
   Startpoint: u_engine.u_rotator.u_cmul.im_low[14]$_DFF_P_
   Endpoint: u_engine.u_rotator.u_cmul.im_rounded[18]$_DFF_P_
                                8.5   slack (MET)
   Startpoint: u_engine.u_inverse.g_stage[5].g_twiddle.u_twiddle.stored[1]$_DFF_P_
   Endpoint: u_engine.u_inverse.g_stage[5].g_twiddle.u_twiddle.u_multiply.re_low[24]$_DFF_P_
                               20.8   slack (MET)

The worst paths are the second half of the multipliers, the sum of the partial products and the rounding, and then the first half behind the stored twiddle coefficient, which limited release 1.0. None missed, so no RTL change was justified, and the run went on to the clock tree and routing. The tree stage read +24.8 and +10.0, global routing +14.4 and +8.0 with two gcell edges over their adjusted capacity by two tracks (all with free tracks), and detailed routing +16.8 and +7.8 with no router violation. The ECO stage had nothing to repair.

The whole sign-off passed (``signoff run signoff/rubicon_rot_fast.toml -j 8 --record``, 24 minutes, 8.4 GB at most): 28 checks, setup +21.8 ps on the pixel input path from ``s_axis_tuser`` to ``s_axis_tready``, hold +8.0 ps, power 83.49 mW, static IR drop 0.80%. The project's clock report failed it:

.. code-block:: text

   clock       sinks    min_ps   mean_ps    max_ps   skew_ps budget_ps slew_max_ps
   clk          7342     295.5     307.2     340.2      44.7      44.4       58.1
   FAIL: clk: skew 44.7 ps over the budget of 44.4 ps

Grouped by clock gate and by leaf buffer, the latest registers were all in the west: the input buffers' assembly and capture registers (327 to 330 ps, ungated) and the input unit's lanes (336 to 340 ps, behind their gates), against 295 ps at the earliest leaves. Their branch left the root through a BUFx4 at level 2, which drove a 41 um net to a BUFx8 in the west. The tree builder's own estimate of skew was 15.0 ps, so its model of that net was far kinder than the extraction. The tree now has BUFx8 and BUFx12 only.

A trial recovery on this layout, with margins of 10 ps setup and 7 ps hold, moved 8,688 cells and read the worst hold 0.2 ps lower afterwards (7.8 to 7.6 ps), although an exchange to RVT only slows a data path. That sets the hold margin's reasoning below.

Second run
----------

Commit 0010a5f, with the clock buffers changed and everything else equal. The routed tree has 24.4 ps of skew at SS, 23.9 at TT and 24.5 at FF, and its clock latency at SS fell from 307.2 to 297.5 ps on average. The flow read +18.9 and +5.7 after detailed routing, with no gcell edge over its capacity in global routing and no router violation. The same stage outputs came out byte for byte with 6 and with 8 threads.

The whole sign-off passed again with ``--record``, and its figures are the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 769 s
   PASS  power        4 of 4 items passed, 884 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1579 s
   SIGNOFF PASS rubicon_rot_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0, 941 ps
     - First run, 888 ps
     - Second run, 888 ps
   * - setup WNS, sign-off (ps)
     - +28.9
     - +21.8
     - +26.6
   * - setup TNS (ps)
     - 0
     - 0
     - 0
   * - hold WNS, sign-off (ps)
     - +8.8
     - +8.0
     - +7.7
   * - global-route overflow
     - none (2 edges at capacity)
     - none (2 edges at capacity)
     - none
   * - ``clk`` skew at SS, clock report (ps)
     - 25.5
     - 44.7 (limit 44.4)
     - 24.4
   * - placed cells
     - 43,348
     - 44,161
     - 44,159
   * - cell area, sign-off (um2)
     - 6,631.6
     - 6,630.0
     - 6,654.0
   * - RVT, LVT, SLVT
     - 74.7%, 14.6%, 10.7%
     - 67.9%, 21.5%, 10.6%
     - 68.9%, 24.5%, 6.6%
   * - power at TT, sign-off workload (mW)
     - 78.91
     - 83.49
     - 83.41
   * - static IR drop
     - 0.78%
     - 0.80%
     - 0.84% (5.9 mV)
   * - line latency (cycles)
     - 169
     - 169
     - 169

The line latency and tile period are those of the unchanged RTL, 169 and 12,612 cycles. Power rises by 6%, in line with the clock, and the SRAMs' 4.24 mW each at one access per cycle.

The groups that the first placement watched stand as follows on the second run's frozen layout, read in OpenROAD at SS from the final DEF with the flow's own extraction (``build/fast/final.spef``), which reads the twiddle multipliers 6 ps lower than sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Group
     - Worst setup (ps)
     - Path
   * - twiddle multipliers
     - 20.8
     - forward stage 4, ``stored[25]`` to ``u_multiply.re_high[21]``
   * - rotator multiplier
     - 22.6
     - ``u_phase_gen.u_rom.cosine[3]`` to ``u_rotator.u_cmul.im_low[24]``
   * - pixel inputs
     - 44.0
     - ``s_axis_tvalid`` to the flip-flop of ``s_axis_tready``
   * - ``rst_n`` bound
     - 83.9
     - ``rst_n`` to ``u_clk_reset.meta``
   * - SRAM address and data in
     - 133.6
     - ``u_result_west`` to the chip enable of ``u_buf_in_a.u_sram_hi``
   * - SRAM read capture
     - 160.9
     - ``u_buf_in_a.select_q`` to ``u_buf_in_a.capture[124]``
   * - pixel outputs
     - 205.6
     - ``m_axis_tvalid``
   * - buffers to engine, engine to buffers
     - 274.7, 287.8
     - the long-wire registers ``u_read_*`` and ``u_result_*``
   * - line commands
     - 372.9
     - ``u_command_*``

Recovery of the grade
---------------------

The recovery's margins were set from the grade's own frozen layout. ``make recover-correlate GRADE=fast`` dumps the stage's slack at every endpoint under 300 ps of setup at SS and under 100 ps of hold at FF, and ``scripts/slack_correlation.py`` sets it against sign-off's table of the same layout:

.. code-block:: text

   check         range endpoints stage worst  sign-off kinder max kinder at  endpoint
   setup           all      2295        18.9      26.6        6.6     239.1  u_out_trim.skid_pixel[8]$_DFFE_PP_/D
   setup       < 50 ps       157        18.9      26.6       -2.2      40.6  u_engine.u_phase_gen.shear_low[18]$_DFF_P_/D
   hold            all     15739         5.8       7.7        9.1      84.9  u_engine.u_inverse.g_stage[5]...u_multiply.re_high[3]$_DFF_P_/D
   hold        < 50 ps     13063         5.8       7.7        6.9      32.5  u_in_pack.beat_pixel[0]$_DFF_P_/D

The stage was at most 6.6 ps kinder than sign-off on setup, and stricter on every endpoint under 50 ps, so the setup margin is 8 ps. On hold it was up to 9.1 ps kinder, but the start layout reads only 5.8 ps at the stage, and an exchange to RVT slows data paths. The hold margin is therefore 5 ps, under the start layout's own figure, and guards against the small losses through slew that the trial on the first layout showed. On the first layout, the same comparison had given 8.9 ps (setup, on the ``rst_n`` bound) and 9.0 ps (hold).

``make recover GRADE=fast`` then moved 8,114 of 13,718 candidates to RVT in 13,503 timing trials, left 467 cells of the clock network alone, and took nothing back for shift mode. The stage read 18.9 to 8.0 ps of setup and 5.7 ps of hold before and after. Its classes:

.. code-block:: text

                               before                              after
   class               cells       RVT     LVT    SLVT     moved       RVT     LVT    SLVT
   delay_line           3008      3005       3       0         2      3007       1       0
   buffer_transport     1430      1425       1       4         0      1425       1       4
   long_wire             984       920      37      27        59       979       0       5
   other               38737     25076   10777    2884      8053     33129    3667    1941

The whole sign-off of the recovered layout (``signoff run signoff/rubicon_rot_fast_recovery.toml -j 8 --record``) passed all 29 checks, ``frozen`` among them with logic, placement, clock tree, pins, pin order, outline and every layer held against the frozen layout, and the leakage goal below the frozen layout's figure:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 272 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rubicon_rot_fast-recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - Recovered (delivered)
   * - setup WNS at SS, sign-off (ps)
     - +26.6
     - +11.1
   * - hold WNS at FF, sign-off (ps)
     - +7.7
     - +7.7
   * - RVT, LVT, SLVT of 44,159 cells
     - 68.9%, 24.5%, 6.6%
     - 87.3%, 8.3%, 4.4%
   * - leakage at TT, sign-off workload (mW)
     - 1.073
     - 1.059
   * - standard-cell leakage at SS and TT, fixed activity (mW)
     - 0.268, 0.0335
     - 0.189, 0.0231
   * - power at TT, sign-off workload (mW)
     - 83.41
     - 83.16
   * - static IR drop
     - 0.84% (5.9 mV)
     - 0.83% (5.8 mV)

The stage's 8.0 ps of setup read 11.1 ps at sign-off, and its 5.7 ps of hold read 7.7 ps, both on the safe side of the correlation. Standard-cell leakage fell by 30% at SS and 31% at TT, less than release 1.0's 45% and 49%, because at 888 ps fewer cells have the slack to be slower: 5,604 candidates were refused. ``runs/fast_recovery_vt_mix.txt`` is the Vt-mix report of the recovered database. The project's own checks passed on it: the LEF and Liberty checks of its views, the four-state check and the scan shift of its netlist (16 chains of 489, 490 and 262 flip-flops, with 639 buffers and 124 inverters between them), and ``clk`` skew of 24.4, 23.9 and 24.5 ps at SS, TT and FF against 44.4 ps.

Not checked here
----------------

The scratch run at 888 ps was not signed off. Hold at SS and setup at TT and FF are gated inside the recovery only by sign-off, as in release 1.0. The release run's record repeats every figure above from a clean checkout.
