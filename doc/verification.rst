Verification
============

The sign-off run judges the testbench, the netlists and the layout. Three properties of Rubicon-ROT need simulations of their own, which it does not make: the engine line latency of every pass, the absence of unknown values on the outputs after reset, and the scan shift through the stitched chains. Each has a make rule that exits non-zero when its check fails or cannot run (missing input, crash, time-out), and each keeps its files under ``build/checks``. ``make checks`` runs all three, and ``make checks-faults`` runs each once more on a bad input, where it must fail for the planted reason. Runs use at most four threads.

Line latency
------------

The specification, section Data flow, limits the engine line latency ``L`` to 176 cycles. ``L`` is counted from a line's first buffer read to the write of its first result word. The testbench in ``tests/latency`` runs the RTL in the simulator with the behavioural SRAM model and the kit's model of the clock-gate cell. After both resets it streams two tiles of random pixels back to back, with the output always ready and the registers at their reset values.

The testbench watches the pins of both SRAMs of every tile buffer and records two cycles for each line of each pass:

* the first read (``ce`` high, ``we`` low) on the source buffer, which is the read of word ``line / 8``,
* the write of word ``line * 8`` on the destination buffer, which holds the line's first eight result samples.

The source buffer gives the pass (``IN_A`` or ``IN_B`` for pass 1, ``INT_1`` for pass 2, ``INT_2`` for pass 3), and the lines of a pass start in order. Each of the 63 reads after a line start must be ``N / 8`` words further on, so a misread line is reported rather than measured. The input buffers are also written by the input unit and read by the output unit. Writes there count as pass 3 results only after the buffer's 64 pass 1 lines, and the output unit reads from the margin row (4 at reset) on, so it never reads a row 0 word. The run fails if any of the 384 lines was not seen, if any latency is over the limit, or if the tile period, measured between the first reads of pass 1 of the two tiles, is over 12,900 cycles. It prints ``FIGURE line_latency_max`` and ``FIGURE tile_period``.

``make latency`` compiles and runs the testbench in about 2 seconds, and ``make latency-verilator`` runs it in Verilator (about 40 seconds with the build). ``LATENCY_LIMIT`` and ``LATENCY_PERIOD_LIMIT`` change the limits.

.. list-table:: Line latency on the RTL
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Tile
     - Lines
     - Minimum
     - Maximum
   * - 1
     - 0, 1
     - 64 each
     - 169
     - 169
   * - 2
     - 0, 1
     - 64 each
     - 169
     - 169
   * - 3
     - 0, 1
     - 64 each
     - 169
     - 169

Every line of every pass has the same latency of 169 cycles, 7 below the limit. The measured tile period is 12,612 cycles, which equals ``3 N^2 - 14 + 2 L`` for ``L`` = 169. ``make latency-fault`` runs the check with the limit at 160, and it fails as it should, with ``latency 169 over 160`` on line 0 of pass 1.

Four-state check
----------------

This check starts the block from unknown values, with no random initialization, applies both resets at their minimum lengths and then checks the outputs every cycle. It runs in the four-state simulator on the RTL, on the synthesized netlist (``build/flow/synth/rubicon_rot.v``, ``make xprop``) and, in ``make signoff``, on the final netlist of the delivered database (``make xprop-final``, the recovered netlist ``build/flow/recover.v``). The netlist runs with the kit's cell models and their timing blocks switched off, and with the behavioural SRAM model.

Both resets are asserted from time zero. ``rst_n`` is released after 16 ``clk`` cycles and ``ring_rst_n`` after 8 ``ring_clk`` cycles. From its release on, every falling edge of the domain's clock checks these outputs for X or Z:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Clock
     - Outputs
   * - ``clk``
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, and ``m_axis_tdata`` while ``m_axis_tvalid`` is high
   * - ``ring_clk``
     - ``ring_out_valid``, and ``ring_out_data`` while ``ring_out_valid`` is high

``scan_out`` is checked at every falling ``clk`` edge from time zero, in reset too. On the RTL and the synthesized netlist, where the chains are not yet stitched, every bit must read 0 (:doc:`interface`, section Scan). The final netlist runs with ``+scan_stitched``: there the chains drive ``scan_out``, whose values in functional mode need not be known, and the check fails only on a bit that floats (Z).

The traffic runs for 40,000 ``clk`` cycles after the reset. Input beats are offered in 90% of cycles, with TUSER every 4,096 beats, and the sink is ready in 80%. The ring first writes the registers of the 10 degree set and a commit, then sends random reads and writes of addresses 0 to 9, some of them for other channels. The run fails on any unknown value, and also when fewer than one whole output tile (3,136 beats) or no ring word left the block, because the data outputs would then not have been checked.

``make xprop`` runs both (about 3 seconds on the RTL and 5 on the netlist). The kit has Verilog models of its RVT cells only, so the rule makes LVT and SLVT models from them by renaming, in ``build/checks/cells``. It notes when RTL files are newer than the netlist, and fails when there is no netlist.

.. list-table:: Four-state check
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Design
     - ``clk`` cycles
     - Beats in, out
     - Ring words out
     - Unknown values
   * - RTL
     - 40,000
     - 16,384, 7,361
     - 2,695
     - 0
   * - Synthesized netlist
     - 40,000
     - 16,384, 7,361
     - 2,695
     - 0
   * - Final netlist, recovered
     - 40,000
     - 16,384, 7,361
     - 2,695
     - 0

The three ran on commit d15be6e, with the netlists built from it (40,165 synthesized cells, 43,348 placed ones in the final netlist). Four whole tiles went in and two and a third came out, and all three gave the same counts. ``make xprop-fault`` removes the reset of the input unit's buffer select (``target`` in ``rot_in_pack``) in a copy of the RTL. The check then fails as soon as the synchronized reset ends, three cycles after ``rst_n`` is released (``s_axis_tready is x`` at 17.9 ns).

