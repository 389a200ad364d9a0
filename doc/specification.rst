Rubicon-ROT specification
=========================

Rubicon-ROT is one channel of the image registration stage of a reticle-inspection chip. It rotates and translates tiles of 64 x 64 12-bit pixels by three one-dimensional shears, each done in the frequency domain, and returns trimmed 56 x 56 tiles. Twenty-four copies stand in a row on the chip, each between the image aligner to the north and the defect comparator to the south, joined by a register ring that runs from west to east. The block is hardened flat in ASAP7 at 1.0625 GHz. Ports, registers and resets are in :doc:`interface`.

Sizes
-----

The parameter ``POINTS`` in ``rot_pkg`` sets the transform length and tile side. It is 64 in the built design, and 32 is also supported. Every other size follows from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Rule
     - At 64
   * - Tile side ``N``
     - ``POINTS``
     - 64
   * - Output tile side
     - ``7 N / 8``
     - 56
   * - Largest margin
     - ``N / 8``
     - 8
   * - Reset margin
     - ``N / 16``
     - 4
   * - Words per line
     - ``N / 8``
     - 8
   * - Words per buffer
     - ``N * N / 8``
     - 512
   * - SRAM select
     - top bit of the line index
     - bit 5
   * - Tile centre
     - ``(N - 1) / 2``
     - 31.5
   * - Phase step per bin and pixel
     - ``1024 / N``
     - 16
   * - Tile period
     - ``3 N^2 - 14 + 2 L``
     - 12,274 + 2 L
   * - Translation bits held
     - ``log2 N + 8``
     - 14

Data flow
---------

Four tile buffers hold whole tiles. Each is two 256 x 128 SRAMs with eight 16-bit samples to a word. A word holds eight consecutive samples of one line, in the direction in which the line was written, at word address ``line * (N / 8) + group``. The top bit of the line index selects the SRAM, and the remaining bits with the group form the SRAM address.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Buffer
     - Contents
     - Written by
     - Read by
   * - ``IN_A``, ``IN_B``
     - input tile, then the pass 3 result of the same tile
     - input unit (column words), pass 3 (row words)
     - pass 1, output unit (row words)
   * - ``INT_1``
     - pass 1 result
     - pass 1 (row words)
     - pass 2
   * - ``INT_2``
     - pass 2 result
     - pass 2 (column words)
     - pass 3

A pass processes lines 0 to ``N - 1`` in order. For line ``l`` it reads words ``n * (N / 8) + l / 8`` for ``n`` from 0 to ``N - 1``, one a cycle, and takes lane ``l mod 8`` of each. That read crosses the words of its source and makes one corner turn. Result sample ``n`` of line ``l`` goes to lane ``n mod 8`` of word ``l * (N / 8) + n / 8`` of the destination, which is written once its eight samples are present. Pass 1 reads the column words of the input buffer and so processes rows; pass 2 processes columns and pass 3 rows again.

The engine takes one line at a time, one sample a cycle, and never stalls inside a tile. Lines of one pass follow each other without a gap. Because the SRAMs have one port, a pass starts in the cycle after the last word of the previous pass was written. With a line latency of ``L`` cycles, from a line's first buffer read to its first result word written, a pass lasts ``N^2 - 7 + L`` cycles. Pass 1 of the next tile shares no buffer with pass 3 and starts after the last read of pass 3, if its input buffer is full. The tile period is therefore ``3 N^2 - 14 + 2 L``, which must stay at or below 12,900 cycles. The line latency has its own limit of 176 cycles, which fixes the gap between passes, so the period stays at or below 12,626 cycles at 64 points.

An input buffer is free, then filled by the input unit, read by pass 1, idle during pass 2, and written by pass 3 while the output unit reads its completed rows. A pass 3 write has priority over an output read in the same cycle. The buffer is free again when the output unit has read its last row and pass 3 has written its last row. The input unit fills only a free buffer, so output back-pressure reaches the input.

Each line carries its own command through the engine: pass, line index, destination buffer, the last-line flag, and the coefficient and translation of its pass. The command is fixed at the line's first read, so the parameters of one tile never mix with those of the next, even while the last lines of one tile and the first of the next are in the engine together.

Arithmetic
----------

This section defines the result bit for bit. The reference model and the RTL follow it step by step.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(v, k)`` divides the integer ``v`` by ``2^k`` and rounds to the nearest integer, ties to the even one. ``sat16(v)`` limits ``v`` to -32,768 to 32,767. Every narrowing in the engine is ``rne``; the places that saturate are listed below.

Samples
~~~~~~~

Samples are 16-bit two's complement. A pixel ``p`` enters pass 1 as the sample ``4 p``. Each pass stores the real part of its result, a 16-bit sample. The output pixel is ``min(max(rne(x, 2), 0), 4095)`` of the pass 3 sample ``x``. The factor of 4 leaves one bit of headroom above full scale for the ringing of sharp edges.

Sine table
~~~~~~~~~~

Phases are 10-bit, in units of ``2 pi / 1024``. The table ``T[i] = round(16384 * sin(2 pi i / 1024))`` for ``i`` from 0 to 256 holds 14 fraction bits, with ``T[256] = 16384`` exactly. For a phase ``f`` with quadrant ``q = f / 256`` and remainder ``r = f mod 256``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``SIN(f)``
   * - 0
     - ``T[r]``
   * - 1
     - ``T[256 - r]``
   * - 2
     - ``-T[r]``
   * - 3
     - ``-T[256 - r]``

``COS(f) = SIN((f + 256) mod 1024)``. Entries 7, 105 and 142 lie within 0.0005 of a rounding tie, so the sine must be computed in double precision.

Complex multiply
~~~~~~~~~~~~~~~~

A sample ``a + jb`` times the unit phase ``f`` gives

``re = sat16(rne(a * COS(f) - b * SIN(f), 14))``, ``im = sat16(rne(a * SIN(f) + b * COS(f), 14))``.

The twiddle ``W_L^e = exp(-2 pi j e / L)`` is the phase ``f = -(1024 / L) e mod 1024``; its conjugate is ``+(1024 / L) e mod 1024``.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a radix-2\ :sup:`2` decimation in frequency on the array ``x[0..N-1]`` of one line, with zero imaginary parts at the start. Stages are numbered ``s = 1`` to ``m = log2 N``, and stage ``s`` pairs index ``i`` with ``i + h``, ``h = N / 2^s``, in every block of ``2h``. Stages form pairs (1, 2), (3, 4) and so on; for odd ``m`` the last stage stands alone. For a pair that starts at stage ``s``, the block length is ``B = N / 2^(s-1)`` and ``q = i mod B`` is the offset inside the block.

