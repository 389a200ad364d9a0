Worst paths of the frozen layout
================================

The paths below are those of sign-off's own timing reports (``build/signoff/rubicon_rot/timing/MODE/CORNER``) from the whole sign-off of the frozen layout rebuilt on commit d15be6e, with the translation registers narrowed (``signoff run signoff/rubicon_rot.toml -j 8 --record``). Sign-off lists the five worst paths of each path group. Slacks are in ps.

Setup at SS, func mode
----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 40 8 20

   * - Start
     - End
     - Slack
     - Dominated by
   * - ``u_engine.u_inverse.g_stage[5]...u_twiddle.stored[20]``
     - ``...u_twiddle.u_multiply.im_low[20]``
     - 28.9
     - twiddle multiplier
   * - ``u_engine.u_inverse.g_stage[3]...u_twiddle.stored[11]``
     - ``...u_twiddle.u_multiply.re_high[23]``
     - 29.6
     - twiddle multiplier
   * - ``u_engine.u_inverse.g_stage[3]...u_twiddle.stored[22]``
     - ``...u_twiddle.u_multiply.im_low[24]``
     - 29.9
     - twiddle multiplier
   * - ``u_engine.u_forward.g_stage[4]...u_twiddle.stored[9]``
     - ``...u_twiddle.u_multiply.im_high[23]``
     - 30.4
     - twiddle multiplier
   * - ``u_engine.u_forward.g_stage[2]...u_twiddle.stored[25]``
     - ``...u_twiddle.u_multiply.im_high[21]``
     - 30.7
     - twiddle multiplier

All five run from a stored twiddle coefficient through the first half of a transform stage's complex multiply. The coefficient bit fans out to 21 to 41 partial-product gates, which costs 90 to 150 ps, and a carry-save tree of about 14 levels of ``XOR2``, ``MAJ`` and ``AO`` gates follows. Launch and capture clocks sit on leaves of the same gated branch and differ by under 10 ps, so skew plays no part. The worst path from sign-off's report, cut to its data part:

