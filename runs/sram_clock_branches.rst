SRAM clock branches of the base
===============================

Release 2.1 moves the four ``BUFx12`` buffers that carry the SRAM clock branches of the low-power base (:doc:`../doc/specification`, section Low-power base). In release 2.0 the clock tree stage set each beside its branch's driver (the setting ``sram_clock_buffer_at driver``). The branches hang four levels above the leaves that clock most of each buffer's registers, which in the faster grade is the root net ``clknet_0_clk`` for all four, so all four and the root buffer ``clkbuf_0_clk`` stood within 1 um of (158, 35) um. In the release 1.0 grade ``int_1``'s abutted the root buffer and ``in_a``'s and ``in_b``'s abutted each other at (118, 43) um. Branch nets, levels, gates and the gates' places are unchanged in release 2.1. Only the buffers' places differ, so the clock structure of the plan stands and no new design review was needed.

Both grades were laid out again from the placed database of release 2.0, which is unchanged (same RTL, constraints, floorplan, pins, power grid and scan). Every stage from the clock tree on ran again: routing, repair, fill, threshold-voltage recovery and the spare stage.

Causes
------

The static IR drop of release 2.0 (1.08% and 1.29%, against 0.78% and 0.83% in release 1.4) peaked on the rails of these buffers. The worst VSS node of the release 1.0 grade (7.5 mV) was the pin of ``u_buf_int_1_sram_clkbuf1822`` beside ``clkbuf_0_clk``, and the worst VDD node of the faster grade (9.0 mV) the pin of ``u_buf_int_2_sram_clkbuf1974`` at (158.9, 35.4) um (run record "Low-power base", section Sign-off). Each of these buffers draws about seventy times the power of a flip-flop.

The hold buffers on SRAM inputs came from the same placement. ``make clock-report`` now also counts SRAM inputs behind a buffer of hold repair. On release 2.0's spare DEFs it found 3 SRAM input nets driven by one in the faster grade (``wd_in[18]`` of both SRAMs of ``INT_2`` and ``wd_in[100]`` of both, one buffer driving the two), and far more inputs with one on the buffers and inverters before them: 202 pins on 154 nets in the release 1.0 grade and 210 on 106 in the faster grade. All of them were inserted by the clock tree stage's hold repair, which times on placement estimates. With the buffer beside the driver, the whole wire of up to 210 um from the root to the channel lay behind one buffer, and the estimate of that undivided wire clocked the SRAMs late. At FF the estimate put the faster grade's SRAMs 27.6 ps behind their registers on average and ``INT_2``'s 55.9 ps behind, where the routed layout has them 38.9 ps and 30.6 ps ahead. The release 1.0 grade, whose branches lie lower in the tree, was estimated 0.9 ps ahead on average (``INT_2`` 27.9 ps behind), so its hold buffers stood one gate further back and none drove an SRAM pin.