- Odd stage ``s`` (first of a pair, or the lone last stage): ``x[i], x[i+h] <- sat16(rne(x[i] + x[i+h], 1)), sat16(rne(x[i] - x[i+h], 1))``.
- Even stage ``s + 1``: the same, except that where the lower element's offset ``(i + h) mod B`` lies in ``[3B/4, B)`` it is first multiplied by ``-j`` inside the sum, which is exact: with ``a = x[i]`` and ``c = x[i+h]``, the outputs are ``sat16(rne(a_re + c_im, 1)) + j sat16(rne(a_im - c_re, 1))`` and ``sat16(rne(a_re - c_im, 1)) + j sat16(rne(a_im + c_re, 1))``.
- After the pair, if ``B >= 8``, every element is multiplied by ``W_B^e`` as in Complex multiply, with ``e = (q mod B/4) * (b1 + 2 b2)``, where ``b1`` is 1 when ``q AND B/2`` is non-zero and ``b2`` is 1 when ``q AND B/4`` is non-zero.

For ``N`` = 64 that gives six butterfly stages with multipliers after stages 2 (``B`` = 64) and 4 (``B`` = 16). A halved sum can overflow only as ``rne(65535, 1) = 32768``, which saturates to 32,767. The result at array index ``p`` is bin ``k = bitrev(p)``, and the array is streamed out in the order of ``p``.

Phase ramp
~~~~~~~~~~

For line ``l`` of a pass with coefficient ``c`` (signed, 14 fraction bits) and translation ``t`` (signed pixels, 8 fraction bits), the shift is

``s = (rne(c * (2 l - (N - 1)), 7) + t) mod (256 N)``

in pixels with 8 fraction bits. The modulus changes no phase. The bin at index ``p`` has the signed frequency index ``kk``, which is ``bitrev(p)`` read as an ``m``-bit two's-complement number (-N/2 to N/2 - 1). Its phase is

``f = rne(-kk * s, m - 2) mod 1024``,

which is ``-(1024 / N) * kk * s / 256`` rounded. The bin is multiplied by the unit phase ``f`` as above. The Nyquist bin (``kk = -N/2``) then has its imaginary part set to zero. The DC bin has ``f = 0`` and passes unchanged.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse is the transpose of the forward graph with conjugate twiddles: decimation in time, array index ``p`` in, natural order out, no scaling, and ``sat16`` on every butterfly output. It runs the pairs in reverse order; for odd ``m`` the lone stage comes first. For a pair of block length ``B`` it does:

- If ``B >= 8``: multiply every element by the conjugate twiddle, phase ``+(1024 / B) e mod 1024``, with ``e`` as in the forward pair.
- Stage with ``h = B/4``: ``x[i], x[i+h] <- sat16(x[i] + x[i+h]), sat16(x[i] - x[i+h])``.
- Stage with ``h = B/2``: the same, except that where the lower element's offset ``(i + h) mod B`` lies in ``[3B/4, B)`` it is first multiplied by ``+j`` inside the sum: the outputs are ``sat16(a_re - c_im) + j sat16(a_im + c_re)`` and ``sat16(a_re + c_im) + j sat16(a_im - c_re)``.

The lone stage (``h`` = 1) is a plain saturating butterfly. The pass result for sample ``n`` of the line is the real part of ``x[n]``.

Schedule and line latency
-------------------------

Every line of every pass has the same latency, set by the pipeline. The table gives it for ``POINTS`` = 64, as counted in the RTL and measured by the line-latency check.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - Cycles
   * - read address, SRAM, capture, lane select and transport to the engine
     - 6
   * - forward transform (63 of delay lines, 6 butterflies, 2 multipliers of 3)
     - 75
   * - rotator
     - 4
   * - inverse transform
     - 75
   * - engine output register
     - 1
   * - transport to the destination, eight-lane word and write
     - 8
   * - line latency ``L``
     - 169

With ``L`` = 169 the tile period is 12,612 cycles (3 x 4,096 - 14 + 2 x 169), or 345.1 Mpixel/s of input and 264.2 Mpixel/s of output at 1.0625 GHz.

Floorplan
---------

The block is a 4:1 rectangle with the core equal to the die. It lies between the image aligner to the north and the defect comparator to the south, with the ring entering from the channel to the west and leaving to the east. The eight SRAMs stand upright (N or FN, so their M4 pins stay horizontal) and flush with the south edge, which leaves a strip of 4.56 um along the north edge. The two SRAMs of a buffer face each other across a 10 um channel that holds the buffer's address generator, read capture and write word, and the buffers on each side of the engine stand back to back.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Rule
   * - outline
     - (synthesized cell area + 11,236 um\ :sup:`2` of SRAMs) / 0.54, at 4:1. At RTL freeze the synthesized standard-cell area was 5,688 um\ :sup:`2`, which fixed the outline at 354.24 x 88.56 um (328 rows), core equal to die. The trial outline before the freeze was 368 x 92 um
   * - west to east
     - ring entry, ``IN_A``, ``IN_B``, I/O column (input unit north, output unit south, controller, ring node), engine, ``INT_1``, ``INT_2``, ring exit
   * - buffer width
     - 2 x 16.72 + 10 = 43.44 um
   * - pins
     - ``s_axis_*``, ``clk``, ``rst_n``, ``scan_en`` north over the I/O column and engine; ``m_axis_*`` south over the I/O column; ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_in`` west; ``ring_out_*``, ``scan_out`` east
   * - layers
     - signals on M1 to M7; power straps on M8 and M9, joined to the M1 and M2 rails by via stacks, with an M9 VDD and VSS pair in every buffer channel and over every SRAM
   * - long wires
     - 16-bit sample streams and line commands between the engine and the buffers, with one register stage about every 250 um; the 128-bit words stay inside each buffer's channel

Cell count
~~~~~~~~~~

The statement of work estimates about 50,000 placed cells. The sign-off limits hold 100,000 cells as the plan's ceiling, twice the estimate, because synthesis settings alone move the count by about half, and the size check allows 1.5 times the ceiling. The layout of the current RTL has 40,165 synthesized and 43,348 placed cells (run record "Closure of the frozen layout"), 87% of the estimate. Before the translation registers were narrowed the frozen layout had 40,024 and 43,569.

Clocking
--------

