Power grid on M8 and M9
=======================

The plan gives the block's power to straps on M8 and M9, joined to the M1 and M2 rails by via stacks. The first grid had M9 pairs only. It also closed M3, M5 and M7 under every M9 strap, and its worst drop at placement was 2.94%, close to the limit of 3%. This run rebuilt the grid with M8 and narrower stacks. Both grids were taken from the same floorplan and netlist through every stage up to detailed routing, with the stage scripts as they are now, and the new one on to the GDS and a partial sign-off.

Grid
----

The rails on M1 and M2 follow the rows. M9 straps of 1.6 um stand in pairs 1.0 um apart, so a pair is 4.2 um wide. There is a pair in each ring strip, over each SRAM and in each buffer channel. Over the middle rows the pairs are spread evenly, at most 14.4 um apart, and the outer two stand one strap spacing inside the row ends. That gives 13 middle pairs 14.17 um apart and 27 pairs in all. The pairs alternate in order (VSS VDD, VDD VSS, and so on), so each pair faces its neighbour with a strap of the same net. Along a rail, straps of its own net are therefore 14.17 - 2.6 and 14.17 + 2.6 um apart in turn.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Part
     - Size
     - Connection
   * - rails, M1 and M2
     - 0.018 um
     - to each other along their length
   * - M9 straps
     - 1.6 um, 54 straps
     - block pins of VDD and VSS
   * - via stacks, M2 to M9
     - 4 cuts at 0.114 um, 0.37 um wide
     - at every crossing of a rail with a strap of its net
   * - SRAM macro grid, M4 to M9
     - 4 cuts at 0.114 um
     - at every crossing of an SRAM supply pin with a strap of its net
   * - M8 bridges
     - 1.6 um, 17 rows at 5.4 um, 442 pieces
     - over the stacks of the two facing straps that they join

The M8 straps, called bridges here, each run only between two facing M9 straps of one net and end at their outer edges. No stack of the other net stands there to be cut. A bridge reaches M9 through the V8 cuts of the stacks under it. The bridges join the M9 straps of a net in twos only, so the block must be fed along every M9 pin, as sign-off does by default.

Causes and fixes
----------------

M8 runs parallel to the rails. A full M8 strap lies over rails of the other net, whose stacks to M9 can't pass it. The grid generator stops with ``[ERROR PDN-0179] Unable to repair all channels``, and it does the same when M8 shapes are drawn before it runs. The bridges are therefore drawn after it. The first version left 80 router markers on M8 (``Metal Spacing`` and ``Min Step``), where a bridge edge passed within 0.04 um of an SRAM stack pad. An edge that would cut a pad or pass it that closely is now moved out over the whole pad, which makes some bridges up to 1.73 um wide.

The old stacks were as wide as their strap (14 cuts), so M3, M5 and M7 were closed over 44 x 1.6 = 70.4 um of the 368 um width. Their M7 pads, 1.514 um across a vertical layer, also broke ``M7.W.2`` (at most 0.64 um) in sign-off's drc, as the record First route to GDS reports in its section Sign-off. Four cuts in the middle of each strap make pads of 0.37 um and close 54 x 0.37 = 20.2 um. The single V5 cut that the ASAP7 via rule allows in each stack is unchanged, and the cut pitch stays 0.114 um at every level.

``add_pdn_stripe -offset`` places the centre line of the first strap, not its edge. The old pairs therefore stood 0.8 um west of their intended places, and the straps of the first middle pair stood 7 and 10 um inside the row ends. The rails between it and the SRAM halo were fed from one side only, and both the drop estimate at placement and sign-off's own ir on the routed layout found the worst VDD node there. Pairs placed flush with the row ends were worse. The generator could not make their stacks next to the halo and listed 214 of them:

.. code-block:: text

   violation type: Obstructed - core - M2 -> M9
           srcs: net:VDD
           bbox = (95.9040, 0.8010) - (97.4800, 0.8190) on Layer -

The strap was still joined above the SRAMs, so the connectivity check passed and the VDD drop estimate rose to 6.75%. The outer middle pairs now stand 1.0 um further in, and the stage stops when the generator lists any via that it could not make. With that placement the stage stops, as intended.

Results
-------

Sign-off's ir is static, at its workload power with 4 mW added to each SRAM, fed along every M9 pin. Its figures for the old grid come from the full run of the record First route to GDS. The new grid was judged by the checks grid, macros, lvs, power, ir and drc alone, on a GDS built from it with the same stage scripts.

The estimate at placement was made before the routed layouts existed and serves to compare the grids. It is static, at the TT corner, on the detailed placement with ideal clocks. It takes the power that ``report_power`` gives with its default activity, plus 4 mW for each SRAM, which is 16.1 mW in the standard cells and 8 x 7.0 mW in the SRAMs, 72.0 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Old grid
     - New grid
   * - M9 straps, M8 bridges
     - 44, 0
     - 54, 442
   * - width of M3, M5 and M7 closed by stacks (um)
     - 70.4
     - 20.2
   * - vias the generator could not make
     - 0
     - 0
   * - unconnected shapes, VDD and VSS
     - 0, 0
     - 0, 0
   * - sign-off ir, VDD and VSS
     - 1.03%, 1.21% (79.2 mW)
     - 0.77%, 0.76% (79.1 mW)
   * - sign-off drc markers in 74 of 370 windows
     - 1,368 (``M7.W.2``)
     - 0, and 0 in a second draw
   * - sign-off grid, macros and lvs
     - pass
     - pass
   * - estimated worst drop at placement, VDD and VSS (72.0 mW)
     - 2.94%, 2.01%
     - 1.22%, 1.27%
   * - the same with twice the standard-cell power (88.0 mW)
     - 5.88%, 4.03%
     - 2.44%, 2.54%
   * - congested places after global routing, first pass and after repair
     - 48, 43
     - 6, 4
   * - wire length after detailed routing (um)
     - 245,916
     - 235,282
   * - vias after detailed routing
     - 424,890
     - 409,954
   * - router markers after detailed routing
     - 0
     - 0
   * - setup and hold WNS at SS after detailed routing (ps)
     - 25.7, 25.9
     - 29.3, 26.5

In the estimate at placement the worst node of VDD is at the clock gate ``u_engine.u_clock_gate.u_icg`` and that of VSS at ``u_out_trim.u_serial_gate.u_icg``. Before the clock tree is built, each of these gates drives its whole gated clock net and draws about 64 uA. On the routed layout sign-off finds the worst nodes elsewhere, at a clock buffer at (106.1, 73.7) um for VDD and at (262.0, 28.6) um for VSS. Its report lines for the new grid:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 761 s
           note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 27 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1316 s
           note: the deck ran on 74 of the die's 370 windows; --seed draws others
   figures: power_mw=79.09

Not checked
-----------

- Sign-off's routing check and its timing checks were not run on the new grid. The router's own check found no marker, and the flow's timing after detailed routing is in the table.
- The drc deck ran on two draws of 74 of the 370 windows (the default and ``--seed 2``), not on the whole die.
- The RTL has changed since these runs. ``make place_detail`` rebuilt the flow to detailed placement with the new grid and passed the floorplan check, but the back end has not been run again on that netlist.
- A parent that feeds the block at a few bumps instead of along every M9 pin is not supported, because the bridges join the M9 straps of a net in twos only.
- Current density was not checked, since ASAP7 gives no limits.