.. code-block:: text

   0.3277 ^ u_engine.u_inverse.g_stage[5].g_twiddle.u_twiddle.stored[20]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   0.4028 v .../stored[20]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
   0.5261 v _46884_/Y (AO33x2_ASAP7_75t_SL)          fanout 41, 26.7 fF
   0.6309 v _47226_/Y (AO332x1_ASAP7_75t_R)
   ...      (MAJx2, XOR2x1 and AO gates)
   1.1721 ^ ...u_multiply.im_low[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.2009   data required time
   0.0289   slack (MET)

The next groups are far from the limit: the SRAM read captures and the rotator's multiplier are not among the five worst, the ``rst_n`` synchronizer input has 118.6 ps under its maximum delay, the commit-set crossing 708.8 ps, and the ring ports 1,525.6 ps.

Hold at FF, func mode
---------------------

.. list-table::
   :header-rows: 1
   :widths: 32 40 8 20

   * - Start
     - End
     - Slack
     - Dominated by
   * - ``u_engine.u_forward.g_stage[4]...u_multiply.out_im[0]``
     - ``...u_multiply.out_im[8]`` (``SI``)
     - 8.8
     - clock skew
   * - ``u_engine.u_inverse.g_stage[5]...u_twiddle.stored[26]``
     - ``...u_twiddle.stored[25]`` (``SI``)
     - 10.4
     - clock skew
   * - ``u_engine.u_forward.g_stage[6].u_stage.out_im[15]``
     - ``...u_stage.out_im[12]`` (``SI``)
     - 10.7
     - clock skew
   * - ``u_engine.u_forward.g_stage[3].u_stage.out_im[1]``
     - ``u_engine.u_forward.g_stage[4].u_stage.u_line.taps[0][20]`` (``SI``)
     - 10.8
     - clock skew
   * - ``u_buf_in_a.assembly[6][7]``
     - ``u_in_pack.g_lane[6].lane_pixel[5]`` (``SI``)
     - 11.0
     - clock skew

Every one is a scan connection, from one flip-flop's ``QN`` straight to its neighbour's ``SI``, which the timer checks in func mode too. The capture flip-flop hangs on another leaf buffer of the tree, 24 ps later than the launch one in the worst path, and the data path is a single wire of 28 ps. The ``ring_clk`` group's worst hold is 12.4 ps, also on scan connections of the ring node.

Shift mode
----------

In shift mode both clocks run at 10 ns. The worst setup paths are the port budgets, with 5,525.6 ps (``ring_out_valid``) and 5,545.8 ps (``s_axis_tuser`` to ``s_axis_tready``) to spare, and the ``rst_n`` synchronizer input has 5,602.6 ps under its maximum delay. Hold in shift mode is the same set of scan connections as in func mode, with the same 8.8 ps at FF.

What limits the clock
---------------------

The clock is limited by the first half of the twiddle multipliers, and the layout adds no long wire or skew to it: the same paths lead at synthesis and after routing. What would be tried next, in this order, is to copy the stored coefficient register so that no copy drives more than about ten partial-product gates, since that fan-out now costs 90 to 150 ps, and then to move the multiplier's register split so that its first half ends a few carry-save levels earlier. Both are RTL changes, and neither was tried. Hold is limited by scan connections between leaf buffers; stitching the chains in the order of the clock leaves would take that away. The recovery keeps 8 ps of setup and hold as read by its own timing, which sits 9 ps below sign-off on the worst setup path of this layout (19.7 ps against 28.9 ps) and within 1 ps on the worst hold path (9.1 ps against 8.8 ps).

Faster grade
------------

The paths below are from the whole sign-off of the faster grade's frozen layout at 888 ps (``signoff run signoff/rubicon_rot_fast.toml -j 8 --record`` on commit 0010a5f, run record "Faster speed grade").

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 8 10

   * - Check
     - Start
     - End
     - Slack
     - Dominated by
   * - setup, SS
     - ``u_engine.u_forward.g_stage[2]...u_twiddle.stored[2]``
     - ``...u_twiddle.u_multiply.re_low[22]``
     - 26.6
     - twiddle multiplier
   * - setup, SS
     - ``u_engine.u_forward.g_stage[4]...u_twiddle.stored[25]``
     - ``...u_twiddle.u_multiply.re_high[21]``
     - 26.7
     - twiddle multiplier
   * - setup, SS
     - ``u_engine.u_forward.g_stage[2]...u_twiddle.stored[2]``
     - ``...u_twiddle.u_multiply.re_low[21]``
     - 27.0
     - twiddle multiplier
   * - setup, SS
     - ``u_engine.u_forward.g_stage[2]...u_twiddle.stored[2]``
     - ``...u_twiddle.u_multiply.re_low[19]``
     - 27.4
     - twiddle multiplier
   * - setup, SS
     - ``u_engine.u_forward.g_stage[4]...u_twiddle.stored[0]``
     - ``...u_twiddle.u_multiply.re_low[18]``
     - 28.2
     - twiddle multiplier
   * - hold, FF
     - ``u_command_engine.stage[2][16]``
     - ``u_engine.u_phase_gen.trans[0]`` (``SI``)
     - 7.7
     - clock skew across the engine's gate
   * - hold, FF
     - ``u_engine.u_forward.g_stage[2].u_stage.out_re[12]``
     - ``...u_stage.out_re[14]`` (``SI``)
     - 9.7
     - clock skew
   * - hold, FF
     - ``u_command_engine.stage[2][29]``
     - ``u_engine.u_inverse.g_stage[5]...u_multiply.im_low[8]`` (``SI``)
     - 9.9
     - clock skew across the engine's gate

Setup is limited by the same first half of the twiddle multipliers as in release 1.0, now in forward stages 2 and 4. The coefficient's fan-out now runs through a small tree in SLVT (an inverter, an ``AND2`` and an ``AO21x2`` to an ``AND2x2`` with 16 loads), which the worst path leaves 129 ps after the flip-flop's output, where release 1.0 drove 41 loads from one ``AO33x2`` in 123 ps. The carry-save tree that follows has 16 levels and takes 599 ps. On the first layout of the grade the worst setup path was the pixel input ``s_axis_tuser`` to the flip-flop of ``s_axis_tready`` (21.8 ps), whose 425 ps of input delay leaves 435 ps inside the block; after the clock tree was rebuilt it is no longer among the five worst. The ``rst_n`` synchronizer input has 74.6 ps under its bound of 888 ps, against 118.6 ps at 941 ps.

Hold is limited by scan connections again. The two worst launch from the ungated part of the tree (the line commands arriving at the engine) and capture behind the engine's clock gate, 20 ps later. In shift mode the worst setup paths are the reset bounds, with 5,588 ps to spare.

What would be tried next for a faster clock is the same as for release 1.0: copies of the stored coefficient register, each driving about ten partial-product gates, and a register split of the multiplier a few carry-save levels earlier, within the 7 cycles left of the line-latency budget.