``clk`` enters on the north edge over the engine and drives one balanced tree. The SRAM clock pins hang on an earlier branch than the registers that capture their data and drive their inputs, so the SRAMs' 50 ps input hold is met by skew and not by delay cells. The skew of ``clk`` between registers must stay within 5% of the period (47 ps, and 44 ps in the faster grade) at every corner, which the project's clock report (``make clock-report``) checks on the final layout along with the insertion delay and the SRAMs' lead. ``ring_clk`` drives the ring node alone and is asynchronous to ``clk``. Four signals cross between the domains: the commit request, the acknowledge and the ``clk`` reset flag, each through a two-flip-flop synchronizer, and the commit set, which is stable whenever the synchronized request that qualifies it is high. Release 1.2 adds a fifth, the tile-cut flag, through a synchronizer of its own (section Tile cut short). Clock gates (the kit's ICG cell) gate the input unit's lanes, the read captures, the output serializer, the shadow set and the idle engine, and each is held open while its domain is in reset and while ``scan_en`` is high. In shift mode both clocks run at 100 MHz and every flip-flop is on one of 16 scan chains, 15 on ``clk`` and one on ``ring_clk``.

Speed grades
------------

The block is built in two speed grades from the same RTL: release 1.0 with ``clk`` at 941 ps, and a faster grade at 888 ps, which is 1.125 GHz rounded down to a whole picosecond. Function, cycle counts, outline, pins and power pins are the same in both, so the faster grade drops into the same place on the chip. The neighbours' delays do not shrink with the clock, so the port budgets stay those of release 1.0 in absolute time, and less of each period is left inside the block.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget
     - Release 1.0
     - Faster grade
   * - ``clk`` period
     - 941 ps
     - 888 ps
   * - setup and hold uncertainty
     - 28 ps, 8 ps
     - 28 ps, 8 ps
   * - pixel input delay, and what is left inside (period less delay and setup uncertainty)
     - 425 ps, 488 ps
     - 425 ps, 435 ps
   * - output delay, and what is left inside
     - 375 ps, 538 ps
     - 375 ps, 485 ps
   * - bound on ``rst_n`` and on the crossings into ``clk``
     - 941 ps
     - 888 ps
   * - ``clk`` skew between registers (5% of the period)
     - 47 ps
     - 44 ps
   * - SRAM power at one access per cycle, for IR analysis
     - 4.0 mW
     - 4.24 mW
   * - tile period of 12,612 cycles
     - 11.87 us
     - 11.20 us
   * - input and output pixel rate
     - 345.1, 264.2 Mpixel/s
     - 365.7, 280.0 Mpixel/s

The faster grade needs no change to the RTL. Release 1.0's RTL and flow at 888 ps met the clock after placement, with ideal clocks but with scan flip-flops, clock gates, OCV and uncertainty in, by 1.2 ps, and after routing by 16.8 ps (run record "Faster speed grade"), so no path called for an RTL change and the grade carries no parameter or patch. Its netlists are proven equal to the same RTL as release 1.0's.

What differs stands in ``flow/grade_fast.tcl``, which the flow reads after ``flow/settings.tcl`` when ``make`` is given ``GRADE=fast``, and in the grade's sign-off configurations and design description, which carry the same period for sign-off. The grade builds into ``build/fast``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Why
   * - ``clk`` period of 888 ps
     - the grade's target. The SDC takes the period from the settings, or from the sign-off mode's variables, and uses it for the clock and for the bounds on ``rst_n`` and the crossings into ``clk``
   * - pin positions from ``flow/pins_release_1_0.tcl``
     - the pin placer orders pins by the netlist, so a new netlist moves them. The list is generated from release 1.0's floorplan (``make pin-positions``), and the grade's LEF is compared with release 1.0's (``make lef-compare``)
   * - clock buffers BUFx8 and BUFx12 only
     - with BUFx4 the tree builder drove the 40 um nets of the west branch with it, and after routing the input buffers' registers were clocked 30 ps after the rest: 44.7 ps of skew at SS against 44.4 ps
   * - recovery margins
     - set from the correlation between the recovery's slack and sign-off's on the grade's own frozen layout (section Threshold-voltage recovery)

Threshold-voltage recovery
--------------------------

The layout that passes sign-off is the frozen one, and the delivered database is made from it by a recovery stage of the flow (``flow/recover.tcl``, ``make recover``). The stage reads a copy of the signed-off routed database and its extracted parasitics and writes its own database, DEF, netlist and parasitics, and ``make recover-gds`` merges its GDS as for the frozen layout. It only exchanges masters: a cell on an LVT or SLVT master moves to the RVT master of the same name when that master has the same size, pins and metal obstructions, so no cell moves and no wire changes. Cells of the clock network (clock buffers, inverters and gates), taps, fillers and the SRAMs stay as they are, so the clock tree and its balance stay as signed off.

Cells are tried in order of their worst setup slack, largest first, in batches that double after a batch that keeps the margins and halve after one that breaks them; a single cell that breaks them, or one within 2 ps of the setup margin, is refused. Each batch is timed in func mode at SS for setup and at FF for hold, with the routed parasitics. Shift mode is then timed in a session of its own, and any exchanged cell on a shift path that misses a margin is put back. The margins are 8 ps of setup and 8 ps of hold on the stage's own timing in release 1.0: on the signed-off layout that timing was up to 7.5 ps kinder than sign-off's on single endpoints, for setup and for hold, although it read the worst setup endpoint lower than sign-off. The faster grade keeps 8 ps of setup and 5 ps of hold, set from the same comparison on its own frozen layout (``make recover-correlate``), where the stage was up to 6.6 ps kinder on setup and 9.1 ps on hold; its hold margin sits under the start layout's 5.8 ps, because an exchange to RVT only slows data paths.

The recovered layout has its own sign-off configuration (``signoff/rubicon_rot_recovery.toml``) with the same limits, which holds logic, placement, clock tree, pins, pin order, outline and every signal layer frozen against the signed-off final layout, and adds a goal on leakage. ``make recover-vt-mix`` writes its Vt mix, and ``make leakage`` reports leakage and total power of both layouts at SS and TT with the same activity.

Tile cut short (release 1.2)
----------------------------

A TUSER beat inside a tile drops the partial tile, and up to release 1.1 nothing tells the chip's software that a tile was lost. Release 1.2 adds ``STATUS`` bit 3, "tile cut short", as a functional ECO on the delivered database of each grade. The behaviour at the ports is given in the interface document (section Tile cut short).

Logic
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Clock
     - Function
   * - ``u_in_pack.tile_cut``
     - ``clk``
     - high for one cycle after a TUSER beat that the input unit accepts while it fills a tile, registered beside ``tile_start``
   * - ``u_ctrl.cut_flag``
     - ``clk``
     - set by ``tile_cut``, else cleared by a taken commit, and cleared by the ``clk`` reset. The set comes first, so a TUSER beat that cuts a tile and takes a commit leaves the flag set
   * - ``u_ring.u_cut_sync``
     - ``ring_clk``
     - two-flip-flop synchronizer without reset, like the one of the ``clk`` reset flag. Its output is bit 3 of the ``STATUS`` read data