``make xprop-scan-fault`` removes the top level's line that drives ``scan_out`` low in a copy of the RTL, and passes only when exactly that line changed and the check fails on ``scan_out``. On the base's RTL it fails at the first falling edge, at 0.941 ns, with ``scan_out is xxxxxxxxxxxxxxxx, not low before the chains are stitched``: the port is a variable in the RTL, so it reads X, not Z. ``make test`` runs the check and this fault on the base's RTL, which both grades share (``make lp-xprop-rtl``: 40,015 edges of ``scan_out`` checked on commit c79b020), and the base's own checks in ``make signoff`` run both with the check of the synthesized and final netlists.

Scan shift
----------

The check runs on two netlists. ``make scan-sim``, which is part of ``make checks`` and CI, shifts through the netlist written after detailed placement (``build/flow/place_detail.v``), which must be newer than the stitched database. ``make signoff`` also runs ``make scan-sim-final`` on the final netlist of the delivered database (the recovered netlist ``build/flow/recover.v``, set by ``CHECKS_FINAL_NETLIST``), after the clock tree, hold repair and recovery. Hold repair puts buffers and inverters on the scan inputs, so a chain's inversion in the final netlist can differ from the stitched one.

Before each simulation ``scripts/scan_chains.py`` traces every chain in the netlist, from ``scan_in[i]`` through buffers and inverters to the ``SI`` pin of a scan flip-flop, from its ``QN`` to the next ``SI``, and on to ``scan_out[i]``. It writes the number of flip-flops and the inversion of each chain as plusargs (``+length0=489 +inverted0=1``). The tracer fails when a net leads to no scan input or to more than one, when it meets a cell without a model or a single-input cell that is not a plain buffer or inverter, on a loop, when a chain ends on another port or is missing, and when a scan flip-flop is on no chain. On the placed netlist the traced lengths must also equal the counts in the stitch log.

The simulation uses the kit's cell models with their timing blocks off, and the behavioural SRAM model, with ``scan_en`` high. Both clocks run at 100 MHz (10 ns), one at a time. Chains 0 to 14 are shifted with ``clk`` alone and chain 15 with ``ring_clk`` alone. For each clock, the chains of the other clock are loaded first. Then 1,024 zeros flush the chains of this clock, and a random pattern of 1,280 bits is shifted in, starting with a 1. For each chain the testbench measures:

* the inversion, from the output level after the flush,
* the length, from the cycle at which the leading 1 reaches ``scan_out``,
* the pattern, which must come out bit for bit, inverted where the chain inverts.

A chain fails if its length or inversion is missing from the plusargs or differs from them, if its output is unknown after the flush, if the pattern does not arrive within 1,024 cycles or comes out changed, or if its output moves while only the other clock runs. Each target takes about 4 seconds, of which the trace takes 3.

.. list-table:: Scan chains, the same in the placed and the final netlist
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Clock
     - Length
     - Inverted
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 489
     - yes
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 490
     - no
   * - 15
     - ``ring_clk``
     - 262
     - no

On commit d15be6e all 16 chains pass on the placed and on the recovered netlist, with 7,604 flip-flops in all, and every traced length equals the stitched count. The chains of the placed netlist hold 38 buffers and no inverter. Those of the final netlist hold 709 buffers and 12 inverters, an even number on every chain, so every chain with an odd length inverts and no other does.

Three fault targets plant a break in a copy of a netlist. ``make checks-faults`` runs ``scan-fault``, and the other two need the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Fault
     - Failure
   * - ``scan-fault``
     - the 2,500th ``SI`` pin of the placed netlist tied low
     - the trace stops on chain 4
   * - ``scan-trace-fault``
     - the same on the final netlist, and a flip-flop skipped (below)
     - the trace stops on chain 4, and a net of chain 7 reaches two scan inputs
   * - ``scan-final-fault``
     - in the final netlist, the ``SI`` of the 302nd flip-flop of chain 7 moved to the net that feeds the 301st, which is skipped, and the copy simulated with the plusargs of the original
     - chain 7 is 488 flip-flops long in simulation, 489 expected, and does not invert

The simulation has no delays. A zero-delay race between two flip-flops on different branches of the clock would drop or add a flip-flop in the simulated length, which the comparison with the traced length would show. Hold timing of the chains is left to the sign-off timing in the shift mode.

Testbench and mutants
---------------------

The top-level testbench (``tb/rubicon_rot_tb.sv``) checks every output beat and every ring word at the ports against the reference model's vectors. ``make bench`` runs its ten runs in the simulator in about 25 seconds, and ``make bench-p32`` runs them at ``POINTS`` = 32. ``make bench-verilator`` runs them in Verilator, as sign-off does. The two ``both_resets`` runs start from random register values; the design's own assertions are held off until the reset has reached the design, because they would otherwise judge that random state. The workload run requires every interval between output tile starts to equal ``3 N^2 - 14 + 2 L``, which also catches a sequencer that loses one cycle per tile without changing any data.

The unit benches in ``tests/unit`` run in the simulator, each target after its Verilator lint. ``make engine-unit ENGINE_POINTS=32`` runs the engine benches at 32 points, and every other target runs both sizes. The same runs in Verilator have targets whose names contain ``verilator`` (for example ``fft-unit-verilator`` and ``ctrl-verilator-p64``).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Command
     - Runs
     - Time
   * - ``make fft-all``
     - transforms and multiplier, 4 starts each at both sizes, and 10 bad inputs that must fail
     - 7 s
   * - ``make engine-unit``
     - rotation (4 runs) and engine line (6 runs)
     - 5 s
   * - ``make ring-all``
     - ring node at both sizes
     - 1 s
   * - ``make ctrl-unit``
     - top level with 10 runs at each size, and 12 with the engine model
     - 85 s with ``-j3``