The routed faster grade of release 2.0 was not timed again with the three buffers removed. Read from its FF hold paths (the flow's timer on the spare database and its SPEF), the three endpoints had +34.2, +30.8 and +34.7 ps with the buffers, whose own delays were 21.0, 27.6 and 21.2 ps. Without them the slack would have been about +13, +3 and +13 ps. This is an estimate from the path reports, not a timing of the edited layout.

Trials
------

``flow/cts.tcl`` now takes a fraction for ``sram_clock_buffer_at``. The buffer then stands that fraction of the way from the branch's driver to the mean of its loads, the two gates in the channel. A point over a macro or its halo moves along x to that macro's edge on the driver's side. Each trial ran the clock tree stage and global routing from release 2.0's placed database of the grade, on 4 threads. The clock report below was made on the clock tree stage's DEF, so its latencies are placement estimates, whose skew is about three times the routed one in every arrangement. The hold-buffer figures are SRAM input nets driven by one and, after the slash, nets with one on the buffers and inverters before them.

.. list-table:: Release 1.0 grade, 941 ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Place of the buffers
     - skew SS, estimate
     - SRAM lead SS / FF
     - least lead of one buffer's SRAMs, FF
     - SRAM nets with hold buffers
     - setup SS after global route
     - hold FF after global route
   * - beside the driver (release 2.0)
     - 77.8 ps
     - 49.8 / 0.9 ps
     - -27.9 ps (``INT_2``)
     - 0 / 152
     - +16.5 ps
     - +9.9 ps
   * - 0.3 of the way
     - 92.7 ps
     - 57.2 / 10.5 ps
     - -5.0 ps (``INT_2``)
     - 0 / 0
     - +20.9 ps
     - +9.8 ps
   * - 0.5 of the way
     - 115.0 ps
     - 65.5 / 20.8 ps
     - +19.5 ps (``INT_2``)
     - 0 / 0
     - +21.7 ps
     - +9.6 ps
   * - 0.7 of the way
     - 130.2 ps
     - 66.2 / 23.2 ps
     - +23.4 ps (``INT_2``)
     - 0 / 0
     - +18.7 ps
     - +9.2 ps

.. list-table:: Faster grade, 888 ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Place of the buffers
     - skew SS, estimate
     - SRAM lead SS / FF
     - least lead of one buffer's SRAMs, FF
     - SRAM nets with hold buffers
     - setup SS after global route
     - hold FF after global route
   * - beside the driver (release 2.0)
     - 75.9 ps
     - 34.8 / -27.6 ps
     - -55.9 ps (``INT_2``)
     - 3 / 106
     - +18.5 ps
     - +10.4 ps
   * - 0.3 of the way
     - 76.2 ps
     - 82.6 / 17.8 ps
     - +12.5 ps (``IN_A``)
     - 36 / 36
     - +16.0 ps
     - +9.7 ps
   * - 0.5 of the way
     - 76.9 ps
     - 111.3 / 45.7 ps
     - +43.8 ps (``IN_A``)
     - 0 / 0
     - +16.5 ps
     - +9.5 ps
   * - 0.7 of the way
     - 77.4 ps
     - 123.6 / 59.6 ps
     - +62.0 ps (``INT_2``)
     - 0 / 0
     - +14.2 ps
     - +9.5 ps

Halfway was kept for both grades (``flow/grade_lp.tcl``). It is the point at which one buffer splits a wire into the two halves with the least delay, and of the fractions tried it is the smallest at which no SRAM input of either grade drew a hold buffer. Further out, the wire that stays on the branch net loads the registers under it: the release 1.0 grade's estimated skew rose from 115.0 to 130.2 ps and the faster grade's setup after global routing fell to +14.2 ps. At 0.3 the faster grade drew hold buffers onto 36 SRAM input nets, because ``IN_A``'s SRAMs were estimated only 12.5 ps ahead of their registers. The halfway layouts of both grades were routed before the full runs, and the routed figures were those of the table below.

The buffers now stand at (74.3, 63.5), (97.3, 63.5), (215.3, 68.9) and (284.5, 60.8) um in the release 1.0 grade, and at (97.3, 59.1), (116.4, 59.1), (220.3, 59.1) and (241.7, 59.1) um in the faster grade (``IN_A``, ``IN_B``, ``INT_1``, ``INT_2``; from the spare DEFs). The halfway point of ``IN_B`` in the release 1.0 grade and that of ``IN_A`` in the faster grade fell on ``IN_B``'s high SRAM and were moved to that macro's east edge. The two buffers that share a branch net stand 23 um apart in the release 1.0 grade and 19 um apart in the faster grade. The picture of each grade (``make lp_image``) rings the gates in white, the branch buffers in yellow and the root buffer in cyan.

.. image:: ../doc/images/gates_lp.png
   :width: 900

.. image:: ../doc/images/gates_lp_fast.png
   :width: 900

Result
------

Both grades were laid out and signed off in full runs with ``--record`` (logs of ``make lp-signoff-grade GRADE=lp SIGNOFF_FLAGS=--record`` and of ``GRADE=lp_fast``), which wrote their rows into ``runs/signoff.csv``. Release 2.0's figures are those of its release run (run record "Release 2.0"). The clock figures are ``make clock-report`` on each grade's spare database, and the IR figures are ``make lp-ir`` (``runs/lp_ir_worst.txt``, ``runs/lp_fast_ir_worst.txt``).

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rubicon_rot_lp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 grade: release 2.0, release 2.1
     - Faster grade: release 2.0, release 2.1
   * - ``clk`` skew SS / TT / FF (limits 47.0 and 44.4 ps)
     - 26.1 / 17.9 / 13.8 ps, 33.8 / 25.3 / 22.1 ps
     - 19.2 / 16.5 / 17.2 ps, 19.9 / 16.6 / 16.6 ps
   * - sign-off ``clock_skew``
     - not kept, 35.4 ps
     - not kept, 20.6 ps
   * - SRAM lead on the registers SS / TT / FF
     - 73.3 / 48.5 / 33.5 ps, 79.6 / 54.0 / 38.8 ps
     - 94.9 / 59.8 / 38.9 ps, 115.2 / 78.4 / 56.8 ps
   * - least lead of one buffer's SRAMs at FF
     - 22.3 ps (``INT_2``), 34.3 ps (``INT_2``)
     - 30.6 ps (``INT_2``), 52.9 ps (``INT_2``)
   * - SRAM input nets driven by a hold buffer
     - 0, 0
     - 3, 0
   * - SRAM inputs with a hold buffer before them
     - 202 pins on 154 nets, 0
     - 210 pins on 106 nets, 0
   * - setup WNS SS func / shift
     - +11.5 / +355.5 ps, +9.7 / +355.4 ps
     - +10.2 / +347.4 ps, +10.3 / +349.3 ps
   * - hold WNS FF (both modes)
     - +9.4 ps, +9.5 ps
     - +9.7 ps, +9.7 ps
   * - static IR drop
     - 1.08% (7.5 mV), 0.75% (5.24 mV)
     - 1.29% (9.0 mV), 0.78% (5.48 mV)
   * - worst node
     - VSS at ``u_buf_int_1_sram_clkbuf1822`` beside the root, VDD at (50.2, 86.7) um by ``u_buf_in_b``'s registers on the north edge
     - VDD at ``u_buf_int_2_sram_clkbuf1974`` at the root, VDD at the leaf buffer ``clkbuf_leaf_100__08654_`` at (192.6, 50.0) um
   * - power at TT
     - 58.60 mW, 58.59 mW
     - 62.34 mW, 62.17 mW
   * - clock network, of it the SRAM gates
     - 3.79, 0.033 mW; 3.77, 0.028 mW
     - 4.25, 0.040 mW; 4.22, 0.032 mW
   * - sequential, combinational
     - 10.32, 8.29 mW; 10.33, 8.29 mW
     - 10.98, 8.81 mW; 10.98, 8.66 mW
   * - SRAM pins, SRAM leakage, constant
     - 3.17, 1.03, 32.00 mW; 3.17, 1.03, 32.00 mW
     - 3.36, 1.03, 33.92 mW; 3.36, 1.03, 33.92 mW
   * - leakage
     - 1.054 mW, 1.053 mW
     - 1.062 mW, 1.056 mW
   * - Vt RVT / LVT / SLVT
     - 91.2 / 5.4 / 3.4%, 92.0 / 4.8 / 3.2%
     - 88.0 / 7.2 / 4.8%, 91.1 / 5.4 / 3.5%
   * - cells placed
     - 45,456, 45,495
     - 44,736, 44,726
   * - spares, reach
     - 64 clusters, 768 cells, 22.1 um; the same, 22.1 um
     - 64 clusters, 768 cells, 21.6 um; the same, 21.5 um
   * - line latency, tile period
     - 169, 12,612 cycles; the same
     - 169, 12,612 cycles; the same

Every own check of both grades passed in these runs: latency, four-state on the RTL and both netlists, the 16 chains (7,613 scan flip-flops, 128 spare flip-flops off the chains) with the scan shift simulation, the spare check with its planted faults, the abstract against its DEF and against release 1.0's, the Liberty check (every arc within 0.96 and 1.29 ps of flat timing), and the equivalence of the spare netlist with the RTL (EQUIVALENT). Both runs ended with exit 0.

What limits each grade is unchanged in kind. Setup at SS is set by the pixel input ``s_axis_tvalid`` into ``u_in_pack.s_axis_tready`` under the 425 ps input budget (+9.7 and +10.2 ps), followed by FFT paths of the engine within 1.5 ps. Hold at FF is set by register-to-register paths at the flow's 10 ps hold margin (+9.5 and +9.7 ps).

The drop of both grades is back at release 1.4's level, and no clock buffer holds the worst node. The root buffer of the release 1.0 grade still has the third worst VSS node (4.64 mV, 0.02 mV from the worst). In the faster grade ``INT_1``'s branch buffer has the 116th worst VDD node and ``IN_B``'s the fifth worst VSS node.

The cost is skew in the release 1.0 grade, where three of the branches hang below the root. Half of each wire to the channel now loads the branch net. The latest registers at SS are those under ``INT_2``'s branch net ``clknet_1_1_0_clk`` (``u_buf_int_2.lane_sample``, ``u_read_east``, ``u_read_engine``), found with the flow's timer on the spare database and its SPEF. The clock report puts the latest register at 314.2 ps against a mean of 287.5 ps, and skew at SS rose from 26.1 to 33.8 ps (sign-off 35.4 ps), within the limit of 47.0 ps. The lead of the SRAMs on their registers grew by 6 ps at SS in the release 1.0 grade and by 20 ps in the faster grade. Lead takes time from the paths into the SRAMs. The least setup slack of an SRAM input at SS, read with ``report_checks -to`` on the SRAMs' input pins in the flow's timer (spare database and its SPEF), is +139.4 ps in the release 1.0 grade (``IN_A``'s ``ce_in``) and +48.1 ps in the faster grade (``IN_B``'s ``wd_in[35]``), against +7.9 and +3.8 ps for the worst path of each grade in that timer.
