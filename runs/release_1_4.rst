Release 1.4
===========

Release 1.4 is commit e267d56, with both speed grades, release 1.2's ECO, release 1.3's spare cells and the metal-only ECO of release 1.4 (:doc:`metal_eco`). The release run cloned it into an empty folder beside the locked limits, linked ``build`` to an empty folder and ran ``make signoff``. It ended after 3 hours 56 minutes 20 seconds (00:59 to 04:56) with exit 2: every sign-off run and every check passed except the faster grade's ``make metal-equivalence``, which stopped before the equivalence checker ran, because ``scripts/metal_rename.py`` took an inverter that the stage records under a clone's role (``clone_u_in_pack_count_2_inverse``) for a clone flip-flop (``KeyError: 'D'``). The release 1.0 grade has no such inverter, and its equivalence passed in the run. Commit 03681a6 makes the script skip cells that are not flip-flops; ``make metal-equivalence GRADE=fast`` was then run again in the release run's clone, on its build folder, after pulling that commit alone, with the result below. The whole release run was not repeated on commit 03681a6. Both grades ran side by side, each through its frozen layout, recovery, ECO, spares and metal change, the views of the recovered, the ECO, the spare and the metal database, the whole sign-off of all five layouts with ``--release``, and the project's own checks on the recovered, the ECO, the spare and the metal database. The summary lines of the ten sign-off runs:

.. code-block:: text

   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in all ten, since the clone stood beside the locked files, and ``record`` passed in all ten against ``runs/signoff.csv``: the rows of releases 1.0 to 1.3 are unchanged, and the metal rows were recorded before the run. The figures of the frozen, recovered, ECO and spare layouts equal those of release 1.3's run, and those of the metal layouts equal the recording runs' (setup +11.5 and +11.1 ps, hold +8.7 and +8.0 ps, 90 and 103 nets rerouted, no cell added, removed, resized or moved). The metal DEFs of the release run are byte for byte those of the development runs from which the pictures, the Vt-mix reports and the changed-net records were made.

The project's own checks on the metal database of each grade, after those on the recovered, the ECO and the spare database:

.. code-block:: text

   worst flip-flop after the change: u_in_pack.count\[8\]$_DFF_P_, 45.20 um from every cell of cluster engine_5 (7608 flip-flops, bound 70 um)
   spare check: PASS, 59 clusters, 708 cells, 37 used, 50 clusters whole
   FAIL: spare_engine_10_nand2 is named as a spare, but its input B is on no net
   FAIL: spare_north_3_nor2 is named as a spare, but its input A is on net metal_eco_net_clone_u_in_pack_count_0_n, which is not driven by tie cells alone
   PASS metal-spare-check-fault: fails with one unused spare input left open and with one used spare not listed
   net_changes: 90 changed (37 new, 53 pins changed, 0 wiring only), 0 removed, 90 whose wiring differs (removed ones included)
   PASS metal-net-changes-fault: a net rewired on M6 alone is reported as unexpected twice
   scan_chains: 16 chains, 7616 scan flops, 709 buffers and 12 inverters between them, 110 spare flip-flops off the chains
   chain 10 (clk): 490 flops
   chain 11 (clk): 490 flops, used spare_io_4_flop0 at 113 (tlast_wrong)
   chain 12 (clk): 491 flops, used spare_io_5_flop0 at 98 (clone_u_in_pack_count_1)
   chain 13 (clk): 489 flops
   chain 14 (clk): 493 flops, used spare_north_3_flop0 at 188 (beat_tlast), spare_north_3_flop1 at 190 (clone_u_in_pack_count_0)
   chain 15 (ring_clk): 267 flops, used spare_engine_3_flop1 at 235 (tlast_meta), spare_engine_2_flop0 at 236 (tlast_sync), spare_io_1_flop0 at 18 (clone_u_ring_word_19)
   scan_used: PASS, 8 used spare flip-flops on chains of their own domains
   scan_chains: 16 chains, 7616 scan flops, 709 buffers and 12 inverters between them, 110 spare flip-flops off the chains
   scan_chains: FAIL build/flow/checks_metal/fault/metal_bypass.v: chain 14: net _00980_ reaches 2 scan inputs or outputs (spare_north_3_flop0, \u_result_west.stage[2][17]$_DFFE_PP_)
   FAIL: spare_north_3_flop0 (beat_tlast) is on chain 14 of clk, not on a chain of ring_clk
   PASS metal-scan-fault: fails with one used spare flop bypassed and with one on a chain of the other domain
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker on the metal netlist's named copy)
   0 0 0 0 0 0 0 0 0 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot

The faster grade printed the same kind of lines for ``build/fast``: farthest flip-flop ``u_result_west.stage[1][11]`` at 69.01 um from cluster ``in_b_2``, ``spare check: PASS, 59 clusters, 708 cells, 45 used, 46 clusters whole``, 103 changed nets (45 new, 58 pins changed, 0 wiring only), ``scan_used: PASS, 10 used spare flip-flops on chains of their own domains``, every fault target passing, and its status line ``0 0 0 0 0 0 0 0 2``, the 2 being the equivalence target above. The end of the run compared the abstracts:

.. code-block:: text

   PASS: build/fast/handoff/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_eco/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_spares/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_spares/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/flow/handoff_metal/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   PASS: build/fast/handoff_metal/rubicon_rot.lef against build/flow/handoff/rubicon_rot.lef: 145 pins, 1511 pin shapes, outline 354.24 x 88.56 um
   2 0 0 0 0 0 0 0 (both grades; pins of the faster grade, of both ECOs, of both spare and of both metal databases against release 1.0)

The first 2 of the last line is the two grades' make, which carried the faster grade's failure; every abstract compared equal.

The faster grade's equivalence target, run again after commit 03681a6 in the release run's clone on its build folder (05:00), with the synthesized netlist and the metal netlist of the release run:

.. code-block:: text

   metal_rename: spare_north_3_flop1 clones \u_in_pack.count[2]$_DFF_P_: 2 loads moved to _01479_
   metal_rename: spare_engine_5_flop0 clones \u_in_pack.count[3]$_DFF_P_: 2 loads moved to _01480_
   metal_rename: spare_engine_5_flop1 clones \u_in_pack.beat_tuser$_DFF_P_: 3 loads moved to _07416_
   metal_rename: spare_in_b_3_flop0 clones \u_in_pack.beat_valid$_DFF_P_: 2 loads moved to _07417_
   metal_rename: spare_io_1_flop0 clones \u_ring.word_valid$_SDFF_PP0_: 2 loads moved to _07395_
   metal_rename: spare_north_3_flop0 -> u_in_pack.beat_tlast$_DFF_P_
   metal_rename: spare_engine_4_flop0 -> u_in_pack.tlast_wrong$_DFF_P_
   metal_rename: spare_io_3_flop0 -> u_ctrl.tlast_flag$_DFFE_PP_
   metal_rename: spare_io_3_flop1 -> u_ring.u_tlast_sync.meta$_DFF_P_
   metal_rename: spare_io_4_flop0 -> u_ring.u_tlast_sync.q$_DFF_P_
   Verdict: EQUIVALENT (exit 0)

The five clones of the faster grade hand their loads to their registers in the checker's copy, and the five new registers take their names, as in the release 1.0 grade.

Slack of the new paths in sign-off's timing tables of the release run (``scripts/metal_paths.py``), at the D pin of each used spare flip-flop in func mode and at its SI pin in shift mode; ``-`` marks the first synchronizer stage, whose D pin is bounded by the crossing's 500 ps and has no hold check (setup slack 320.9 ps at SS in the release 1.0 grade):

.. list-table:: Release 1.0 grade, slack in ps (D pin in func mode, SI pin in shift mode)
   :header-rows: 1
   :widths: 26 10 10 10 10 10 10 10 10

   * - register (spare)
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - whole design
     - 11.5
     - 21.6
     - 238.9
     - 8.7
     - 320.9
     - 21.6
     - 416.3
     - 8.7
   * - ``beat_tlast`` (spare_north_3_flop0)
     - 215.3
     - 83.4
     - 352.1
     - 44.6
     - 9816.4
     - 84.0
     - 9900.2
     - 33.2
   * - ``tlast_wrong`` (spare_io_4_flop0)
     - 285.9
     - 131.4
     - 620.3
     - 56.0
     - 9781.7
     - 58.8
     - 9873.8
     - 21.6
   * - ``tlast_flag`` (spare_engine_3_flop0)
     - 575.2
     - 101.2
     - 749.7
     - 36.3
     - 9766.1
     - 67.2
     - 9867.1
     - 25.9
   * - ``tlast_meta`` (spare_engine_3_flop1)
     - 320.9
     - -
     - 416.3
     - -
     - 9811.7
     - 74.0
     - 9899.4
     - 26.9
   * - ``tlast_sync`` (spare_engine_2_flop0)
     - 3777.4
     - 118.0
     - 3882.4
     - 50.9
     - 9822.7
     - 83.5
     - 9902.8
     - 32.4
   * - ``clone_u_in_pack_count_0`` (spare_north_3_flop1)
     - 306.5
     - 145.7
     - 629.6
     - 65.9
     - 9825.6
     - 62.6
     - 9903.7
     - 20.7
   * - ``clone_u_in_pack_count_1`` (spare_io_5_flop0)
     - 312.4
     - 183.8
     - 621.8
     - 87.8
     - 9784.1
     - 57.3
     - 9874.7
     - 21.2
   * - ``clone_u_ring_word_19`` (spare_io_1_flop0)
     - 1523.9
     - 176.2
     - 1753.0
     - 86.9
     - 9831.1
     - 68.2
     - 9907.1
     - 23.6