In the sign-off mutant check 30 of 30 mutants over all modules and 19 of 20 in control logic are caught. The survivor sticks bit 2 of the engine's command-queue write count at 0. The low two bits, which address the queue, are unchanged, and bit 2 feeds only the comparison that keeps the engine's clock gate open. At most three lines are in the engine at once, so while any line is in flight the low bits of the read and write counts already differ, and when the engine is empty both counts are a multiple of 32, so bit 2 is 0 in both. The comparison therefore gives the same result in every reachable state, and no test at the ports can see the mutant. Two further draws (``--seed 2`` and ``--seed 3``) left ten survivors of the same kinds: equal copies of a register, registers cleared before they are read, and clock gates or SRAM enables that act only while idle.

Checks of the flow
------------------

Global placement stops when an endpoint is not timed (the scan inputs of the chains, which are stitched after this stage, aside), when an SRAM lies outside the die or on another, or when a name in the constraints matches nothing. The first two were seen to fail on a copy of the constraints without ``ring_clk`` (535 untimed endpoints) and on two SRAMs moved onto each other. The power-grid stage stops when a via of the grid could not be made or a supply net is not in one piece. ``make check_floorplan`` holds the placed layout to the floorplan and scan targets (utilization, SRAM orientation and south edge, buffer channels, keep-outs, pin sides, signal layers, chains), and ``make check_floorplan_test`` shows it failing on a committed bad layout with every expected complaint.

The recovery stage stops when its start layout already misses a margin (``make recover-fault``, with a setup margin of 200 ps), and when shift mode misses a margin on a path without an exchanged cell. ``make leakage`` fails on a cell without a Liberty view of the corner (``make leakage-fault``, with a decap cell added to a copy of the DEF), so no cell's leakage is left out without a word. ``make vt-mix`` and ``make clock-report`` read any layout through ``MEASURE_DEF``; ``make signoff`` runs them on the frozen and on the recovered layout, and ``make back-faults`` shows both failing on a bad input.

Checks of the hand-off views
----------------------------

``make signoff`` checks the LEF and the Liberty views of each grade's ECO database, delivered in release 1.2 (``make view-checks``), and of its recovered database, release 1.1's (``make recover-view-checks``), which sign-off does not read. Both read the views as built and never rebuild them, so a missing view fails the check.

``make lef-check`` compares the abstract with the DEF that it was written from: the outline, and each signal pin's name, direction, layer and shape. For each supply net the M9 shapes must equal the DEF's M9 stripes, since the parent connects to those, and every M1 and M2 shape of the supply pins must lie on a supply wire of the DEF. Obstructions are not compared. ``make lef-compare`` holds each ECO abstract, and ``make recover-lef-compare GRADE=fast`` the faster grade's recovered one, to release 1.0's: the outline and every pin, supplies included, with its direction, use, layers and shapes. ``make lef-faults`` moves the ``clk`` pin by 0.96 um in a copy of the abstract, and both checks must then fail on that pin.

``make liberty-check`` reads each corner's Liberty view in OpenSTA around a wrapper with the port budgets of the functional constraints (without driving cells and without the lines that name inner pins), and times the same ports flat on the delivered DEF with its extraction at the same corner. For each input it takes the setup and hold figure that an arc holds (data delay plus setup or hold margin, less the capture clock's latency), and for each output the clock-to-output time from the clock port, largest and smallest, each for rise and fall and each clock. A figure fails when the view is more than 5 ps kinder or more than 5 ps harsher than flat timing. The integration notes give the measured differences. Ports that cannot be compared are listed in the report with their reason: the clock inputs, the resets, which are bounded by a maximum delay and not timed against a clock, unread inputs, ``scan_en`` and constant outputs. ``make liberty-check-fault`` checks the FF view against SS flat timing, and a copy of the SS view with one setup arc lowered by 30 ps, and both must fail with the planted figure.

Each figure is compared at one point of the view's tables only, zero input slew and the 5 fF output load of the constraints, so the rest of each table is not checked.

Constraints of the low-power base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every step of the base reads the constraint files of its mode as the settings list them (``func_sdc``, ``shift_sdc``): the mode's file, then ``constraints/eco_status.sdc`` and ``constraints/status_tlast.sdc``. ``make synth-sdc-check`` (in ``make test`` and the base's own checks) compares the files that synthesis read, in both of its builds, and those named in its stamp with that list, and ``make synth-sdc-check-fault`` shows it failing on a record and a stamp without the last file.

