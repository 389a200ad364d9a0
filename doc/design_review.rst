Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below was shown with a failing case and then fixed in the plan. A later review of the plan added cases 12 and 13, a review of the signed-off layout added cases 14 to 20, and the review of the plan changed for release 1.2 (section Tile cut short of the specification), by one reviewer who saw only the requirements and the changed plan, added cases 21 to 29. The review of the plan changed for release 1.3 (section Spare cells of the specification), again by one reviewer with only the requirements and the changed plan, added cases 30 to 38. The review of the plan changed for release 1.4 (section Metal-only ECO of the specification and section TLAST out of place of the interface document), by one reviewer with only the requirements and the changed plan, added cases 39 to 50; where a finding was no fault of the plan, the fix column says so and names what shows it. The review of the plan changed for release 2.0 (section Low-power base of the specification), by one reviewer with only the requirements and the changed plan, added cases 51 to 58. The last column names the test or run that covers each one; the bench runs are those of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Pixels entered as 8p leave no headroom. A half-pixel shift of a full-scale edge overshoots by about 14%, the inverse saturates its partial sums, and a bright row with a thin dark line comes out wrong far from the line (the model's accuracy run measures 648 levels at 16 or more columns from a thin line, and 1,310 at worst). The bit-exact bench cannot see it, because the model does the same.
     - serious
     - Pixels enter as 4p and leave as rne(x / 4), saturated. With 4p the largest error against a floating-point rotation is 33 levels, most of it from the 10-bit phase, as stated in :doc:`model`.
     - Model accuracy run against a floating-point rotation (``make model-accuracy``); bench tiles with thin lines and full-scale steps in every run.
   * - 2
     - A ring reset during a commit: the ``clk`` side still sees the request for 2 to 3 edges, so a tile start in that window copies a shadow set that the reset is changing. A stale acknowledge can also end a new commit.
     - serious
     - A commit set without reset, changed only by a commit and held while the request or the synchronized acknowledge is high; copy only while the synchronized request is high; four-phase handshake; status bit after a ``clk`` reset alone.
     - ``test=ring_reset`` (ring reset in each phase of the handshake, then a commit and a readback); ``test=clk_reset`` (commit pending across a ``clk`` reset).
   * - 3
     - Synchronous resets cannot reach flip-flops behind a closed clock gate: after a ring reset a margin of 6 still reads 6, and from a random start the idle engine's counters stay random.
     - serious
     - Every clock gate is open while its domain is in reset; the minimum reset lengths count the gated branches.
     - ``test=both_resets`` from a random start; the four-state simulation after reset; register readback in ``test=ring_reset``.
   * - 4
     - The active set swaps at a tile start while pass 3's last lines are still in the engine, so the last rows would take the new tile's coefficients.
     - serious
     - Each line carries its own command, fixed at its first read.
     - ``test=ring`` (commit between tiles sent back to back, margin 0, earlier tile checked).
   * - 5
     - Ring writes during a pending commit either break the held-stable rule or are dropped, and a second commit is ignored without a sign.
     - serious
     - Shadow writes always accepted; the commit set holds the crossing data; a refused commit sets the refused flag and a status bit; 5-bit hop count.
     - ``test=ring`` (writes and a second commit while a commit is pending, input idle).
   * - 6
     - The plan's constants hold only for 64 points, though 32 is an accepted size.
     - serious
     - Every constant derives from ``POINTS`` in ``rot_pkg``.
     - Synthesis and the bench at ``POINTS`` = 32 (``make bench32``), recorded in runs/.
   * - 7
     - A 256-entry quarter-wave table cannot give cos 0 = 1.0 where the quadrants meet, which zeroes the DC bin of every line. Model and RTL would agree.
     - minor
     - The folded index 256 gives exactly 16,384.
     - Model test (flat tile at zero shift unchanged); flat tile in the bench vectors.
   * - 8
     - The latency table undercounts the longest pass: the write side to the farthest buffer needs one cycle more than budgeted.
     - minor
     - Write side budgeted at 11 cycles; a table for each pass from placed positions; transport registers about every 250 um.
     - Line latency measurement for every pass (``make latency``), in the run record of the first placement.
   * - 9
     - A synchronous reset on every flip-flop costs about 8,600 cells and puts a gate in every butterfly feedback loop.
     - minor
     - Only control, valid, handshake, address, counter and ring flip-flops are reset.
     - Cell count per unit at first synthesis; the four-state simulation after reset.
   * - 10
     - Rails in the 10 um buffer channels are cut at both ends by macros and reached only by M9 stacks, so a channel between M9 straps is unpowered.
     - minor
     - An M9 VDD and VSS pair inside every channel and at least one pair over each macro.
     - CI fails on an unconnected supply; sign-off grid and IR checks.
   * - 11
     - A node in ring reset could send all-zero words, which the next node would execute as reads of address 0.
     - minor
     - ``ring_out_valid`` is low during ring reset; a node executes only valid words with done clear.
     - ``test=ring_reset`` (ring reset while traffic passes).
   * - 12
     - A commit made while tile 2 waits complete in its input buffer is taken at tile 2's engine start, so tile 2 is rotated with the parameters meant for tile 3. No port shows an engine start.
     - serious
     - The commit is taken when the input unit accepts a TUSER beat, and the set in force then is stored with that tile's input buffer for all three passes and the trim.
     - ``test=ring`` (tile 2 waiting, commit, tile 3).
   * - 13
     - After a ``clk`` reset in mid-tile the input unit has no rule for finding the next tile start, so a unit that counts beats joins parts of two tiles until the next reset.
     - serious
     - After reset the input unit discards beats until TUSER; a TUSER inside a tile restarts the fill of the same buffer.
     - ``test=clk_reset`` (source continues in mid-tile); ``test=framing``.
   * - 14
     - The pending list held a row on the locked cell figure (100,000 against the estimate of about 50,000), under which no check fails. The figure is the plan's ceiling, and the row kept a release from passing.
     - minor
     - The row is removed; the specification states the estimate, the ceiling and the synthesized and placed counts.
     - Sign-off ``size`` and ``lock`` with an empty pending list, and the release run.
   * - 15
     - The scan shift simulation ran on the placed netlist, while hold repair after the clock tree put its buffers mostly on scan inputs, that is on the chains of the delivered netlist.
     - serious
     - A tracer takes each chain's length and inversion from a netlist; ``make signoff`` shifts all 16 chains of the final netlist of the delivered database.
     - ``make scan-sim-final``; ``make scan-final-fault`` and ``make scan-trace-fault`` fail on a chain broken in a copy of the final netlist.
   * - 16
     - The RTL held 30 register bits that nothing read, the top two bits of each translation, which synthesis removed and which kept the equivalence check from pairing registers.
     - minor
     - The set holds the 14 translation bits that reach the shift; bits 15:14 read back as bit 13 and writes to them are ignored.
     - ``test=ring`` (readback of translations with bits 15:14 set), the ring unit bench at both sizes, sign-off ``equiv`` and ``rtl``, and the equal state-bit counts of the equivalence check (run record "Closure of the frozen layout").
   * - 17
     - The bench, the unit benches and the line-latency check ran in Verilator, though no failure of the team's simulator had been seen.
     - minor
     - They run in the simulator; Verilator keeps lint and the bench build that sign-off also makes.
     - ``make bench``, ``make fft-all``, ``make engine-unit``, ``make ring-all``, ``make ctrl-unit``, ``make latency`` and ``make latency-fault``.
   * - 18
     - No worst path was on record, only the worst slack, so neither the limit of the clock nor the recovery's margins could be judged.
     - minor
     - The five worst setup and hold paths and the shift-mode paths are recorded with what dominates each.
     - Run record "Worst paths of the frozen layout".
   * - 19
     - Figures disagreed between documents (a static drop of 0.8% in the integration notes against 0.70% in the README).
     - minor
     - Every figure names the run that gave it, and the integration notes and the README take the delivered run's.
     - Run records "Closure of the frozen layout", "Threshold-voltage recovery" and "Release 1.0".
   * - 20
     - The release bars (``--release``) had never been run.
     - serious
     - ``make signoff`` runs the whole sign-off of both layouts with the release bars.
     - Run record "Release 1.0".
   * - 21
     - The read of ``STATUS`` bit 3 was drawn on address bit 4, so a read of 0x08 would never show the flag and a read of 0x10 would.
     - serious
     - The read decodes address bit 3 (ring word bit 19) high and the other seven address bits low; the text of the plan was wrong, the stage was not.
     - Sign-off equiv and rtl of the ECO database against the patched RTL; equivalence of the ECO netlist (``make eco-equivalence``); ``test=status`` reads 0x08.
   * - 22
     - A new flip-flop given the clock leaf of its nearest flip-flop can land on a gated leaf (input lanes, shadow set, idle engine) and miss the one-cycle cut or never sample the flag.
     - serious
     - A leaf qualifies only if buffers and inverters alone lead back to the clock port; the stage stops if none is found.
     - ECO stage log (leaves chosen); bench and gatesim of the ECO sign-off on its final netlist; clock report of the ECO database.
   * - 23
     - A crossing bound of one ``ring_clk`` period lets the flag reach the first stage up to 4 ns late, which breaks the stated lag (a clear at edge 4 could still read 1).
     - moderate
     - The crossing is bounded at 500 ps, under 4 ns less three ``clk`` periods and the trees' insertion difference at both grades, and the interface states the derivation.
     - ECO sign-off (``slack`` and ``exceptions``, func and shift); ``test=status`` measures the lag at both ``ring_clk`` phases.
   * - 24
     - The event table said a cut after beats 1 to 4,095, which read as setting the flag on a TUSER right after a complete tile and left a TUSER right after beat 0 uncovered.
     - moderate
     - The row names a TUSER beat accepted in place of beat 1 to 4,095 (after beats 0 to 4,094), so a TUSER after a complete tile does not set it and one after beat 0 does.
     - ``test=status``: cut at beat 1 and at beat 4,095, and a TUSER after a complete tile.
   * - 25
     - The ECO stage had no timing step, on a database that the recovery left within a few ps of setup, and taps on control nets could push an endpoint negative.
     - moderate
     - The stage times func mode at SS and FF after routing and stops on negative slack; sign-off of the ECO database times both modes at every corner.
     - ECO stage report (before and after); ECO sign-off ``slack``; run record of the ECO.
   * - 26
     - The ECO's constraints, read by every mode after its own SDC, would reach the frozen flow, where they match nothing.
     - moderate
     - Only the ECO stage, the ECO sign-off configurations and the ECO's hand-off SDC read them.
     - CI flow through placement with the frozen SDC; ECO sign-off ``sdc`` and ``exceptions``.
   * - 27
     - The claim that bit 3 reads 0 in the first ``ring_clk`` cycle after a ``clk`` reset rested on 16 cycles outlasting the lag, which does not hold by the numbers.
     - minor
     - The interface derives it from the reset's timing: the flag clears within three ``clk`` periods of the first edge that samples ``rst_n`` low, long before the reset's end.
     - ``test=status_resets`` (``clk`` reset in mid-traffic, then the first access).
   * - 28
     - The estimate named two cells for the cut but counted three, so its totals did not add up.
     - minor
     - The estimate is 2 cells for the cut, 14 gates and 18 cells in all.
     - ECO sign-off goals on cells added and nets routed again.
   * - 29
     - Tap polarity was derived only for the resets, and the views and Vt-mix report of the delivered database were not planned from the ECO database.
     - minor
     - The stage derives the polarity of every register that it reads and follows each copy's inverters; ``make views`` and ``make vt-mix`` build the views and the report from the ECO database.
     - ECO sign-off equiv; ``make view-checks``; release 1.2 run.
   * - 30
     - The plan let a metal fix change a spare's flavour. The kit's LVT and SLVT cells add implant layers to the RVT footprint, so a change of flavour changes base layers.
     - moderate
     - The claim is removed: a metal-only fix uses the spares as RVT cells.
     - Spare check (every spare RVT); specification, section Spare cells.
   * - 31
     - Spares are dont_touch, and the database refuses to disconnect a pin of a dont_touch cell (ODB-0370), so the fix itself would fail.
     - moderate
     - A metal change clears the flag on the spares that it uses and on their tie nets, and on no others.
     - Spare stage, second session: every spare dont_touch, a spare pin refused while flagged and reconnected once the cell's and the tie net's flags are cleared.
   * - 32
     - Every timer reports the 118 spare clock pins as unclocked register pins, and the plan did not say how timing treats them or how a real unclocked register would still be found.
     - moderate
     - The plan states the report. The stage passes only when the unclocked register pins are exactly the spare flip-flops' clock pins. Sign-off counts the spare flip-flops as added to the clock tree, so they are listed under the frozen table's exceptions.
     - Spare stage, second session; ``make spares-fault`` (a functional flip-flop unclocked); spare sign-off ``frozen`` and ``slack``.
   * - 33
     - Spare flip-flops are scan cells on no chain, which a chain check rejects, and a fix that uses one adds a bit that cannot be scanned.
     - moderate
     - The scan tracer leaves off a flip-flop whose every input is tied and whose output is unconnected, and still fails on any other flip-flop off a chain. A fix that uses a spare flip-flop stitches it into the chain of its nearest flip-flop in the same metal change.
     - ``make spares-checks`` (scan shift simulation of the spare netlist); the tracer's fault targets.
   * - 34
     - With the targets judged on all cells, 708 RVT spares lift an RVT share of 28.9% to 30% and hide an SLVT share of up to 35.6%.
     - moderate
     - Both shares, with and without spares, must meet the targets.
     - ``make vt-mix`` on the spare database; Vt-mix reports of both grades.
   * - 35
     - Spares that cover part of a multi-site filler or decap leave sites empty, or new fillers break the count of cells added.
     - moderate
     - None needed: the design has plain fillers only (no decaps), the stage removes only the fillers under a spare, and filler placement closes the gaps after routing. Sign-off does not count fillers as cells added (18 in release 1.2's ECO).
     - Spare sign-off ``frozen`` (cells added exactly 708) and ``drc``.
   * - 36
     - The bound on rerouted nets (118 plus 300) lay inside the sampling noise of the 10 nets seen in release 1.2, so a normal run could fail it.
     - minor
     - The margin is the one-sided 95% upper limit of that sample scaled to 708 cells, 334 nets, so the bound is 452.
     - Spare sign-off goal ``nets_rerouted``.
   * - 37
     - A cluster's two flip-flops cannot hold a status bit and its two-stage synchronizer, the flip-flops have no reset, and their QN is unknown in simulation, against the claim that every output is defined.
     - minor
     - The plan says what two flip-flops serve, that such a bit takes two neighbouring clusters and a gate for a reset, and that only gate outputs sit at defined levels.
     - Four-state check on the spare netlist (``make spares-checks``).
   * - 38
     - The numbering did not fix the order in the two-dimensional grid, and a middle column can fall to the I/O column in one grade and to the engine in the other.
     - minor
     - Clusters are numbered column by column from the west and from the south within a column. The I/O column is found in each grade's layout, so each grade's spare map is the reference for its names.
     - Spare maps of both grades in the hand-off views (same names, different places for the I/O and engine clusters).
   * - 39
     - A clone on a gated or inverted leaf, or of a register behind a clock gate, samples its D net at other edges than its register and drifts from it.
     - serious
     - The stage clones only a register whose own leaf reaches the clock port through buffers and inverters with even parity, and gives the clone a leaf of the same kind; it stops otherwise. The registers cloned (``count``, ``beat_tuser``, ``beat_valid``, ``word[19]``, ``word_valid``) have no clock gate in the RTL.
     - ``flow/metal_eco.tcl`` (``ungated_leaf`` on the register and on the clone's leaf); sign-off ``equiv`` and ``rtl`` of the metal netlist; ``make metal-equivalence``.
   * - 40
     - ``beat_tlast`` has no load enable and the mapped ``tlast_wrong`` takes the ``clk`` reset, which the plan's expression lacks, so the netlist may not match the patch.
     - moderate
     - None needed in the logic: ``beat_tlast`` is registered at every edge like ``beat_tuser`` and read only with ``beat_valid``, and ``tlast_wrong`` is cleared by the reset in the RTL. The plan's table now says both.
     - Sign-off ``equiv`` (metal netlist against the patched RTL's netlist) and ``rtl``; ``+test=status_tlast`` with back-pressure on every tile.
   * - 41
     - If ``count`` and ``filling`` are read after the accepting edge, beat 62 is judged as the column's end and beat 4,095 is not checked.
     - serious
     - None needed: ``count`` equals the index of the registered fill beat, as the plan states.
     - ``+test=status_tlast`` (TLAST missing on beat 63, early on beat 10, in place over three tiles), ``+test=status_tlast_resets`` (missing on beat 4,095, TUSER in place of beat 63 with TLAST low and high).
   * - 42
     - A commit taken at the beat after a misplaced TLAST clears the flag one ``clk`` period after it was set, so the claim that no misplaced TLAST is lost is false.
     - moderate
     - The interface's event table states the case: the flag is set for one period and cleared by the take, which clears what came before it, as for bit 3. Only a set and a take at the same beat leave it set.
     - ``+test=status_tlast`` (TLAST on a TUSER beat that takes a commit); the case of the next beat is stated, not tested, and is listed as a weakness.
   * - 43
     - The resetless synchronizer and the reply need up to four ``ring_clk`` edges after the resets, and the reset nets that the new gates read are not named.
     - moderate
     - The gates read ``u_clk_reset.rst`` by its derived polarity. The synchronizer keeps sampling in reset, and the minimum resets (16 ``clk``, 8 ``ring_clk`` cycles) flush it as for bit 3.
     - ``+test=status_tlast_resets`` (``clk`` reset in mid-tile, ring reset alone with bit 4 set, both resets from 0x001F, first access after each); four-state check of the metal netlist (``make metal-checks``).
   * - 44
     - The margin of 54 on nets rerouted lets unintended reroutes through although the plan says no other wire can move, and 54 came from one grade only.
     - moderate
     - The margin is release 1.2's count of 5 unasked nets in each grade, from an incremental route like this one, and not release 1.3's, which came from legalising new cells: the bound is 95 and 108. Held wiring leaves the expected count at the nets joined.
     - Metal sign-off goal ``nets_rerouted``; ``make metal-net-changes`` (each changed net with its reason and layers).
   * - 45
     - The splice and the layer rule are checked only by the router; supply shapes on M1 to M5 and the non-default rules of rerouted leaves are not held.
     - moderate
     - The splice replaces only the changed nets' entries in the NETS section, so supply and special wiring stay as they were; sign-off ``frozen`` (base layers, M6 to M9, V5 to V9), ``drc``, ``lvs`` and ``routing`` run on the merged GDS and DEF. The kit has no antenna rules.
     - Metal sign-off ``frozen``, ``drc``, ``lvs``, ``routing``; ``make metal-net-changes`` (layers of changed wiring).
   * - 46
     - Leaf qualification screens setup only, while a new sink also hurts hold into the leaf, and no MTBF is given for the new synchronizer.
     - minor
     - Hold is timed on the whole design at FF in func and shift mode by the stage, and at every corner by sign-off. MTBF is not computed, as for the other synchronizers.
     - Stage's ``after.rpt`` and ``shift.rpt``; metal sign-off ``slack``, ``corners`` and ``crossings``.
   * - 47
     - Each inserted flip-flop shows only QN, so it inverts the rest of its chain, and the chain definition and shift hold at FF must follow.
     - moderate
     - The scan tracer derives each chain's length and parity from the netlist, the scan shift simulation checks them, and the stage times shift mode at SS and FF.
     - ``make metal-checks`` (``scan-sim-final``, ``metal-scan-check``, ``metal-scan-fault``); stage's ``shift.rpt``.
   * - 48
     - Nothing ties the reference synthesis to the RTL, and spares, their polarity and clones have no register map.
     - moderate
     - Sign-off ``rtl`` compares the metal netlist with the patched RTL itself, and ``equiv`` with its synthesis, pairing renamed and cloned registers. The equivalence checker gets a copy with the used spares named as their registers and each clone's loads moved to its register.
     - Metal sign-off ``equiv`` and ``rtl``; ``make metal-equivalence``.
   * - 49
     - The counts of gates and spares did not add up (29 gates in the table, 26 in the text; 6 inverters of the faster grade unlisted).
     - minor
     - The plan now gives 29 gates and the clones and inverters of each grade.
     - ``reports/metal_eco/used.tsv`` of each grade; ``make metal-spare-check``.
   * - 50
     - No verification plan for the new function, and the port path's hold inverters assume a minimum input delay that is not stated.
     - minor
     - The bench tests are listed in the verification notes with their runs, and sign-off's mutants and coverage run on the patched RTL. The minimum input delay is the port budget of 0 ps at the clock's mean arrival in the limits, timed at every corner.
     - Metal sign-off ``bench``, ``coverage``, ``mutants`` and ``constrained``; ``make metal-bench-old``.
   * - 51
     - An edge check that skips reset and shift cannot see a gate that stops in reset, and mutants of the gate's test enable, of ``~scan_en`` in its enable and of ``~scan_en`` in the chip enable pass every test, since the bench never raises ``scan_en``.
     - serious
     - The check is an assertion in ``rot_sram`` that expects an edge in every cycle of a reset or of shift as well as at every access. Shift is still not simulated, since the bench never raises ``scan_en``; sign-off sets aside a mutant that shows only when a clock gate's test pin rises while ``[[inserted]]`` holds ``scan_en`` at 0, and the mutant of ``~scan_en`` in the gate's enable changes nothing, because the test pin opens the gate.
     - ``make lp-bench-fault`` (gate open in every cycle, gate on writes only, gate closed in reset); sign-off ``mutants`` of the base.
   * - 52
     - The 4 mW a macro that sign-off adds is booked as a fixed power, although it is the statement of work's figure for one access a cycle, so the prediction is not the power of the design, and the goals would pass a gate shared by two SRAMs.
     - moderate
     - The plan states that sign-off adds that figure to every SRAM as a constant, which gating cannot change, and keeps it apart. The run record compares the SRAM pins' own share and the pulses a cycle that the workload gave with the prediction, besides the total.
     - Sign-off ``power`` of the base; run record of the base (breakdown from ``power/instances.tsv``, gate output activity).
   * - 53
     - Ten rows of clusters in the I/O column do not restore the 25 um reach after a change of release 1.4's size near the input unit, since the hole is where the change is.
     - moderate
     - The plan no longer claims it. The base is held to the 25 um reach as built, and whether a second change keeps it is stated as not shown, since no change was made on the base.
     - ``make spare-check`` on the base (64 clusters, 768 cells, 25 um); listed as a weakness in the README.
   * - 54
     - In the first cycle of a ``clk`` reset the port registers still hold their values, so the macro can still read or write at the reset's first edge, which the plan denied.
     - minor
     - The plan states it. The assertion expects an edge in every reset cycle and does not judge the chip enable there.
     - Assertion ``clock_on_access`` in the runs with ``clk`` resets (``clk_reset``, ``both_resets``, ``status_tlast_resets``).
   * - 55
     - The SRAM hold plan is reported at SS only, although the lead shrinks at FF where the 50 ps hold does not, and the chosen tree leaves hold buffers on SRAM nets.
     - minor
     - The plan names the fast corner as the one that decides and gives the lead at each corner. The gates are now held beside their pins: the release 1.0 grade's base has no hold buffer on an SRAM net and the faster grade's has 3, and the plan states that its routed layout was not timed without them.
     - ``make clock-report`` of the base at SS, TT and FF (lead per corner); sign-off ``slack`` and ``corners`` at FF.
   * - 56
     - The enable's budget leaves out the gate's own delay, and no trial was made in the faster grade.
     - minor
     - The plan gives the gate's clock pin as ahead by the lead plus the gate's delay. The faster grade's base was laid out with the same arrangement (skew 18.7 ps and lead 95.4 ps at SS after routing).
     - Sign-off ``slack`` of both grades of the base; ``make clock-report GRADE=lp_fast``.
   * - 57
     - The spare counts of the plan (708 cells, 118 tie nets and spare clock pins, 59 clusters) are not restated for the base, and the clusters left by release 1.4's change do not follow from the clusters used that the plan gave (10 and 15).
     - minor
     - The plan gives the base's 64 clusters, 768 cells, 128 tie nets and 128 spare clock pins, and names one column of the middle strip the I/O column by rule. The clusters used by release 1.4's change were 9 and 13, not 10 and 15, which leaves the 50 and 46 complete clusters that the check measured.
     - Spare stage of the base (128 unclocked pins, all spare clock pins); ``make spare-check`` with 64 clusters and 768 cells; ``reports/metal_eco/used.tsv``.
   * - 58
     - The power text speaks of edges where it counts pulses, gives no source for release 1.4's total, presents a steady-state rate as the workload's, and ignores the shorter output at margins 0 and 8.
     - minor
     - The text counts pulses, gives release 1.4's measured totals, calls the steady state an upper bound and names both output counts.
     - Run record of the base (pulses a cycle of the workload against 1.172).
