Sign-off of the frozen outline
==============================

This run took the frozen RTL on the frozen outline of 354.24 x 88.56 um from synthesis to GDS (``make final gds views``, about 5 minutes on 8 threads) and through the whole sign-off (``signoff run signoff/rubicon_rot.toml -j 8 --record``, 19 minutes). It took three attempts.

First attempt
-------------

The first whole run failed four checks. ``equiv`` and ``lvs`` failed because the final DEF was one of an earlier run: make had copied the new netlist and GDS but not the DEF, since the copy hung on a rule without a recipe, whose file make did not look at again. The copies now hang on the database itself. ``crossings`` failed on 287 unlisted crossings, and ``record`` on a missing ``runs/signoff.csv``.

Second attempt
--------------

With the crossings listed (two reset synchronizers, three handshake synchronizers and the commit set qualified by the synchronized request), everything passed but two checks:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail qualified/u_ring.commit_set: u_ctrl.tile_params: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 4 items passed
           fail rule/M8.S.1: 2 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (15.06, 48.84)

The commit set reaches only the active set; the tile parameters are copied from the active set inside the ``clk`` domain, so that name was taken out of the entry. The M8 marker lay between an M8 bridge and a via-stack pad of the same net: the bridge's lower edge had been moved out over one pad and then stood 14 nm above the next. The power-grid stage now repeats the edge moves until no edge changes.

Third attempt
-------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_tile_cycles=12612 synth_cells=40024 die_area_um2=31371 core_area_um2=31371 cell_area_um2=6613.9
   wire_length_um=2.2823e+05 power_mw=78.703 period_ns=0.941 setup_slack_ns=0.030452 hold_slack_ns=0.010258
   SIGNOFF PASS rubicon_rot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Second attempt
     - Third attempt
   * - setup WNS over modes and corners (ps)
     - +30.5
     - +30.5
   * - hold WNS over modes and corners (ps)
     - +10.3
     - +10.3
   * - power on the workload (mW)
     - 78.7
     - 78.7
   * - DRC markers
     - 2
     - 0
   * - crossings check
     - failed (one name)
     - passed

Further figures of the third attempt, from its report:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - setup WNS, func, SS
     - +30.5 ps
   * - hold WNS, func, SS and FF
     - +27.7 ps and +10.3 ps
   * - setup WNS, shift, SS
     - +5.50 ns
   * - clock skew and port skew
     - 46.7 ps and 31.1 ps
   * - clock-pin slew at TT
     - 24.2 ps
   * - static IR drop, worst rail
     - 0.70% (4.9 mV)
   * - power on the workload
     - 78.7 mW, of which 55.9 mW in the SRAMs
   * - placed standard cells and utilization
     - 43,569 and 57.4%
   * - lines and branches covered
     - 100% and 99.6%
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20

``make signoff`` on commit ea3ac77, with no design input changed, found every stage up to date, ran the whole sign-off again and then the project's own checks. It ended in ``SIGNOFF PASS rubicon_rot: 29 passed``, the record check now comparing the figures with ``runs/signoff.csv``, in 22 minutes 56 seconds.

The project's own checks on the same layout: the threshold-voltage mix is 70.4% RVT, 21.8% LVT and 7.8% SLVT of 43,569 functional cells (``make vt-mix``); ``clk`` has 41.9 ps of skew and 277.9 ps of mean insertion at SS, with the SRAM clock pins 64.0 ps ahead of the registers (``make clock-report``); the line latency is 169 cycles on every line of every pass; the four-state check finds no unknown control output after reset; all 16 scan chains shift intact; and the equivalence checker proves the routed netlist equal to the RTL (``make equivalence-final``).

Hold repair after the clock tree inserted 310 hold buffers (3 in a first pass and 307 in a second), and the worst hold endpoints before repair were scan inputs, such as ``u_buf_in_a.capture[9]/SI`` at -53.8 ps.

Recovery of threshold voltages was not needed: RVT is already 70.4% of the cells against the target of at least 30%, and SLVT 7.8% against at most 35%, with setup and hold met. No recovery stage ran, and the delivered database is this one.

Not checked
-----------

The drc deck ran on a sample of the die's windows, not on all of them. The SRAM has a typical timing view only, so paths through it, its power and the IR drop are estimates. Antenna rules do not exist in the kit. The scan shift simulation used the placed netlist, before the clock tree and hold buffers, and without delays; shift-mode hold is judged by sign-off's timing.
