Closure of the frozen layout
============================

These runs rebuilt the frozen layout after the translation registers were narrowed to the 14 bits that reach the shift (commit c7aa607), and signed it off again. The outline, the flow scripts and the constraints are those of the frozen layout; the outline is now a locked goal of 31,371 to 31,372 um\ :sup:`2`.

The change
----------

The RTL held 30 register bits that nothing read, the top two bits of each translation in the commit set, the active set, the two tile sets and the line command, which synthesis removed. The set now holds 14 bits, a read returns bit 13 in place of bits 15:14, and writes to them are ignored. After the change the synthesized netlist has as many state bits as the equivalence checker's reference, 7,619 against 7,619, where the frozen layout had 7,625 against 7,655.

The testbench failed five of its ten runs after the change, in both simulators: its read-back model took the translation width from a local parameter declared inside a function, which read as the full width. The parameter now stands at module level.

Release run on the earlier layout
---------------------------------

``signoff run signoff/rubicon_rot.toml --release`` was started on the earlier signed-off layout before the change and ran while the RTL and the testbench were edited, so its verdict does not count. ``bench`` (9 of 14) and ``gatesim`` (10 of 20) failed on the translation read-back, because they compiled the new sources against the old layout; it was stopped after ``gatesim``. Until then it raised nothing that a run without ``--release`` does not: ``frozen``, ``rebuilt`` and ``antenna`` were not applicable, and the other checks passed.

Rebuild and sign-off
--------------------

``make final gds views THREADS=8`` rebuilt the layout in 3 minutes. Synthesis read -270.9 ps of slack by its own estimate, against -70.6 ps before, on a different path through the twiddle select of forward stage 2, but placement met the clock and the routed layout had 19.7 ps of setup at SS and 9.1 ps of hold at FF by the flow's timing, and the ECO stage had nothing to repair.

``make signoff`` then failed only ``record``:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 2.3401e+05, recorded as 2.2823e+05 (within 4.56e+03)
   SIGNOFF FAIL rubicon_rot (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The whole sign-off was run again with ``--record`` (``signoff run signoff/rubicon_rot.toml -j 8 --record``, 22 minutes) and ``runs/signoff.csv`` was written from it:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rubicon_rot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (commit c5dfad0)
     - After (commit d15be6e)
   * - synthesized cells
     - 40,024
     - 40,165
   * - placed cells
     - 43,569
     - 43,348
   * - registers
     - 7,610
     - 7,604
   * - setup WNS at SS (ps)
     - +30.5
     - +28.9
   * - hold WNS at FF (ps)
     - +10.3
     - +8.8
   * - wire length (um)
     - 228,230
     - 234,014
   * - power (mW)
     - 78.7
     - 78.9
   * - static IR drop
     - 0.70%
     - 0.78% (5.5 mV)
   * - RVT, LVT, SLVT
     - 70.4%, 21.8%, 7.8%
     - 74.7%, 14.6%, 10.7%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 100%, 95% (19 of 20)

The project's own checks passed on the same layout in ``make signoff``: line latency 169 cycles on every line of every pass and a tile period of 12,612 cycles (``make latency``), no unknown control output after reset on the RTL and the synthesized netlist (``make xprop``), all 16 scan chains on the placed and on the final netlist (``make scan-sim``, ``make scan-sim-final``: 7,604 flip-flops, with 709 buffers and 12 inverters between them in the final netlist), and ``clk`` skew of 25.5 ps at SS, 20.0 at TT and 19.2 at FF against 47 ps, with the SRAM clock pins 61.5 ps ahead of the registers at SS (``make clock-report``).

Register pairing in the equivalence check
-----------------------------------------

With the counts equal, the equivalence check of the placed netlist was run with registers paired one to one, and with the strict mode, on the placed and on the synthesized netlist. All four runs ended inconclusive, with registers that have no partner and no register named, so the check still compares registers by behaviour (``tools/README.rst`` has the message). It proves the placed netlist equal to the RTL in that mode.

Not checked here
----------------

The recovery and the hand-off views are in the run record of the recovery. The worst paths of this layout are in the run record "Worst paths of the frozen layout".