The flag is a level that changes at most once a TUSER beat, so the synchronizer carries it as it carries the ``clk`` reset flag. The crossing is bounded at 500 ps in ``constraints/eco_status.sdc``, tighter than the other crossings, because the lag that the interface states needs the flag at the first stage within one ``ring_clk`` period less two ``clk`` periods and the ``clk`` tree's insertion delay. Only the ECO stage, the ECO's sign-off modes (after the mode's own SDC) and the ECO's hand-off SDC read that file.

Estimate
~~~~~~~~

The change adds 4 flip-flops and 14 gates: 2 for the cut (a NOR3 of the beat's valid, TUSER and filling bits and an AND2 with the reset), 4 for the flag (a NOR2 and an AND2 for the take, an OR2 for the flag's hold and an AOI21 with the cut and the reset), one inverter ahead of each synchronizer stage, and 6 for the read (three AND5 of the address, hops, done, write and reset bits at zero, a NOR3 of the valid, address bit 3 and the synchronized flag, an AND4, and an OR2 with the old next value of ``ring_out_data[3]``). That is 18 cells. About 55 nets are routed again: the 18 new ones, the 26 register outputs or their buffered copies that gain a load, three clock leaves, three scan-enable nets, three shift-in nets and the D net of ``ring_out_data[3]``. The ECO's sign-off configurations bound the cells added at 36, the nets routed again at 120, and the cells moved at 0.

Application to each layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's and 1.1's RTL, scripts and databases stay as they are. The RTL and bench change is one patch (``eco/status_tile_cut.patch``) that ``make eco-src`` applies to a copy in ``build/eco/src``, named by the design descriptions ``design_eco.json`` and ``design_fast_eco.json``. ``make eco-synth`` synthesizes the patched copy for the grade, and that netlist is the reference of the ECO's sign-off.

The ECO is a stage of the flow (``flow/eco_status.tcl``, ``make eco-status``), the same script for both grades, on the grade's recovered database and parasitics. It finds the registers that it reads by their RTL names and writes its cells and connections by hand, because no tool computes a functional patch. Flip-flops have only QN, and synthesis lets each register store its next value and show the inverse on QN, so the new flip-flops do the same. The stage does not take that for granted for the registers that it reads: it derives the polarity of each one's QN from the layout, the reset synchronizers from the inverters between the reset port and each stage, the registers with a reset or a port input from the constant that their D pin takes while the reset is held (by case analysis in the timer), and the commit synchronizer from its source. It stops if a polarity cannot be derived, and reads each register from its buffered copy nearest the new cell. All new cells are RVT.

New cells start at the centre of the registers that they read, and the detailed placer puts them into free sites with every other cell locked. The fillers under them are removed and every other filler is put back as it was, and filler placement closes the gaps after routing. Each new flip-flop takes the clock leaf of the nearest flip-flop whose leaf leads back to its own clock port through buffers and inverters alone, so never a gated leaf, and goes into the scan chain just ahead of that flip-flop, the synchronizer's two stages in order on the ``ring_clk`` chain, so no chain ends on a synchronizer's first stage. The nets whose pins changed lose their wires and are routed again by incremental global routing and detailed routing. The stage then times func mode at SS and FF with the new extraction and stops on negative slack. It writes its database, DEF, netlist, parasitics and reports (``reports/eco_status``), ``make eco-status-gds`` merges its GDS, ``make views`` writes the hand-off views of the ECO database into ``handoff_eco`` of the grade's build folder (``make recover-views`` those of the recovered database into ``handoff``), and ``make vt-mix`` and ``make eco-vt-mix`` its Vt-mix report.

The ECO database has its own sign-off configuration for each grade (``signoff/rubicon_rot_eco.toml`` and ``signoff/rubicon_rot_fast_eco.toml``) with the grade's limits, which holds placement, clock tree, pins, pin order, outline and the supply layers M8 and M9 with their vias frozen against the recovered database, except for the four new clock sinks. In release 1.2 the ECO database is the delivered one of each grade.


Spare cells (release 1.3)
-------------------------

Before masks are made, the base layers of each grade get spare cells, so that a later fix of the control logic can be made in metal alone. The fixes that this design's control would need are of a few kinds: a framing or count condition in the input unit, a flag or sticky status bit in the controller or ring node, a register bit or its reset value, a select between two sources, and a buffer for a net that must cross the I/O column. Each kind needs one or two state bits and a handful of gates, which sets the mix of one cluster.

Mix of one cluster
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Type
     - Cell
     - Count
     - Inputs tied to
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, the design's scan master
     - 2
     - low (D, SI, SE, CLK)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 1
     - high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - high
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - ``buf``
     - ``BUFx4f_ASAP7_75t_R``
     - 1
     - low
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - (drives the 9 high inputs)
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - (drives the 15 low inputs)

A cluster has 12 cells and 24 tied inputs. The two flip-flops give a two-stage synchronizer, a two-bit count or a status bit with its next-state gate, the AOI22 and OAI21 a select or a set and clear term, the XOR2 a compare or a parity, and the inverters polarity. The flip-flops have no reset and only a QN output, so a bit with a synchronous reset also takes a gate ahead of its D pin, and a status bit with its own synchronizer takes the flip-flops of two neighbouring clusters, which stand 17.7 to 28 um apart. The buffer is the kit's BUFx4f, chosen to drive a net across the I/O column (about 60 um). All spares are RVT, like the recovered base. A change of flavour would change the implant layers, which are base layers, so a metal-only fix uses the spares as RVT cells.

Every input is tied through a tie cell of its own cluster, the tie-low cell driving at most 15 pins and the tie-high cell at most 9, all within the cluster, so each tie net stays a few micrometres long. No input floats, and every gate's output sits at a defined level. The flip-flops are never clocked and have no reset, so their QN is unknown in simulation, which is harmless since outputs stay unconnected. A spare flip-flop's clock pin is tied low like its other inputs, so the clock trees stay as they were signed off. Every timer then reports the 118 spare clock pins as unclocked register pins, and their D pins are no timing endpoints. A metal change connects a spare flip-flop that it uses to a leaf of its own domain, the leaf of the nearest flip-flop of that domain whose leaf reaches its clock port through buffers and inverters alone, and stitches it into that flip-flop's scan chain with its scan enable and shift input, as the release 1.2 ECO did, so that every used spare is scanned. Spare flip-flops stay off the chains until then, and the scan checks know them by their connections.

Placement
~~~~~~~~~

Clusters stand on a grid over every standard-cell region, found from the SRAMs' placement:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Region
     - Grid
     - Clusters
   * - ring entry strip, west of ``IN_A`` (8 um)
     - one column, 3 rows over the SRAMs' 84 um height
     - 3
   * - channel of each buffer (10 um)
     - one column, 3 rows
     - 4 x 3 = 12
   * - I/O column and engine (164.48 um)
     - 7 columns of 23.5 um, 5 rows of 17.7 um over the full height
     - 35
   * - ring exit strip, east of ``INT_2`` (8 um)
     - one column, 3 rows
     - 3
   * - north strip over the SRAMs (4.56 um)
     - one cluster over the middle of each stretch of SRAMs: a single SRAM at each end of the block and beside the engine, two back to back between the channels
     - 6

That is 59 clusters and 708 cells, 1.6% of the 43,366 placed cells of release 1.2's grade of 941 ps and 44,177 of the faster grade. A column of the middle strip belongs to the I/O column when the input unit, output unit, controller and ring node have more flip-flops in it than the engine, and to the engine otherwise. Grid points sit at the centre of each cell of the grid. The farthest flip-flop of release 1.2's layout lies 20.5 um (Manhattan) from the nearest grid point, which leaves 4.5 um for a cluster's spread around its point within the bound: every flip-flop of the design lies within 25 um, Manhattan and centre to centre, of every cell of at least one cluster.

Spares are named by region, cluster and type (``spare_<region>_<n>_<type>``, with ``flop0``, ``flop1``, ``inv0`` and ``inv1`` for the pairs), and their tie nets ``spare_<region>_<n>_one`` and ``spare_<region>_<n>_zero``. The regions are ``entry``, ``in_a``, ``in_b``, ``io``, ``engine``, ``int_1``, ``int_2``, ``exit`` and ``north``. Within a region the clusters are numbered from 1, column by column from west to east and from south to north within a column. The I/O column is found in each grade's own layout, so the spare map of each grade is the reference for its names. Spares and tie nets are dont_touch in the database, and every later stage must keep them so. A metal change clears the flag on the spares that it uses and on their tie nets, and on no others, since the database refuses to disconnect a pin of a dont_touch cell or net.

Application to each layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1 and 1.2 stay as they are. The spares go in as a stage of the flow (``flow/spares.tcl``, ``make spares``), the same script for both grades, on the grade's ECO database. No function changes, so release 1.2's design descriptions and patched sources serve, and the patched RTL's netlist stays the reference of sign-off. The stage finds the SRAMs, the regions, the flip-flops and the free sites by query, places each cluster's cells at its grid point, and lets the detailed placer put them into free sites with every other cell locked. Fillers under a new cell are removed and every other filler is put back as it was. The tie nets are routed by incremental global routing and detailed routing within the flow's signal layers, and their pins lie a few micrometres apart. The stage then times func and shift mode at SS and FF and stops on negative slack, and stops if a flip-flop is farther than the bound from a complete cluster.

Each grade's spare database has its own sign-off configuration (``signoff/rubicon_rot_spares.toml`` and ``signoff/rubicon_rot_fast_spares.toml``) with the grade's limits, which holds placement, clock tree, pins, pin order, outline and the supply layers M8 and M9 with their vias frozen against the ECO database. Its goals are the cells added, exactly 708, no cell moved, and the grade's recovery bound on leakage at TT (1.08 mW, and 1.07 mW in the faster grade). The stage routes 118 new tie nets, and the router also changes the wiring of some nets that it did not take up, where a new cell's pins or a new wire meet existing M1 to M3 wiring. Release 1.2's ECO changed 5 such nets in each grade for 18 new cells (run record "Functional ECO: tile cut short"), 10 for 36 cells in both. The one-sided 95% upper limit of a Poisson count of 10 is 16.96, which scales to 334 nets for 708 cells, so the bound on nets rerouted is the 118 tie nets plus 334 others: 452.

In release 1.3 the spare database is the delivered one of each grade, and the Vt-mix report is made from it. The spares count as cells, and ``make vt-mix`` gives the shares with and without them. Both must meet the targets, since 708 RVT spares could otherwise lift an RVT share of 28.9% to 30%.

Metal-only ECO: TLAST out of place (release 1.4)
------------------------------------------------

Release 1.4 adds ``STATUS`` bit 4, "TLAST out of place", to the spare database of each grade as a change of metal alone, as it would come to a block after its base masks are made. The behaviour at the ports is given in the interface document (section TLAST out of place). No cell is added, removed, resized or moved, fillers included. Only the pins of spare cells, the nets that they join and the wiring of those nets change, on M1 to M5 and the vias V1 to V4, so that M6, M7 and the supply layers stay as in release 1.3.

Logic
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Clock
     - Function
   * - ``u_in_pack.beat_tlast``
     - ``clk``
     - ``s_axis_tlast`` registered at every edge like ``beat_tuser``, without reset, so it is read only while ``beat_valid`` is high
   * - ``u_in_pack.tlast_wrong``
     - ``clk``
     - high for one cycle after a beat of the tile that the unit fills whose TLAST is out of place, registered beside ``tile_cut``: ``beat_valid & (beat_tuser ? beat_tlast : filling & (beat_tlast ^ (count[5:0] == 63)))``
   * - ``u_ctrl.tlast_flag``
     - ``clk``
     - set by ``tlast_wrong``, else cleared by a taken commit, and cleared by the ``clk`` reset, written like ``cut_flag``
   * - ``u_ring.u_tlast_sync``
     - ``ring_clk``
     - two-flip-flop synchronizer without reset. Its output is bit 4 of the ``STATUS`` read data

``count`` holds the index of a fill beat, and a TUSER beat is beat 0, so the TUSER branch needs TLAST low. The crossing is bounded at 500 ps like the tile-cut flag's, for the same lag, in ``constraints/metal_eco.sdc``. That file finds the first stage through the net that the change names (``metal_eco_net_flag_value``), since its spare differs between layouts, and only the metal stage, the metal sign-off modes and the metal hand-off SDC read it.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

Spare flip-flops store their next value and show the inverse on QN, as synthesis maps every register. The gates below use the types of a cluster. An AOI22 whose A2 and B2 stay on the tie-high net serves as a NOR2, and an OAI21 whose A2 moves to the cluster's tie-low net serves as a NAND2, so each cluster offers two NOR2, two NAND2, two inverters and an XOR2.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Gate
     - Kind
     - Inputs and function
   * - ``tlast_delay_1`` to ``_4``
     - INV
     - two inverter pairs between ``s_axis_tlast`` and ``beat_tlast``, for hold on the short port path
   * - ``count_01``
     - NOR2
     - inverse of ``count[0]`` and ``count[1]``, giving both bits high
   * - ``count_23_n``, ``count_45_n``
     - NAND2
     - ``count[2]`` with ``count[3]``, and ``count[4]`` with ``count[5]``
   * - ``count_25``, ``count_25_n``
     - NOR2, INV
     - ``count[5:2]`` all high, and its inverse
   * - ``count_01_n``
     - NAND2
     - ``count_01`` with the inverse of ``beat_tuser``
   * - ``row_last``
     - NOR2
     - ``count[5:0]`` equal to 63 on a beat without TUSER
   * - ``tlast_ok``
     - XOR2
     - QN of ``beat_tlast`` with ``row_last``: low when TLAST is out of place
   * - ``outside``
     - NOR2
     - ``beat_tuser`` and ``filling`` both low
   * - ``wrong_beat``
     - NOR2
     - ``outside`` and ``tlast_ok`` both low
   * - ``valid_beat``
     - NOR2
     - ``beat_valid`` high and the ``clk`` reset released
   * - ``wrong_next_n``, ``wrong_next``
     - NAND2, INV
     - next value of ``tlast_wrong``
   * - ``flag_kept``
     - OAI21
     - QN of ``tlast_flag`` or the taken commit, with QN of ``tlast_wrong``: the flag's next value before the reset
   * - ``flag_kept_n``, ``flag_next``
     - INV, NOR2
     - the same with the ``clk`` reset
   * - ``flag_value``, ``meta_value``, ``sync_value``
     - INV
     - the true value of each flip-flop for the next stage or the read
   * - ``read_valid``
     - NOR2
     - ``word_valid`` and address bit 3 (``word[19]``)
   * - ``read_zero_n``, ``read_rest_n``
     - NAND2
     - release 1.2's decode nets (``eco_status_net_address_zero``, ``_control_zero``, ``_rest_zero``) and ``read_valid``
   * - ``read_status``
     - NOR2
     - a read that executes at the ``STATUS`` address
   * - ``status_n``, ``status_next``
     - AOI22, INV
     - the old next value of ``ring_out_data[4]`` or-ed with the read of a set synchronizer, into its D pin

That is 5 flip-flops and 29 gates. The clones and inverters of the taps (section Taps) come on top. ``ring_out_data[4]`` reads 0 at the ``STATUS`` address up to release 1.3, so or-ing the read into its old next value leaves every other address as it was. The taken commit is release 1.2's net ``eco_status_net_take``.

Taps
~~~~

The stage finds every register that the change reads by its RTL name, derives the polarity of its QN from the layout as release 1.2's ECO does, and takes each input from the nearest buffered copy of the register at the level that the gate needs. A net that is routed again loses all its wiring, so a copy qualifies only when its wiring lies on M1 to M5 and V1 to V4. The register copies with the least slack are those of ``count[1:0]``, ``beat_tuser`` and ``beat_valid``, which feed the input unit's ready path (8 to 60 ps at SS in the faster grade). A spare buffer beside the driver does not help there, since the nearest cluster stands 9 to 43 um away and its wire loads the critical net as much as the gate would. The first run of the faster grade took each such tap through the nearest free spare buffer and missed setup by 145 ps. So a copy with less than 100 ps of setup slack at SS before the change is not tapped at all. The register is cloned instead: a spare flip-flop near it takes the register's own D net and a clock leaf of the same clock, and its QN feeds the change. The D net must keep 20 ps of slack and be wired within the change's layers. Where the only copies of a register at one level are wired above M5, a spare inverter on a copy of the other level serves, and where no copy is wired low enough at either level, the register is cloned in the same way. Each grade's record (``reports/metal_eco/taps.tsv`` and ``copies.tsv``) names the copy, clone or inverter of every tap with its slack.

Clocks and scan
~~~~~~~~~~~~~~~

Each used spare flip-flop, clones included, takes the clock leaf of the nearest flip-flop of its domain whose leaf reaches its clock port through buffers and inverters alone, and goes into that flip-flop's scan chain just ahead of it with its scan enable and shift input, the synchronizer's two stages in order, so that no chain ends on the first stage. A new sink slows its leaf, so a leaf qualifies only when every register on it keeps 30 ps of setup slack at SS; the first run of the faster grade put three clones on the input unit's own leaf and lost 7.7 ps on ``s_axis_tready``. Leaf, scan-enable and shift nets are routed again, so they too must be wired within M1 to M5. The chains grow by the used flip-flops, each of which turns its chain's inversion over. In the release 1.0 grade the 15 ``clk`` chains become 6 of 489 flip-flops (inverting), 6 of 490, 2 of 491 (inverting) and one of 493 (inverting), and the ``ring_clk`` chain 267; in the faster grade 5 of 489 (inverting), 6 of 490, 3 of 491 (inverting), one of 493 (inverting) and 267.

Spares used
~~~~~~~~~~~

Each gate goes to the nearest free spare of its kind, measured from the mean place of its inputs' drivers, in the order of the table, so each grade's layout decides its own spares. In both grades the change takes one cluster beside the input unit's registers (``spare_north_3``) and its neighbours for the beat check, clusters next to the controller for the flag and the synchronizer, and clusters near ``ring_out_data[4]`` for the read. The release 1.0 grade uses 37 spares in 9 clusters: the 5 flip-flops and 29 gates and 3 clones (``count[0]``, ``count[1]`` and ``word[19]``), and joins 90 nets. The faster grade uses 45 spares in 13 clusters: the 34 cells, 5 clones (``count[2]``, ``count[3]``, ``beat_tuser``, ``beat_valid`` and ``word_valid``) and 6 inverters on copies or clones, and joins 103 nets. Every other spare stays tied, open and dont_touch, and only the used spares and the tie nets of their clusters lose dont_touch. The spare map of each grade's hand-off marks the used spares and what remains per region. The change leaves 50 complete clusters of 59 in the release 1.0 grade and 46 in the faster grade, none in the I/O column but one. A second change needs its spares as near as the first did, so ``make metal-spare-check`` holds the unused spares to the plan and the reach of the clusters that the change leaves whole to the plan's own 25 um. Both metal databases miss that bound. Their farthest flip-flop lies 45.2 um (release 1.0 grade) and 69.0 um (faster grade) from a complete cluster, and 1,076 and 1,786 flip-flops lie beyond 25 um (the farthest are ``u_in_pack.count[8]`` and ``u_result_west.stage[1][11]``), so a later change near them takes its spares from farther away. The low-power base gives the I/O column twice as many clusters for this reason (section Low-power base).

Wiring and bounds
~~~~~~~~~~~~~~~~~

The router moves wires that it was not asked to when it repairs its own violations next to new wiring: release 1.2's ECO moved 5 nets in each grade, and release 1.3's spares 54 and 49. To keep every other wire, the changed nets are routed in a scratch session that reads the edited DEF and turns every other routed net into special wiring with its own shapes. The router takes special wiring as fixed, routes only the changed nets on M2 to M5, and their wiring is spliced into the edited DEF (``scripts/def_splice.py``). No wire of another net can move. The bound on nets rerouted is the nets that the change joins plus a margin of 5. Release 1.3's 54 and 49 came from legalising new cells among existing wiring, which a metal change does not do, while release 1.2's 5 nets in each grade came from an incremental route of changed nets like this one, so that count is the margin for a sign-off count that differs from the stage's own: 95 in the release 1.0 grade and 108 in the faster grade.

Application to each layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 stay as they are. The RTL and bench change is a second patch (``eco/status_tlast.patch``) that ``make metal-src`` applies after release 1.2's to a copy in ``build/metal/src``, named by ``design_metal.json`` and ``design_fast_metal.json``. ``make metal-synth`` synthesizes it for the grade, and that netlist is the reference of the metal sign-off, so that ``equiv`` proves the metal change equal to the RTL change.

The change is one stage of the flow (``flow/metal_eco.tcl``, ``make metal-eco``), the same script for both grades, on the grade's spare database and parasitics, in four sessions: the connections, the routing of the changed nets with every other wire held, the splice, and the finish, which puts dont_touch back on every unused spare, extracts, and times func mode at SS and FF. A last session times shift mode. The stage stops on negative slack, on a router violation, and on any changed net that was wired above M5. It writes its database, DEF, netlist, parasitics and records (``reports/metal_eco``: used spares, taps, copies, chains, slack of the new paths), ``make metal-eco-gds`` merges its GDS, ``make views`` writes the hand-off views of the metal database into ``handoff_metal`` of the grade's build folder, and ``make metal-vt-mix`` its Vt mix.

Each grade's metal database has its own sign-off configuration (``signoff/rubicon_rot_metal.toml`` and ``signoff/rubicon_rot_fast_metal.toml``) with the grade's limits, which holds base layers, clock tree, pins, pin order, outline and the layers M6 to M9 with V5 to V9 frozen against the spare database, except for the used spare flip-flops, which become sinks of the clock tree. Its goals are no cell added, removed, resized or moved, the bound on nets rerouted, and the grade's recovery bound on leakage at TT. ``s_axis_tlast`` is no longer an unread input, and the new crossing is a synchroniser named by the flag's and the first stage's output nets. In release 1.4 the metal database is the delivered one of each grade.

Low-power base (release 2.0)
----------------------------

Release 2.0 is a new base of both grades. Its function is release 1.4's, with ``STATUS`` bits 3 and 4, written as plain RTL, and each SRAM is clocked only in the cycles in which it is accessed. The SRAM clock pins take 22.9 mW of release 1.4's 78.57 mW at TT (941 ps), since every macro sees every ``clk`` edge while the buffers need about 1.2 accesses a cycle among the eight of them. The base is laid out anew in release 1.0's outline, pins, floorplan and power grid, with the flow's threshold-voltage recovery, the 16 scan chains and the spare cells of section Spare cells in the base. The ports, the register map, the timing budgets and every cycle count stay those of release 1.4. Releases 1.0 to 1.4 keep their sources and patches as released.

Sources
~~~~~~~

``rtl_lp`` holds the six files that differ from release 1.0's RTL: the four that both patches change (``rot_ctrl``, ``rot_in_pack``, ``rot_ring`` and ``rubicon_rot``, as the patches leave them), ``rot_sram`` with the clock gate, and ``rot_tile_buf``, which passes the ``clk`` domain's reset to it. Every other file is release 1.0's, and ``design_lp.json`` and ``design_lp_fast.json`` list them. The bench is release 1.4's with a third patch (``tb_lp/status_tlast_commit.patch``). The crossings of the two status flags are bounded by ``constraints/eco_status.sdc`` and ``constraints/status_tlast.sdc``, which every stage of the base, synthesis included, reads after the mode's SDC.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each ``rot_sram`` clocks its macro through a clock gate of its own (``u_gate``, the kit's ICG), beside the chip enable that it already had:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Signal
   * - macro chip enable
     - ``ce & ~scan_en``, where ``ce`` is the buffer's port access for that SRAM (engine read, engine write word, input write or output read, with the top bit of the line selecting the SRAM)
   * - gate enable
     - ``(ce & ~scan_en) | rst``
   * - gate test enable
     - ``scan_en``