.. list-table:: Faster grade, slack in ps
   :header-rows: 1
   :widths: 26 10 10 10 10 10 10 10 10

   * - register (spare)
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - whole design
     - 11.1
     - 25.8
     - 228.6
     - 8.0
     - 268.7
     - 25.8
     - 392.9
     - 8.0
   * - ``beat_tlast`` (spare_north_3_flop0)
     - 159.3
     - 84.7
     - 307.5
     - 36.4
     - 9804.8
     - 76.3
     - 9896.1
     - 27.6
   * - ``tlast_wrong`` (spare_engine_4_flop0)
     - 106.4
     - 148.3
     - 503.3
     - 61.5
     - 9814.5
     - 88.9
     - 9898.0
     - 35.9
   * - ``tlast_flag`` (spare_io_3_flop0)
     - 470.5
     - 145.8
     - 675.1
     - 58.1
     - 9756.5
     - 91.2
     - 9867.2
     - 31.8
   * - ``tlast_meta`` (spare_io_3_flop1)
     - 268.7
     - -
     - 392.9
     - -
     - 9806.0
     - 96.4
     - 9897.8
     - 37.0
   * - ``tlast_sync`` (spare_io_4_flop0)
     - 3780.8
     - 116.2
     - 3884.5
     - 48.7
     - 9822.1
     - 84.1
     - 9903.0
     - 32.2
   * - ``clone_u_in_pack_count_2`` (spare_north_3_flop1)
     - 276.6
     - 127.4
     - 595.6
     - 55.0
     - 9802.2
     - 78.7
     - 9895.0
     - 28.8
   * - ``clone_u_in_pack_count_3`` (spare_engine_5_flop0)
     - 303.3
     - 160.0
     - 581.7
     - 76.5
     - 9827.7
     - 78.6
     - 9904.5
     - 30.2
   * - ``clone_u_in_pack_beat_tuser`` (spare_engine_5_flop1)
     - 164.3
     - 125.8
     - 306.3
     - 48.1
     - 9837.0
     - 72.6
     - 9909.3
     - 26.3
   * - ``clone_u_in_pack_beat_valid`` (spare_in_b_3_flop0)
     - 136.7
     - 124.4
     - 300.1
     - 46.4
     - 9844.9
     - 63.5
     - 9912.3
     - 22.4
   * - ``clone_u_ring_word_valid`` (spare_io_1_flop0)
     - 1735.3
     - 91.5
     - 1851.5
     - 45.2
     - 9841.1
     - 34.7
     - 9909.7
     - 9.0

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure of the delivered (metal) database
     - Release 1.0 grade
     - Faster grade
     - Source
   * - setup WNS at SS, TNS (ps)
     - +11.5, 0
     - +11.1, 0
     - sign-off slack
   * - hold WNS at FF (ps)
     - +8.7
     - +8.0 (spare database +7.7)
     - sign-off slack
   * - cells added, removed, resized, moved; nets rerouted (bound)
     - 0, 0, 0, 0; 90 (95)
     - 0, 0, 0, 0; 103 (108)
     - sign-off ``frozen`` and goals
   * - spares used, of them flip-flops (clones)
     - 37, 8 (3)
     - 45, 10 (5)
     - ``reports/metal_eco/used.tsv``
   * - layers of changed wiring
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
     - ``make metal-net-changes``, sign-off ``frozen``
   * - RVT, LVT, SLVT of all cells
     - 94.0%, 1.3%, 4.7%
     - 87.5%, 8.2%, 4.3%
     - ``make metal-vt-mix``
   * - the same without unused spares
     - 93.9%, 1.3%, 4.7%
     - 87.3%, 8.3%, 4.4%
     - ``make metal-vt-mix``
   * - leakage and power at TT
     - 1.061 mW, 78.57 mW
     - 1.059 mW, 83.19 mW
     - sign-off power
   * - static IR drop
     - 0.78%
     - 0.83%
     - sign-off ir
   * - ``clk`` skew at SS, TT, FF (ps)
     - 25.5, 20.0, 19.2 (limit 47.0)
     - 24.4, 23.9, 24.5 (limit 44.4)
     - ``make clock-report`` on the metal DEF
   * - scan chains
     - 6 of 489 (inverting), 6 of 490, 2 of 491 (inverting), one of 493 (inverting), ring chain of 267
     - 5 of 489, 6 of 490, 3 of 491, one of 493, ring chain of 267
     - scan shift simulation of the metal netlist
   * - complete clusters left, farthest flip-flop
     - 50, 45.2 um (bound 70)
     - 46, 69.0 um (bound 70)
     - ``make metal-spare-check``
   * - line latency, tile period
     - 169 cycles, 12,612 cycles
     - the same
     - ``make latency`` on the twice-patched RTL, bench figure

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of the same commit with an empty HOME in 974 s, beside the release run.

