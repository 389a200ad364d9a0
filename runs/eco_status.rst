Functional ECO: tile cut short
==============================

Release 1.2 adds ``STATUS`` bit 3 as an ECO on each grade's recovered database (:doc:`../doc/specification`, section Tile cut short). The stage, ``flow/eco_status.tcl``, adds 4 flip-flops and 14 RVT gates by hand, finding every register that it reads by name, and routes again only the nets whose pins changed. The reference is the patched RTL (``eco/status_tile_cut.patch``) and its synthesized netlist. The trials below ran on release 1.0's recovered database in a scratch folder, and each signed-off result comes from ``make eco-status`` on each grade.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - What was seen
     - What followed
   * - 1
     - Setup at SS fell from +8.0 to -356.5 ps on the path from ``u_ctrl.cut_flag`` to ``u_ring.u_cut_sync.meta``, timed as a ``clk`` to ``ring_clk`` path.
     - The change got its own constraints, ``constraints/eco_status.sdc``, which each ECO mode reads after its own SDC.
   * - 2
     - The new constraints matched nothing (``pin 'u_ring.u_cut_sync.meta*/D' not found``), because the stage read them before it made the cells.
     - The stage reads them after the cells are made. Setup returned to +8.0 ps.
   * - 3
     - Taking out every filler and running filler placement again after the change put all 424,273 fillers back, but 64,328 lines of the DEF's fillers came back with another flavor.
     - The stage records every filler and puts each one back as it was, except the 105 under new cells; filler placement then only closes the gaps. Sign-off's ``frozen`` later showed that fillers are not compared at all.
   * - 4
     - Sign-off could not read the ECO netlist: ``Cannot add cell `\eco_status_address_any' because a signal with the same name was already created``.
     - New nets are named ``eco_status_net_*``.
   * - 5
     - Sign-off ``equiv`` failed: ``3 of 7608 registers' next states differ from the synthesised netlist: u_ctrl.cut_flag, u_in_pack.tile_cut, u_ring.ring_out_data[3]``, the three that read a reset. The stage had taken each register's QN as its value, but the reset synchronizers hold the inverse.
     - The stage derived the polarity of the reset synchronizers from the inverters between port and stage. ``equiv`` still failed on the same three registers.
   * - 6
     - Holding both resets by case analysis showed the D pin of every register that the change reads at 0: each register stores its next value and shows the inverse on QN, as synthesis maps every register.
     - The stage derives every polarity that way and stops where one is not constant; the gates take the inverse wherever QN gives it. ``equiv`` passed, 6 of 6, and so did ``frozen`` and ``crossings``.
   * - 7
     - The review of the changed plan asked for a leaf with no clock gate before it, a tighter bound on the crossing and a timing stop in the stage.
     - Leaves are checked back to the clock port, the crossing is bounded at 500 ps (137.9 ps used), and the stage stops on negative slack at SS or FF. The same leaves were chosen.

Results
-------

``make eco-status`` on both grades placed the 18 cells with no existing cell moved and no router violation, and its incremental global routing stored no congestion marker. Every new flip-flop sits on an ungated leaf of its clock and ahead of its nearest flip-flop in the scan chain.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - Release 1.0, 941 ps
     - Faster grade, 888 ps
   * - fillers removed under new cells
     - 105
     - 104
   * - nets routed again (stage, sign-off)
     - 52, 57
     - 53, 58
   * - ``tile_cut`` ahead of
     - ``u_in_pack.filling``, ``clknet_leaf_46_clk``
     - ``u_in_pack.count[2]``, ``clknet_leaf_28_clk``
   * - ``cut_flag`` ahead of
     - ``u_ctrl.active[1]``, ``clknet_leaf_54_clk``
     - ``u_ctrl.drain_margin[1]``, ``clknet_leaf_81_clk``
   * - synchronizer ahead of
     - ``u_ring.commit_set[47]``, ``clknet_leaf_8_ring_clk``
     - ``u_ring.u_flag_sync.meta``, ``clknet_leaf_7_ring_clk``
   * - worst setup through new cells, SS
     - +328.1 ps (crossing, against 500 ps)
     - +302.6 ps (crossing)
   * - worst hold through new cells, FF
     - +20.0 ps (``u_ctrl.active[0]`` to ``cut_flag``, shift-in)
     - +21.8 ps (``u_ring.commit_set[47]`` to ``meta``, shift-in)
   * - stage's setup at SS, before and after
     - +8.0, +8.0 ps
     - +8.0, +7.6 ps
   * - stage's hold at FF, before and after
     - +9.0, +9.0 ps
     - +5.7, +5.7 ps

Sign-off of the ECO databases, with ``--record``, against the recovered databases (runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0, recovered
     - Release 1.0, ECO
     - Faster grade, recovered
     - Faster grade, ECO
   * - setup WNS at SS, TNS
     - +11.5 ps, 0
     - +11.5 ps, 0
     - +11.1 ps, 0
     - +11.1 ps, 0
   * - hold WNS at FF
     - +8.7 ps
     - +8.7 ps
     - +7.7 ps
     - +7.7 ps
   * - global-route overflow
     - 0 (recovery routes nothing)
     - no congestion marker
     - 0 (recovery routes nothing)
     - no congestion marker
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, resized, removed, moved
     - 
     - 18, 0, 0, 0
     - 
     - 18, 0, 0, 0
   * - placed cells
     - 43,348
     - 43,366
     - 44,159
     - 44,177
   * - standard-cell area
     - 6,631.6 um2
     - 6,634.5 um2
     - 6,654.0 um2
     - 6,656.9 um2
   * - leakage at TT, sign-off workload
     - 1.0613 mW
     - 1.0613 mW
     - 1.0592 mW
     - 1.0592 mW
   * - RVT share
     - 93.9%
     - 93.9%
     - 87.3%
     - 87.3%
   * - static IR drop
     - 0.78%
     - 0.78%
     - 0.83%
     - 0.83%
   * - power at TT
     - 78.55 mW
     - 78.55 mW
     - 83.16 mW
     - 83.17 mW

Both ECO configurations ended in SIGNOFF PASS with 29 checks passed (``antenna``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and ``record`` was being written). ``frozen`` found no change to placement, pins, pin order, outline or M8, M9 and their vias, and only the four listed clock sinks added. The goals read 18 cells added (at most 36), 57 and 58 nets routed again (at most 120) and no cell moved. The mutant check caught 30 of 30 and 19 of 20 on the patched RTL, and its survivor is the one of release 1.0 (``u_engine.command_write[2]``). Sign-off counts five more nets routed again than the stage took up. The router can also move the wires of neighbouring nets, which would explain it, but the difference was not traced net by net.

The patched RTL synthesizes to 41,414 cells at 941 ps and 40,282 at 888 ps, against 40,165 and 40,888 for release 1.0's RTL, because synthesis does not change a netlist locally. That is why the change is made on the layout by hand and proved against the new netlist, not put through the flow again.

Not checked in the stage: shift mode, hold at SS and setup at FF, which sign-off times. The stage's setup at SS fell by 0.4 ps on the faster grade, where a tapped net lies on a path near the worst one; sign-off's worst path is elsewhere and did not move.