The gate latches its enable while ``clk`` is low, so outside reset and shift the macro sees a rising edge in exactly the cycles in which its chip enable is high at that edge, read or write. Like every other clock gate of the block it is held open while the ``clk`` domain is in reset and while ``scan_en`` is high, and the macro then sees every edge. In shift its chip enable is held low, so it neither reads nor writes. A ``clk`` reset clears the buffers' port registers at its first edge, so an access under way when the reset begins still takes place at that edge, and from the second cycle of the reset the chip enable is low. The read data stay on the macro's outputs until its next read, so the capture register one cycle later reads them as before.

The enable reaches the gate by the same logic as the chip enable reaches the macro, with an OR of the reset. The gate's clock pin is ahead of the registers that drive that logic by the SRAMs' lead plus the gate's own delay (111 ps at SS in the release 1.0 grade), so the enable's path has the period less that, the gate's setup and the uncertainty, which sign-off times like any other path.

Clock tree
~~~~~~~~~~

The gate drives the macro's 25 fF clock pin over a few micrometres, and its delay on that load decides how much of the SRAMs' lead is left (section Clocking). At SS the RTL's ``ICGx1`` took 197 ps, ``ICGx3`` 88 ps, the largest RVT gate ``ICGx8DC`` 49 ps and its LVT twin 38 ps, so the flow's clock tree stage sizes each SRAM gate to ``ICGx8DC_ASAP7_75t_L``. It hangs the two gates of a buffer, where release 1.0 hung the two macros, on their own ``BUFx12`` on the net four levels above the leaves that clock most of the buffer's registers, one level higher than before, to make up for the gate's delay. The ``BUFx12`` stands halfway from that net's driver to the two gates, off the macros, so that it splits the wire to the channel in two: the half beyond it loads only the new buffer, and the half before it adds little to the branch above the registers. In release 2.0 the buffer stood beside the driver, which put all four at the clock root, where they raised the static drop to 1.29%, and left the whole wire behind one buffer, whose placement estimate drew hold buffers onto SRAM inputs (run record "SRAM clock branches of the base"). The stage puts each gate into its buffer's channel beside its macro's clock pin, in the row below the pin and just past the macro's halo, and holds it there while the cells around it are legalised. Left to the placer, two gates of the faster grade's ``INT_2`` had stood over the other SRAM, 11 um from their pins.

