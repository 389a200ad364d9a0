First placement of the full RTL
===============================

This run took the complete RTL (top, control, buffers, ring and engine) from synthesis through detailed placement on the trial floorplan of 368 x 92 um. The whole flow took 51 s of wall time on 4 threads, and two runs from a clean build gave the same netlist and the same slack. Timing is at the SS corner in functional mode, with ideal clocks and wires estimated from the placement.

Floorplan
---------

The die is the core. Each tile buffer is two SRAMs of 16.72 um with the 10 um channel between them, so a buffer is 43.44 um wide. The two buffers on each side stand back to back, which leaves 173.76 um for the four buffers, 8 um for the ring entry and exit strips, and 178.24 um in the middle for the I/O column and the engine. The SRAMs stand on the south edge and are 84 um tall, which leaves an 8 um strip along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - West edge (um)
     - East edge (um)
   * - ring entry
     - 0
     - 8.00
   * - ``IN_A``
     - 8.00
     - 51.44
   * - ``IN_B``
     - 51.44
     - 94.88
   * - I/O column
     - 94.88
     - 150.88
   * - engine
     - 150.88
     - 273.12
   * - ``INT_1``
     - 273.12
     - 316.56
   * - ``INT_2``
     - 316.56
     - 360.00
   * - ring exit
     - 360.00
     - 368.00

The synthesized standard-cell area is 5,179 um2, so the outline rule gives (5,179 + 11,236) / 0.54 = 30,398 um2, or 348.7 x 87.2 um at 4:1. That height leaves only 3.2 um above the SRAMs instead of the planned 8 um, so the trial outline was kept for this run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - cells after synthesis (flat, with 8 SRAMs)
     - 36,259, of which 7,581 registers
   * - threshold flavors after synthesis (R, L, SL)
     - 69.3%, 18.6%, 12.1%
   * - standard cells placed, without taps
     - 38,203 (SL 7.6%)
   * - tap and end cells
     - 5,755
   * - utilization (cells, taps and SRAMs over the core)
     - 0.511
   * - scan flops, chains
     - 7,581 in 16 chains (15 of 487 or 488 on ``clk``, 268 on ``ring_clk``)
   * - ``scan_en`` tree
     - 547 buffers in 4 levels, at most 24 loads each
   * - setup WNS, TNS (``clk``)
     - -59.0 ps, -262.5 ps
   * - hold WNS
     - +15.2 ps
   * - floorplan check
     - 7 passed, 0 failed
   * - early sign-off (lock, placement, constrained, sdc, exceptions)
     - all passed

Cells per unit come from the synthesis build that keeps module borders (39,596 cells in all):

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Unit
     - Cells
   * - ``u_engine``
     - 30,994
   * - ``u_out_trim``
     - 1,580
   * - ``u_ctrl``
     - 1,500
   * - ``u_buf_in_a``, ``u_buf_in_b``
     - 945 each
   * - ``u_ring``
     - 865
   * - ``u_buf_int_1``, ``u_buf_int_2``
     - 798 each
   * - ``u_in_pack``
     - 243
   * - transport pipes (``u_command_*``, ``u_read_*``, ``u_result_*``)
     - 510
   * - top and reset synchronizers
     - 418

All paths that miss setup are inside the twiddle multipliers of the engine. The worst one is a ripple of full adders in the rounding of an inverse stage, started by a scan flop of low drive:

.. code-block:: text

   Startpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.re_low[8]$_DFF_P_
   Endpoint: u_engine.u_inverse.g_stage[3].g_twiddle.u_twiddle.u_multiply.re_rounded[18]$_DFF_P_
     3   10.8  175.1  147.9  147.9 ^ ...re_low[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...  17 FAx1 and MAJx2 stages ...
                             941.9   data arrival time
                             882.9   data required time
                             -59.0   slack (VIOLATED)

The next endpoints are ``u_engine.u_inverse.g_stage[3]...re_rounded[17]`` (-39.5 ps) and ``u_engine.u_forward.g_stage[4]...im_low[19]`` (-21.8 ps). An earlier RTL of the same engine (35,519 cells) placed at -4.3 ps.

Problems found and fixed
------------------------

The first power grid had M8 straps across the whole core. M8 runs parallel to the M1 and M2 rails, so every rail of the other supply under an M8 strap lost all of its via stacks to M9, and the grid could not be built. Straps on M8 over the SRAMs alone were then dropped by the grid generator without a message, most likely for the same reason, since the SRAM supply pins on M4 also run east to west. The M9 pairs now carry the whole grid, with M8 used only inside the via stacks, and both supplies show every shape connected.

The list of slow libraries was first built from a wildcard that also caught the multi-bit flip-flop libraries, which have no layout views. The list now names the five library groups of each flavor.

Port buffers on ``scan_in`` and ``scan_out`` hid the chains from the first version of the floorplan check, which looked only for direct connections. The check now follows buffers between a port and a chain.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Before
     - After
   * - power grid
     - stopped, rails under M8 unconnected
     - M9 pairs only, all shapes of VDD and VSS connected
   * - slow libraries
     - 27 files, multi-bit flops without LEF
     - 15 files
   * - chains found by the check
     - 0 of 16
     - 16 of 16

Not checked
-----------

- Equivalence with the RTL has not been proved. The job (scan outputs removed, ``scan_en`` held at 0, both clocks listed) ended without an answer on the placed netlist and also on the synthesized one, after 7 to 28 minutes each. The checker found no difference, but left 31,807 compare points undecided when its budget ran out. Naming ``rst_n`` and ``ring_rst_n`` as resets held for 16 cycles, or the mode that lets registers settle, gave the same outcome. Strict register pairing was refused, because the golden holds 24 constant and 176 unread register bits that synthesis removed. The checker's last advice, to let registers that no reset sets take any value after the reset, has not been tried.
- The via stacks from M2 and M4 to M9 have not been through DRC, and there are no M8 straps, although the plan gives power both M8 and M9.
- Clock tree, hold repair, routing and the shift mode are not yet part of the flow.
- The outline was not resized to the rule above, for the reason given under Floorplan.