Synthesis warnings of the low-power base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth-warning-check`` (in ``make test`` and the base's own checks) fails when the log of the netlist's synthesis run holds a warning or error line, or lacks the end of the run's self-check proof; the logs of both grades hold none. Synthesis ties a port or wire without a driver low and only warns, so this check is what sees such a net in the netlist's run. ``make synth-warning-check-fault`` shows it failing on a copy of the log with the warning that synthesis gave the RTL without the line driving ``scan_out`` low (in ``make test`` on commit c79b020 with that line removed), and on a copy cut before the proof. The unit-count build keeps the hierarchy, so it warns that the crossings' constraints name pins of flattened modules that it does not have (24 lines); its log is not checked.

The base's SDC views are written by the router's timer after it has read the mode's files on the delivered database with its parasitics at SS, TT and FF, so each holds the grade's period, every port delay and every exception as numbers and object names, with each port budget referred to the register clock pin nearest the mean arrival at all three corners. ``scripts/sdc_view.py`` adds a header and, before each exception, the comment of the exception it came from, and fails on an exception that none matches. It also names each driving cell by its cell alone, since the timer writes it with the library of the first corner it read (SS), and a view so bound stops at its first driving cell when it is read with another corner's Liberty. ``make sdc-readback`` (in ``make lp-view-checks``) reads each view in OpenSTA started clean, with the kit's Liberty of one corner (SS, TT and FF in turn), the SRAM's and the delivered netlist, and nothing of the flow. It fails on any message while the view is read, which is how an unmatched object shows; on any warning of OpenSTA's ``check_setup`` (unconstrained endpoints, unclocked registers, ports without delays, several clocks on a pin, loops); on a ``clk`` period other than the grade's; and on a view that sources a file or names the flow's variables. Two classes are counted and accepted: register clock pins on a net that a tie cell drives (the 128 spare flip-flops), and, in shift mode, endpoints that OpenSTA leaves untimed behind the 23 clock gates, since it passes no edge through a gate whose test enable is held at 1; with only the gates' test enables then held at 0 none of them may remain. ``make sdc-readback-fault`` plants seven faults in copies of the views (a pin that the netlist lacks, an output without delays in each mode, the period as the flow's variable, ``ring_clk`` left out, the mode's files joined as they are, and the driving cells bound to the SS library, read at FF), and each must fail for its reason. Release 2.2's views, read at TT, fail the read-back with the library not found and the rest of the view unread.

``make commit-window`` (in ``make lp-view-checks``) is a report, not a check: at SS, TT and FF, OpenSTA started clean reads the functional view, the delivered netlist and its parasitics and prints the clock arrivals at the commit request's flip-flop and at the first stage of its synchronizer, the request's arrival there, the hold slack of that stage against the request with the crossing's hold exception taken out of a copy of the view and no hold uncertainty, and the first stage's earliest clock arrival less the request flip-flop's latest. These give the ``clk`` edges that can and that must take a commit (:doc:`interface`, section Commit handshake). It fails when a figure is missing or the hold exception is not found once in the view; a view without the exception was seen to fail it.

Release 1.2 ECO
---------------

The ECO's patch (``eco/status_tile_cut.patch``) changes a copy of the testbench along with the RTL, so the locked testbench in ``tb/`` stays release 1.0's and 1.1's. ``make eco-bench`` runs the patched bench's twelve runs on the patched RTL in the simulator, the ten above and two new ones, in 20.8 seconds in all. The ECO's sign-off configurations run the same twelve in Verilator.

* ``test=status`` reads ``STATUS`` on every ``ring_clk`` edge. It checks no set from 20 beats discarded while waiting, from a complete tile that takes a commit, or from a TUSER beat right after beat 4,095; a set from cuts in place of beat 1, beat 2,048 and beat 4,095, each cleared by the commit taken at a later TUSER beat; and a TUSER beat that cuts a tile and takes a commit, after which bit 0 drops, bit 3 stays set and the next tile uses the new set.
* ``test=status_resets`` checks the clearing by a ``clk`` reset in mid-tile with the source still sending and random ring traffic (``STATUS`` reads 0x0002 afterwards), no set from a TUSER beat while waiting, the flag kept across a ``ring_clk`` reset alone (the first access after it reads 0x000A) and a later commit still clearing it, a cut during a ``ring_clk`` reset (first access 0x0008), and both resets from 0x000D (first access 0x0002).

The bench's model of the ring predicts bit 3 in every ``STATUS`` reply of every run instead of masking it: a reply registered before the third ``ring_clk`` edge after the flag's event must carry the old value, the third may carry either, and from the fourth on it must carry the new one. In ``test=status`` each change is timed at both phases of ``ring_clk`` against the event, and the bench also checks that the edge at which the new value first shows (3 or 4) is the one the phase predicts, which catches a synchronizer with a stage too many or too few. Measured at 941 ps, the first reply with the new value came at edge 4 when the first ``ring_clk`` edge fell within two ``clk`` periods of the event (three sets, one clear) and at edge 3 otherwise (one set, two clears); at 888 ps the bounds were the same.

Each new check was seen to fail on a broken copy of the patched RTL, run with the two new runs only:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Planted fault
     - ``status``
     - ``status_resets``
     - First error
   * - a taken commit does not clear the flag
     - fail
     - fail
     - take after a cut, bit 3 reads 1 at edge 4
   * - a TUSER beat while waiting sets it
     - fail
     - fail
     - TUSER while waiting, bit 3 reads 1
   * - a take wins over a cut in one beat
     - fail
     - pass
     - cut and take in one beat, bit 3 reads 0 at edge 4
   * - the ``ring_clk`` reset clears the synchronizer
     - pass
     - fail
     - first access after the reset reads 0x0002, expected 0x000A
   * - one synchronizer stage more
     - fail
     - fail
     - cut at beat 1, bit 3 reads 0 at edge 4
   * - one synchronizer stage less
     - fail
     - pass
     - edge of the first new value differs from the phase's, and bit 3 reads 1 at edge 2
   * - the ``ring_clk`` reset holds the synchronizer
     - pass
     - fail
     - cut during the ring reset, first access 0x0000, expected 0x0008
   * - no ``clk`` reset of the flag, no start value
     - fail
     - fail
     - bit 3 reads x after both resets
   * - no ``clk`` reset of the flag, a start value given
     - pass
     - fail
     - ``clk`` reset in mid-traffic, bit 3 reads 1
   * - no cut at beat 1
     - fail
     - pass
     - cut at beat 1, bit 3 reads 0
   * - no cut at beat 4,095
     - fail
     - pass
     - cut at beat 4,095, bit 3 reads 0
   * - a complete tile sets it
     - fail
     - fail
     - TUSER while waiting, bit 3 reads 1

The ECO database gets the project's own checks as the recovered one does (``make eco-checks``): the line latency and the four-state check on the patched RTL, the four-state check on the patched RTL's synthesized netlist and on the ECO netlist, and the scan shift through the ECO netlist, with the chains traced from it. ``make view-checks`` runs the LEF and Liberty checks on its views (``make recover-view-checks`` on release 1.1's), and ``make eco-equivalence`` proves the ECO netlist equal to the patched RTL with the equivalence checker, as CI does for the placed netlist.

A cut accepted in the two ``clk`` cycles before a ``clk`` reset takes effect sets the flag until the reset clears it, so the bench treats bit 3 as free during a ``clk`` reset. The bench drives ``ring_rst_n`` at the phase that the existing runs use, which can fall on a rising ``ring_clk`` edge; both simulators resolve it the same way, and the race is left as it is.

Release 1.3 spare cells
-----------------------

The spare database of each grade (:doc:`specification`, section Spare cells) gets the four-state check and the scan shift simulation of its netlist, and three checks of its own. ``make spares-checks`` runs them on ``build/flow/spares.v`` and ``spares.def`` (``GRADE=fast`` on the faster grade's), and ``make signoff`` runs it on both grades.

The scan tracer knows a spare flip-flop by its connections: every input on a net driven only by tie cells or constants, and no output that reaches a load or a port. It leaves such flip-flops off the chains and counts them (``118 spare flip-flops off the chains``), and still fails on any other scan flip-flop that is on no chain. ``make scan-spare-fault`` shows both sides on two copies of the spare netlist, one where a spare flip-flop's QN drives its cluster's inverter and one where a functional flip-flop of chain 7 is cut out and its inputs tied like a spare's. Both fail with ``1 scan flops are on no chain``.

``make spare-check`` (``scripts/spare_check.py``) holds the spare DEF to the plan. It finds the spares by their connections and checks them against their names both ways, then checks each cluster's mix, masters and Vt, that the tie-high cell drives the 9 high inputs and the tie-low cell the 15 low ones, that no output is connected, the totals of 59 clusters and 708 cells, and that every functional flip-flop lies within 25 um (Manhattan, centre to centre) of every cell of at least one complete cluster. It prints the count per region and type and the farthest flip-flop. ``make spare-check-fault`` runs it on a copy of the DEF without one cluster (``58 clusters, 59 expected`` and ``696 spare cells, 708 expected``) and on a copy with one NAND2 input left open (``spare_engine_10_nand2 is named as a spare, but its input B is on no net``), and passes only when both fail for those reasons.

The stage's second session stops when a spare is not dont_touch, and when the unclocked register pins differ from the spare flip-flops' clock pins; ``make spares-fault`` disconnects the clock of one functional flip-flop in that session and sees it stop. ``make vt-mix`` on the spare DEF gives the shares of all cells and of the cells without spares and judges both alike: it fails when either SLVT share is over 35% or either RVT share is under 30%. ``make vt-mix-rvt-fault`` (in the base's own checks) turns every RVT cell of the base's spare DEF but the spares into LVT, and the check must then fail on RVT twice, for all cells and without the spares, and not on SLVT.

On the spare databases of both grades the four-state check and the scan shift simulation passed, with 16 chains of the lengths and inversion of release 1.2 and 118 spare flip-flops off them, and the spare check found the farthest flip-flop 21.63 um (release 1.0's grade) and 21.65 um (faster grade) from its cluster (run record "Spare cells").

Release 1.4 metal-only ECO
--------------------------

The second patch (``eco/status_tlast.patch``) changes the copy of the testbench along with the RTL, on top of release 1.2's patch. The Python reference model computes pixels only and has no ``STATUS``, so the model of bits 3 and 4 is the bench's model of the ring. The bench's model of the ring now predicts bits 3 and 4 in every ``STATUS`` reply of every run, each with the lag window of bit 3, and the bit 4 tests share two runs with the bit 3 tests, since sign-off takes at most 12 runs: ``test=status_tlast`` runs the tests of ``test=status``, both resets at their minimum length once every complete tile is out, and the TLAST tests; ``test=status_tlast_resets`` does the same with the tests of ``test=status_resets``. ``make metal-bench`` runs the twelve runs on the patched RTL in the simulator (all pass), and the metal sign-off configurations run them in Verilator.

* ``test=status_tlast`` times four sets and three clears of bit 4 at both phases of ``ring_clk``: TLAST high on 20 discarded beats (no set) and then on a TUSER beat (set), a take followed by three tiles with TLAST in place on every column (no set), TLAST missing on beat 63 of a column, TLAST early on beat 10, and TLAST on a TUSER beat that takes a commit (the flag stays set).
* ``test=status_tlast_resets`` runs with 30% random ring traffic: TUSER beats in place of beat 63 with TLAST low (bit 3 only) and high (bits 3 and 4), a take that clears both, TLAST missing on beat 4,095 (bit 4 only), a ring reset with bit 4 set (kept, and read in the first ring access), TLAST out of place during a ring reset, a ``clk`` reset in mid-tile (cleared), and both resets from 0x001F (0x0002 afterwards).

``make metal-bench-old`` runs the two new runs on release 1.3's RTL, which reads bit 4 as 0, and passes only when both fail on a ``STATUS`` reply: both fail at the first bit 4 event (``STATUS bit 4 reads 0, expected 1``). A check that expects bit 4 at 0 cannot fail there, so the tests of TLAST in place and of discarded beats share their step with a check that expects a 1, and their own part is shown by the planted faults below. Each fault was planted in a copy of the patched RTL and run with the two shared runs at 941 ps; every one fails at least one of them:

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Planted fault
     - ``status_tlast``
     - ``status_tlast_resets``
     - First error
   * - a taken commit does not clear the flag
     - fail
     - fail
     - take, then TLAST in place over three tiles: bit 4 reads 1
   * - a take wins over a set in one beat
     - fail
     - pass
     - TLAST on a TUSER beat that takes a commit: bit 4 reads 0
   * - no clk reset of the flag, no start value
     - fail
     - fail
     - first reset: bit 4 reads x
   * - no clk reset of the flag, a start value given
     - pass
     - fail
     - clk reset in mid-tile: bit 4 reads 1
   * - a cut also sets the flag
     - fail
     - fail
     - cut at beat 1 (bit 3 test): bit 4 reads 1
   * - discarded beats count
     - fail
     - fail
     - TUSER while waiting (bit 3 test): bit 4 reads 1
   * - a TUSER beat judged by count like a fill beat
     - fail
     - fail
     - cut at beat 4,095 (bit 3 test): bit 4 reads 1
   * - TUSER beats never set it
     - fail
     - fail
     - TLAST on discarded beats, then on TUSER: bit 4 reads 0
   * - only a missing TLAST sets it
     - fail
     - fail
     - TLAST early on beat 10: bit 4 reads 0
   * - only an early TLAST sets it
     - fail
     - fail
     - TLAST missing on beat 63: bit 4 reads 0
   * - beat 4,095 not checked
     - pass
     - fail
     - TLAST missing on beat 4,095: bit 4 reads 0
   * - column off by one (i mod 64 = 0)
     - fail
     - fail
     - TUSER while waiting (bit 3 test): bit 4 reads 1
   * - column of 32 (i mod 32 = 31)
     - fail
     - fail
     - TUSER while waiting (bit 3 test): bit 4 reads 1
   * - synchronizer skipped
     - fail
     - fail
     - bit 4 reads 1 at edge 2
   * - one synchronizer stage
     - fail
     - fail
     - bit 4 changed at edge 3 where the phase predicts 4
   * - one synchronizer stage more
     - fail
     - fail
     - bit 4 reads 0 at edge 4
   * - ring_clk reset clears the synchronizer
     - pass
     - fail
     - ring reset with bit 4 set: bit 4 reads 0
   * - ring_clk reset holds the synchronizer
     - pass
     - fail
     - TLAST early in ring reset: bit 4 reads 0
   * - bits 3 and 4 swapped in the read
     - fail
     - fail
     - cut at beat 1: bit 3 reads 0

Measured at both periods, the first reply with the new value of bit 4 came at edge 4 when the first ``ring_clk`` edge fell within two ``clk`` periods of the accepting edge and at edge 3 otherwise, as for bit 3. The framing run drives TLAST out of place on purpose and reads no ``STATUS``, so its bit 4 prediction is never compared with a reply. The 32-point bench does not run on the patched copies, and the planted faults ran at 941 ps only.

The metal database of each grade gets the project's own checks as the spare database does (``make metal-checks``): the line latency and four-state check on the twice-patched RTL, the four-state check on its synthesized netlist and on the metal netlist, and the scan shift simulation of the metal netlist with the chains traced from it, which now carry the used spare flip-flops. Three checks are its own, each seen to fail on a planted fault:

* ``make metal-spare-check`` reads the stage's list of used spares, holds every other spare to the plan (tied at its level to its own cluster's tie net, outputs open, master and RVT, 708 spare cells in all), and measures the reach from every flip-flop to every cell of the nearest cluster that the change left whole against the plan's 25 um (specification, section Metal-only ECO), which both metal databases miss. The fault target judges its planted faults with the reach left out. ``make metal-spare-check-fault`` fails on a copy of the DEF with one input of an unused NAND2 left open and on a copy of the list without the first used spare.
* ``make metal-scan-check`` finds each used spare flip-flop on a chain of its own clock domain (chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``). ``make metal-scan-fault`` fails on a copy of the netlist in which a used spare is bypassed in its chain, and on a copy of the list that gives one used flip-flop the other domain.
* ``make metal-net-changes`` compares the spare DEF with the metal DEF net by net and writes each changed net with the pins that joined or left it and the layers of the change (``runs/metal_nets.txt`` and ``runs/fast_metal_nets.txt``). It fails on a net changed without a pin change and on changed wiring outside M1 to M5 and V1 to V4, and ``make metal-net-changes-fault`` shows it failing on a copy of the spare DEF with one wire copied to M6.

``make metal-equivalence`` proves a copy of the metal netlist equal to the twice-patched RTL with the equivalence checker. In that copy the five spare flip-flops that hold the new registers take the registers' names, and each clone hands its loads to its register's QN net and is left without a load, because the checker pairs registers by name and found no partner for a clone (``INCONCLUSIVE`` on the literal netlist). Sign-off's ``equiv`` and ``rtl`` compare the literal metal netlist, clones included.

Release 2.0 low-power base
--------------------------

The base's bench is release 1.4's with a third patch (``tb_lp/status_tlast_commit.patch``), which ``make lp-src`` applies after the two locked ones into ``build/lp/src``. It adds one test to ``test=status_tlast``, after both resets: a tile with TLAST missing on beat 4,095 followed at once by the next tile's TUSER beat, which takes a commit written while the first tile streamed, and a tile with TLAST early on beat 2,000 that a TUSER beat taking a commit cuts at beat 2,001. The bench checks that each take came exactly one cycle after the beat with TLAST out of place, lets the replies up to the third ``ring_clk`` edge after the take read bit 4 either way, and requires 0 from the fourth: ``STATUS`` reads 0x0000 after the first case and 0x0008 (bit 3 alone) after the second. ``make lp-bench`` runs the twelve runs on the base's RTL in the simulator (all pass), ``make lp-bench-1.4`` runs ``test=status_tlast`` with the new test on release 1.4's RTL (passes), and the base's sign-off configurations run the bench in Verilator.

An assertion of ``rot_sram`` (``clock_on_access``) checks at each falling edge of ``clk`` that the macro's clock was high in that cycle exactly when the SRAM was accessed or the gate was held open by the reset or ``scan_en`` before the rising edge. It judges a cycle only where that condition was known, since the latency and four-state benches start without a reset. The top-level bench never raises ``scan_en``, so shift is shown by a unit bench of the wrapper alone (below).

``make lp-bench-fault`` plants five faults in copies of the base's RTL and passes only when each fails its run with the expected message:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Planted fault
     - Run
     - First error
   * - gate enabled in every cycle
     - ``workload``
     - ``rot_sram`` assertion
   * - gate enabled on writes alone
     - ``workload``
     - ``rot_sram`` assertion
   * - gate not held open in reset
     - ``workload``
     - ``rot_sram`` assertion
   * - the set of the beat before a take held one beat longer
     - ``status_tlast``
     - take right after TLAST missing on beat 4,095: bit 4 reads 1, expected 0
   * - a take right after a set does not clear bit 4
     - ``status_tlast``
     - the same

The two bit 4 faults pass release 1.4's own runs, so the new test closes a gap of release 1.4's bench. Sign-off's mutants of the base's RTL (``make signoff-ci-lp``) caught the bars' share, with one survivor, the engine's command queue mutant that survives in every release. ``make lp-checks`` runs the line-latency, four-state and scan shift checks, the scan tracer's fault and the spare check with its faults on the base (64 clusters, 768 cells, 25 um), and ``make lp-equivalence`` proves the base's netlist equal to its RTL.

``make sram-gate`` (in ``make test``) runs a unit bench of the base's SRAM wrapper, ``tests/unit/sram_gate_tb.sv``, with the kit's clock-gate cell model and the macro model: 20 cycles of reset with random chip enables, a write of every word, 3,000 cycles of random reads, writes and idle cycles, 1,000 cycles of shift with random chip and write enables, 50 of shift in reset, and a read of every word. In every ``clk`` period it counts the rising edges of the macro's clock and requires one exactly when the SRAM was accessed, or in reset, or in shift, and none otherwise (4,583 cycles judged, 2,041 of them without an edge); it checks every read against a model of the memory, so that the final read of every word shows that shift wrote none; and it requires that the RTL's assertion stays silent. ``make sram-gate-fault`` plants three faults in copies of the wrapper and passes only when the bench fails each with the expected message:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Planted fault
     - First error
   * - gate not held open in shift (test enable tied low)
     - ``clock_on_access`` assertion, and no edge in each cycle of shift
   * - macro enabled by ``ce`` in shift
     - read data after shift differs from the model
   * - gate not held open in reset
     - no edge in a cycle of reset with the chip enable low, and the assertion

Known weaknesses
----------------

Every known weakness and miss of the releases is listed here with its reason. The first is a miss of one of the project's own checks and is pending. None of the others fails a check.

Miss of release 1.4
~~~~~~~~~~~~~~~~~~~

Reach of the spares left by release 1.4's metal change (``metal_spare_reach``, pending)
   Release 1.4's metal change leaves fewer whole spare clusters near the input unit and the controller. ``make metal-spare-check`` holds the clusters left whole to the plan's own reach of 25 um, a rule fixed before any change was made, because a second change needs its spares as near as the first did. The farthest flip-flop lies 45.2 um from a complete cluster in the release 1.0 grade and 69.0 um in the faster grade, with 1,076 and 1,786 flip-flops beyond 25 um, so the check fails on both metal databases and ``make signoff-releases`` exits 2. Release 1.4's own figures had set the bound at 70 um from that measurement. The miss is release 1.4's and stands in ``signoff/pending``. A metal change cannot add clusters, so it stays with release 1.4, and the low-power base gives the I/O column twice as many clusters.

Kit and models
~~~~~~~~~~~~~~

SRAM views typical only
   The kit's SRAM has a typical timing and power view only, so the block carries a 10% derate on the SRAMs at every corner, and every figure that depends on the SRAMs' timing or power, leakage among them, is an estimate.

One set of extraction rules
   The ASAP7 kit has one set of extraction rules, so the slow and the fast hand-off SPEF carry the same extraction.

No antenna check
   The kit has no antenna rules, so sign-off's ``antenna`` item is not applicable in every release.

Testbench and simulation
~~~~~~~~~~~~~~~~~~~~~~~~

Surviving mutant of the command queue
   One mutant of the engine's command queue survives in every release, the low-power base included. It changes only a comparison whose result cannot differ while at most three lines are in the engine (section Testbench and mutants), so no test at the ports can see it.

Assertions held off in random-start runs
   The testbench's random-start runs hold the RTL's own assertions off until the reset has reached the design, because they would otherwise judge random state.

Phase of the ring reset
   The bench drives ``ring_rst_n`` at a phase that can fall on a rising ``ring_clk`` edge. Both simulators resolve it the same way, and the race is left as it is.

Scan shift without delays
   The scan shift simulation runs without delays. A zero-delay race between flip-flops on different branches of the clock would show as a change of the simulated length against the traced one, and the hold timing of the chains is left to sign-off's timing in shift mode.

``STATUS`` bit 3 during a ``clk`` reset
   A cut accepted in the two ``clk`` cycles before a ``clk`` reset takes effect sets the flag until the reset clears it, so the bench treats bit 3 as free during a ``clk`` reset.

One-period pulse of ``STATUS`` bit 4
   A commit taken at the beat right after a beat with TLAST out of place clears bit 4 one ``clk`` period after it was set. The base's bench patch tests that case at the ports on release 1.4's RTL and on the base, but whether a ``STATUS`` read catches the pulse depends on the phase of ``ring_clk``, so the test accepts either value up to the third ``ring_clk`` edge after the take.

Planted TLAST faults at one period
   The planted faults of release 1.4's bench ran at 941 ps in the simulator only, and the 32-point bench does not run on the patched copies. The sign-off bench runs the two runs that the bit 3 and bit 4 tests have in common at both periods in Verilator. The mapping onto spares is shown right by sign-off's ``equiv`` and ``rtl``, not by faults planted in the metal netlist.

Bit 4 prediction of the framing run
   The framing run drives TLAST out of place on purpose and reads no ``STATUS``, so its prediction of bit 4 is never compared with a reply.

Which TUSER beat takes a commit
   The bench starts no tile while a commit is crossing, so no test at the ports times the TUSER beat that takes a commit against the ``ring_clk`` edge that raises the request. The rule that the interface gives (section Commit handshake) is derived from the RTL and from the delivered layout's figures (``make commit-window``), not simulated.

``scan_out`` before the stitch
   Synthesis ties a port without a driver low and only warns, so the RTL without the line that drives ``scan_out`` low gives the same netlist as the RTL with it, and the same placed layout: in ``make test`` on commit c79b020 with the line removed, the synthesized netlists of both grades and the 941 ps grade's placed DEF and netlist were byte-identical to those of the unchanged commit. No output of any netlist can show the line missing. The four-state check on the RTL and the synthesis warning check see it; the top-level bench does not look at ``scan_out``.

Shift of the base's SRAM gates
   The top-level bench never raises ``scan_en``. The SRAM gates in shift are simulated only by the wrapper's unit bench (``make sram-gate``), and sign-off sets aside the mutants that show only in shift.

Equivalence
~~~~~~~~~~~

Registers compared by behaviour
   The equivalence check compares registers by behaviour, not one to one. The reference and the netlist have the same state bits, but the checker ended inconclusive when asked to pair them (document "Tools", section Notes).

Clones in the metal netlist
   The equivalence checker found no partner for a spare flip-flop that clones an existing register and ended inconclusive on the literal metal netlist. It proves a copy in which the used spares carry their registers' names and each clone's loads are moved to its register (section Release 1.4 metal-only ECO). Sign-off's ``equiv`` and ``rtl`` compare the literal netlist, clones included.

Layout and flow
~~~~~~~~~~~~~~~

DRC on samples of the die
   The drc deck of the sign-off command checks windows sampled from the die, not all of it, so a violation outside the sampled windows would not be seen.

Corners not timed inside the stages
   Inside the recovery, hold at SS and setup at TT and FF are not timed, inside the ECO stage neither is shift mode, and the spare and metal stages do not time TT. Only sign-off checks them.

Joint inputs in the flow's timer
   The flow's own timer takes gate inputs that carry one signal as switching together, so its hold repair reads such paths up to 21 ps harsher than sign-off, which costs only hold buffers. Only the views are written with that setting off (document "Tools", section Notes).

Thresholds of the metal stage
   The metal stage picks taps, clones and leaves by its own timer's slack, which reads some paths harsher than sign-off. Its thresholds (100 ps for a tap, 30 ps for a leaf) were set from the faster grade's first runs.

Reasons for nets moved by the spare stage
   The reason given for each existing net that the spare stage's router moved rests on its distance to the new cells and wires, since the router reports only counts of violations. Two nets of the faster grade lie 0.14 and 0.17 um from the nearest spare, and three of its clock leaf nets moved their wires with pins and buffers unchanged (run record "Spare cells"). Release 1.2's gap of five nets in each grade was traced the same way.

M4 jogs of the tie nets
   The tie nets run on M1 to M3, but about half of them also take short M4 jogs, because the spare stage gives them no layer bound of their own.

Spare check by totals
   The spare check counts clusters and cells per region but judges only the totals. The I/O column's clusters are found in each grade's layout, so a spare name can stand at another place in the other grade.

Hold buffers on SRAM nets of the base
   Release 2.0's faster grade kept hold buffers on 3 SRAM write-data nets, and both grades had hold buffers on the buffers and inverters before 154 and 106 SRAM input nets; release 2.1, with the branch buffers placed halfway to their gates, had none (run record "SRAM clock branches of the base"). Release 2.0's routed layout was never timed without its three buffers; its path reports give an estimate of about +13, +3 and +13 ps at FF. In release 2.2 the release 1.0 grade's new layout has 6 write-data nets of ``INT_1``'s two SRAMs driven by a hold buffer, and 17 SRAM input nets with a hold buffer on the buffers and inverters before them (``make clock-report``). ``INT_1``'s SRAMs are the least early there, 29.7 ps ahead of their registers at FF, where release 2.1's least was 34.3 ps. The faster grade has none. Sign-off passes with them; the tree was not tuned for it.

Reach of the base's spares after a change
   The low-power base has 10 spare clusters in the I/O column in place of 5, but whether a second change of release 1.4's size keeps every flip-flop within 25 um of a complete cluster was not shown, since no change was made on the base.

IR drop of the low-power base (release 2.0, closed in release 2.1)
   The static IR drop of release 2.0's base rose to 1.08% and 1.29% from release 1.4's 0.78% and 0.83%, although the power fell, because the SRAM branches' ``BUFx12`` buffers stood side by side at the clock root. Release 2.1 spreads them along their routes, and the drop was 0.75% and 0.78%; in release 2.2 it is 0.73% and 0.86%, with no clock-root buffer at the worst node.

Skew of the release 1.0 grade's base
   From release 2.1 half of the wire to each channel loads the branch net of its SRAMs. The registers under ``INT_2``'s branch net (``clknet_1_1_0_clk``) became the latest, and ``clk`` skew at SS rose from 26.1 to 33.8 ps in release 2.1 and is 33.9 ps in release 2.2 (sign-off 34.4 ps), against the limit of 47.0 ps. The tree was not rebalanced for it.

Hand-off views
~~~~~~~~~~~~~~

Shift mode of the SDC read-back
   OpenSTA, which reads the base's SDC views back, passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode it leaves the registers behind the 23 gates untimed (10,716 endpoints). The read-back shows that the view constrains them by releasing only the gates' test enables, not by timing shift as the view states it; sign-off's timer times them.

SDC views of release 2.2 bound to the SS library (closed in release 2.3)
   Release 2.2's SDC views named each driving cell with the SS library, so a timer with only the TT or the FF Liberty stopped reading them at the first driving cell and lost the rest of the view. The read-back read them at SS alone. From release 2.3 the driving cells name no library and each view is read back at all three corners.

SDC views of releases 1.0 to 1.4
   The SDC views of releases 1.0 to 1.4 stay as released: each mode's constraint file joined with the changes' bounds, which need the flow's period variable and the sign-off helper. Only the base's views are written by the timer and read back.

Liberty check at one point of each table
   The Liberty check compares each arc at one point of its tables only, zero input slew and the 5 fF output load of the constraints. The port arcs of releases 1.1 to 1.4 were not compared with each other one by one, and each release's views are held to flat timing of their own database.

No OCV derate on clock-to-output arcs
   The clock-to-output arcs of the Liberty views carry no OCV derate, so the parent's own cell-delay derate must reach the block (integration notes, section Timing views).

M9 straps joined in twos
   The power grid joins the M9 straps of a net only in twos through M8, so the parent must strap over every M9 pin (integration notes, section Power).