.. list-table:: Trials on the first placed database of the release 1.0 grade, routed, clock report at SS
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SRAM gate and branch
     - ``clk`` skew (ps)
     - SRAM lead (ps)
     - SRAM nets with a hold buffer
     - Setup WNS (ps)
   * - ``ICGx3``, 4 levels, ``BUFx12`` at the pins
     - 58.3
     - 34.6
     - 79
     - +27.8
   * - ``ICGx8DC`` RVT, 3 levels, ``BUFx12`` at the pins
     - 46.9
     - 19.6
     - 15
     - +22.6
   * - ``ICGx8DC`` RVT, 3 levels, no ``BUFx12``
     - 79.6
     - 45.1
     - 4
     - +20.0
   * - ``ICGx8DC`` RVT, 4 levels, ``BUFx12`` at the driver
     - 26.4
     - 59.4
     - 8
     - +20.8
   * - ``ICGx8DC`` LVT, 4 levels, ``BUFx12`` at the driver
     - 26.4
     - 73.1
     - 8
     - +28.2

With the new buffer beside the pins, the wire from a branch high in the tree to the channel's north end slowed every register under that branch, by up to 50 ps. The lead shrinks at the fast corner, where the SRAMs' 50 ps hold does not, so the fast corner decides the hold at the SRAM inputs: on the bases of release 2.0 it was 73.3, 48.5 and 33.5 ps at SS, TT and FF in the release 1.0 grade and 94.9, 59.8 and 38.9 ps in the faster grade. In release 2.1 the lead is 79.6, 54.0 and 38.8 ps at SS, TT and FF in the release 1.0 grade and 115.2, 78.4 and 56.8 ps in the faster grade, and no hold buffer stands before an SRAM input in either grade, so the SRAMs' hold is met by skew alone, as in release 1.4.

