Release 2.3
===========

Release 2.3 is commit 28eb999: release 2.2's layout of both grades of the low-power base with SDC views that read with the Liberty of any one corner, read back at SS, TT and FF, and a report of when the commit request reaches the ``clk`` domain. RTL, constraints, synthesis, floorplan, layout and every other view are release 2.2's.

What changed
------------

The router's timer writes each ``set_driving_cell`` of a view with ``-library`` and the name of the first Liberty library it read that holds the cell, which is the SS one (``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``). OpenSTA started clean with the delivered netlist and the kit's TT Liberty stops reading release 2.2's functional view at its first driving cell (line 619 of 704), and the ports' driving cells and every line after them are lost; the read-back of release 2.2 read the views with the SS Liberty alone, so it passed. Read at TT by the new read-back, release 2.2's functional view of the 941 ps grade fails:

.. code-block:: text

   FAIL: the timer exited with 1
   FAIL: the timer stopped before 'readback: read'
   FAIL: while reading the view: Error 115: rubicon_rot_func.sdc line 619, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.
   FAIL: no clock clk in the view

``scripts/sdc_view.py`` (commit 1688ec3) now names each driving cell without the library and fails if a driving cell is not in the form it expects. ``make sdc-readback`` reads each view with the Liberty of SS, TT and FF in turn, and ``make sdc-readback-fault`` adds a seventh fault, the driving cells bound to the SS library again and read at FF, which fails with the same error.

``make commit-window`` (in ``make lp-view-checks``) reports, at SS, TT and FF, the figures from which the interface's rule for the TUSER beat that takes a commit follows (:doc:`../doc/interface`, section Commit handshake, corrected in commit 9bec514). On a copy of the view without the crossing's hold exception it stops with ``the hold exception on u_ctrl.u_commit_sync.meta$_DFF_P_/D was found 0 times``.

Release run
-----------

``make signoff`` ran on a clean clone of 28eb999 beside the locked limits, with ``build`` linked to an empty folder, from 07:59:58 to 08:29:39 (29 minutes 41 seconds), on 15 cores and 47 GB of memory with nothing else running, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS rubicon_rot_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_lp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 0 (sign-off, own checks) of rubicon_rot_lp
   0 0 (sign-off, own checks) of rubicon_rot_lp_fast
   0 (both grades of the low-power base)

``lock`` (3 items) and ``record`` (16 items) passed in both. Against the build of release 2.2's release run, the synthesized netlists, the spare DEFs and netlists and every hand-off view but the SDC views are byte for byte the same in both grades; the GDS differ only in the dates of the library and of its 210 structures, and KLayout's layout comparison finds their geometry and hierarchy identical. Sign-off's 91 figures of each grade are release 2.2's but the RTL simulation time. The figures of release 2.2's run record therefore stand for release 2.3.

The read-back of the new views, as the run printed it (941 ps grade, the faster grade the same with ``clk 888.0 ps``; the shift lines at TT and FF as at SS):

.. code-block:: text

   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_func.sdc on build/lp/handoff_lp/rubicon_rot.v at SS: read without a message, clocks clk 941.0 ps, ring_clk 4000.0 ps; no unconstrained endpoint; 128 register clock pins unclocked, each on a net that a tie cell drives
   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_func.sdc on build/lp/handoff_lp/rubicon_rot.v at TT: (the same)
   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_func.sdc on build/lp/handoff_lp/rubicon_rot.v at FF: (the same)
   PASS sdc-readback: build/lp/handoff_lp/rubicon_rot_shift.sdc on build/lp/handoff_lp/rubicon_rot.v at SS: read without a message, clocks clk 10000.0 ps, ring_clk 10000.0 ps; 10716 endpoints untimed by this timer behind clock gates whose test enable is held at 1, none once only the gates' test enables are at 0; 128 register clock pins unclocked, each on a net that a tie cell drives
   PASS sdc-readback-fault: fails on a pin the netlist lacks, an output without delays (both modes), the period as a variable, ring_clk left out, the joined source files and driving cells bound to the SS library read at FF

Every other own check printed the lines of release 2.2's run, the equivalence checker's verdict EQUIVALENT for both grades among them.

Commit window
-------------

``make commit-window`` in this run, in ps. The clock arrivals are early..late, with the block's OCV derates; the request's arrival at the first stage is counted from the ``ring_clk`` edge at the port. The early window is the negated hold slack of the first stage against the request, with the crossing's hold exception taken out and no hold uncertainty: a ``clk`` edge up to that long before the ``ring_clk`` edge at the ports can still take the new value or go metastable, and a negative window means that the ``clk`` edge must come that long after it. The bound margin is the first stage's earliest clock arrival less the request flip-flop's latest; when it is not negative, the crossing's bound of one ``clk`` period, counted from the request flip-flop's clock pin, brings the request to the first stage before the second ``clk`` edge after the ``ring_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 10 11

   * - Grade, corner
     - ``ring_clk`` at the request flip-flop
     - ``clk`` at the first stage
     - request at the first stage
     - early window
     - bound margin
   * - 941 ps, SS
     - 177.9..202.5
     - 269.6..312.7
     - 288.1..331.8
     - 8.7
     - 67.1
   * - 941 ps, TT
     - 128.6..146.3
     - 188.4..218.1
     - 200.4..230.7
     - 6.5
     - 42.1
   * - 941 ps, FF
     - 99.7..113.3
     - 142.3..164.6
     - 150.3..172.8
     - 7.0
     - 29.0
   * - 888 ps, SS
     - 221.7..253.2
     - 283.6..325.3
     - 338.9..391.1
     - -29.7
     - 30.4
   * - 888 ps, TT
     - 159.8..182.1
     - 197.7..226.3
     - 236.3..272.1
     - -21.0
     - 15.6
   * - 888 ps, FF
     - 123.7..140.8
     - 149.3..170.4
     - 177.5..204.0
     - -13.8
     - 8.5

So, counting edges at the ports, a TUSER beat accepted at the first ``clk`` edge after the ``ring_clk`` edge that raises the request can take the commit and one accepted from the second on takes it, in both grades at every corner; in the 941 ps grade a beat accepted at a ``clk`` edge up to 8.7 ps before the ``ring_clk`` edge can take it too. The figures hold for this layout only; a new layout needs the report again.

CI
--

``.ci/run`` ran on a clean clone of 28eb999 with an empty HOME and nothing else running, from 08:30:12 to 08:37:27 (7 minutes 15 seconds), and ended with exit 0.