Repeated run
------------

Release 1.4's run was made again from a clean checkout of commit 54b443e, which carries the fixed script, the new bound on the spares' reach and the low-power base's sources (not yet part of ``make signoff`` at that commit), with ``build`` linked to an empty folder. Two earlier attempts in the same session were stopped: in the first, the two grades ran release 1.2's patched-source stamp at once and one removed the other's temporary file, so the release 1.0 grade stopped before its sign-off (fixed in commit 8b5847d); in the second, sign-off runs of the low-power base beside it took the memory, and the kernel stopped the faster grade's frozen sign-off. The third ran from 07:40 to 11:59, 4 hours 19 minutes, and ended with exit 2. The summary lines of its ten sign-off runs:

.. code-block:: text

   SIGNOFF PASS rubicon_rot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rubicon_rot_fast-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed in all ten. The exit status came from one check alone, ``make metal-spare-check``, which now holds the reach of the spares left whole to the plan's 25 um and is listed in ``signoff/pending``; every other check of the four databases of each grade passed, the equivalence of both metal netlists among them:

.. code-block:: text

   worst flip-flop after the change: u_in_pack.count\[8\]$_DFF_P_, 45.20 um from every cell of cluster engine_5 (7608 flip-flops, bound 25 um)
   FAIL: 1076 flip-flops are farther than 25 um from every complete cluster, the worst u_in_pack.count\[8\]$_DFF_P_ at 45.20 um
   PASS metal-spare-check-fault: fails with one unused spare input left open and with one used spare not listed
   net_changes: 90 changed (37 new, 53 pins changed, 0 wiring only), 0 removed, 90 whose wiring differs (removed ones included)
   scan_used: PASS, 8 used spare flip-flops on chains of their own domains
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker on the metal netlist's named copy)
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot
   worst flip-flop after the change: u_result_west.stage\[1\]\[11\]$_DFFE_PP_, 69.01 um from every cell of cluster in_b_2 (7608 flip-flops, bound 25 um)
   FAIL: 1786 flip-flops are farther than 25 um from every complete cluster, the worst u_result_west.stage\[1\]\[11\]$_DFFE_PP_ at 69.01 um
   net_changes: 103 changed (45 new, 58 pins changed, 0 wiring only), 0 removed, 103 whose wiring differs (removed ones included)
   scan_used: PASS, 10 used spare flip-flops on chains of their own domains
   Verdict: EQUIVALENT (exit 0)   (the equivalence checker on the metal netlist's named copy)
   0 0 0 0 0 0 0 0 2 (frozen, recovery, ECO, spare and metal sign-off, own checks of the recovery, of the ECO, of the spare and of the metal database) of rubicon_rot_fast
   2 0 0 0 0 0 0 0 (both grades; pins of the faster grade, of both ECOs, of both spare and of both metal databases against release 1.0)

Every abstract compared equal to release 1.0's (145 pins, 1,511 shapes). The power split of both metal databases in ``runs/metal_power.txt`` and ``runs/fast_metal_power.txt`` is from this run's sign-off (``make metal-power``).