Spares
~~~~~~

The spare plan of section Spare cells goes into the base by the same stage, run on the recovered database in place of release 1.2's ECO database. Release 1.4's change took four of the five clusters of the I/O column and left none there complete but one. The base gives the I/O column 10 rows of clusters (8.86 um apart) in place of 5, with the rest of the grid unchanged: 64 clusters, 768 cells, 128 tie nets and 128 spare clock pins. The stage still names exactly one column of the middle strip the I/O column, the one with most flip-flops of the input unit, output unit, controller and ring node. More clusters in the column leave more of them whole after a change there, but whether a second change of release 1.4's size keeps every flip-flop within the 25 um reach was not shown, since no change was made on the base.

Power
~~~~~

In one tile period of 12,612 cycles each buffer is accessed as follows, half of each buffer's accesses going to each of its SRAMs, since the top bit of the line selects the SRAM and every pass reads and writes all lines:

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - Buffer
     - Accesses a tile
     - Words
     - Per SRAM a cycle
   * - ``IN_A`` and ``IN_B``, each every other tile
     - input writes 512, pass 1 reads 4,096, pass 3 writes 512, output reads 448
     - 5,568
     - 0.110
   * - ``INT_1``
     - pass 1 writes 512, pass 2 reads 4,096
     - 4,608
     - 0.183
   * - ``INT_2``
     - pass 2 writes 512, pass 3 reads 4,096
     - 4,608
     - 0.183

