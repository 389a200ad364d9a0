Transform length
================

The transform length ``POINTS`` may be 32 or 64, and the block is planned at about 50,000 placed cells. Both sizes were synthesized from the same RTL against the SS libraries at 941 ps, with registers kept, and both were run through the top-level testbench. The 32-point build takes a copy of ``rot_pkg`` with only ``POINTS`` changed (``make bench-p32`` does the same for the bench).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 64 points
     - 32 points
   * - cells after synthesis, SRAMs included
     - 41,196
     - 33,310
   * - registers
     - 7,581
     - 5,782
   * - area after synthesis (um\ :sup:`2`, SRAMs included)
     - 16,822
     - 15,690
   * - engine cells (second build that keeps module borders)
     - 36,546
     - not counted
   * - placed standard cells, without taps
     - 43,150
     - not placed
   * - testbench runs passed
     - 10 of 10
     - 10 of 10
   * - tile period in the workload (cycles)
     - 12,612
     - 3,264
   * - line latency (cycles)
     - 169
     - 103

Both counts lie below 50,000, and 64 is the largest accepted length, so ``POINTS`` stays at 64. The difference between the sizes is smaller than the square law of the tile might suggest, because the SRAMs, the control and the ring do not shrink with the tile and the transforms grow only with the logarithm of the length. The 32-point synthesis missed 941 ps by 81 ps in its unplaced estimate; it was not repaired further because that size is not built.