That is 14,784 accesses a tile, 1.172 a cycle for the eight SRAMs together, against 8 clock pulses a cycle without gates (the output unit reads 448 words with a margin of 1 to 7, and 392 with a margin of 0 or 8). The macro's Liberty view charges 1.345 pJ on each rising and each falling clock edge, or 2.86 mW for one pulse a cycle at 941 ps and 3.03 mW at 888 ps. The sign-off workload starts from an empty block and ends with the block draining, so its average rate lies below the steady state, and the steady state gives an upper bound.

Sign-off's power adds the limits' figure of 4 mW a macro (4.24 mW in the faster grade) to every SRAM as a constant, whatever its accesses, which is the statement of work's figure for IR analysis at one access a cycle. That part stands in the reported power of every release and cannot change with gating. It is kept apart in the prediction below, and the change is judged by the rest.

.. list-table:: Prediction at TT on the sign-off workload, mW
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - Release 1.0 grade
     - Faster grade
   * - constant that sign-off adds for the SRAMs (4 mW and 4.24 mW each)
     - 32.00
     - 33.92
   * - SRAM clock pins and other SRAM pins, 1.172 pulses a cycle (release 1.4: 8)
     - 3.36 (22.89)
     - 3.56 (24.26)
   * - SRAM leakage
     - 1.03
     - 1.03
   * - eight SRAM gates, clocked every cycle
     - 0.1
     - 0.1
   * - standard cells, as in release 1.4 (sequential, combinational, clock network, other gates)
     - 22.65
     - 23.98
   * - total (release 1.4: 78.57 and 83.19)
     - 59.1
     - 62.6

The standard cells are taken from release 1.4's sign-off power reports. The gates' share is an estimate from their Liberty energy, and the enable logic is part of the combinational share, which it changes little. The locked goals of 64.0 mW and 68.0 mW leave room for about 2.9 pulses a cycle, so they would pass a gate shared by the two SRAMs of a buffer. The run record of the base therefore also compares the SRAM pins' own share, and the pulses a cycle that the workload gave, with this prediction, and traces a difference of more than 10%.

Verification
~~~~~~~~~~~~

An assertion in ``rot_sram`` checks that the macro's clock runs in exactly the cycles in which it is accessed, read or write, and in every cycle in which the ``clk`` domain is in reset or ``scan_en`` is high. It is sampled at each falling edge of ``clk``, when the gated clock of the cycle is still high, against the gate's open condition at the previous falling edge, which the gate latched before the rising edge. It lives in the RTL because the bench does not reach inside the design. A gate enabled in every cycle, one enabled on writes alone and one that leaves the macro unclocked in reset each fail it in the workload run (``make lp-bench-fault``), which also plants two faults of bit 4 that only the take right after a TLAST out of place shows. The bench never raises ``scan_en``, so the shift case is not simulated. Sign-off's mutants and coverage run over the base's RTL, gates included.

Sign-off
~~~~~~~~

Each grade's base has its own configuration (``signoff/rubicon_rot_lp.toml`` and ``signoff/rubicon_rot_lp_fast.toml``) with the locked limits of the base, which carry the grade's limits, fix the workload and add goals on power at TT, at most 64.0 mW and 68.0 mW, and on leakage, at most 1.08 mW and 1.07 mW. Every target of the grade holds on the base. The base's delivered database is its spare database, and its hand-off views go to ``handoff_lp`` in ``build/lp`` and ``build/lp_fast``. Its SDC views are written by the router's timer, with every figure a number and every object a name of the delivered netlist (integration notes, section Release 2.2).
