Interface of rubicon_rot
========================

Rubicon-ROT has three interfaces: the pixel input and output streams on ``clk``, the register ring on ``ring_clk``, and the scan ports. Everything below is given for ``POINTS`` = 64, the size that is built. Where a figure follows from ``POINTS`` the rule is given once in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asynchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 16
     - Input pixel in bits 11:0; bits 15:12 are ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - Last pixel of a column; not used for framing
   * - ``s_axis_tuser``
     - in
     - 1
     - First pixel of a tile
   * - ``m_axis_tdata``
     - out
     - 16
     - Output pixel in bits 11:0; bits 15:12 are zero
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat taken
   * - ``m_axis_tlast``
     - out
     - 1
     - Last pixel of an output row
   * - ``m_axis_tuser``
     - out
     - 1
     - First pixel of an output tile
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Reset of the ring domain, active low, asynchronous to ``ring_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - Ring word valid, from the channel to the west
   * - ``ring_in_data``
     - in
     - 32
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - Ring word valid, to the channel to the east
   * - ``ring_out_data``
     - out
     - 32
     - Ring word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; holds every clock gate open and every SRAM disabled
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Every output is driven from a flip-flop. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the ``clk`` domain is in reset, and ``ring_out_valid`` is low while the ring domain is in reset. In functional mode ``scan_en`` must be low.

Pixel input
-----------

A tile is 64 x 64 pixels sent column by column: beat ``i`` of a tile carries the pixel of row ``i mod 64`` and column ``i / 64``. The first beat of a tile has ``s_axis_tuser`` high. ``s_axis_tlast`` is expected on the last beat of each column and on no other beat. Framing does not use it. Releases 1.0 to 1.3 do not read it, and from release 1.4 a TLAST out of place sets ``STATUS`` bit 4 (section TLAST out of place) while the tile is processed as usual.

``s_axis_tready`` is registered. It is high while an input buffer is free to receive a tile, whether the unit is filling it or discarding beats while it waits for TUSER, and low otherwise. A transfer takes place in a cycle in which both ``s_axis_tvalid`` and ``s_axis_tready`` are high.

The input unit frames tiles by TUSER alone:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - Waiting for a tile, beat without TUSER
     - The beat is accepted and discarded
   * - Waiting for a tile, beat with TUSER
     - The beat is pixel 0 of a new tile in the free buffer
   * - Inside a tile, beat with TUSER
     - The partial tile is dropped and the beat starts a new tile in the same buffer. From release 1.2 ``STATUS`` bit 3 is set (section Tile cut short)
   * - After beat 4,095 of a tile
     - The tile is complete and is handed to the engine; the unit waits for the next TUSER
   * - After a ``clk`` reset
     - The unit waits for a TUSER; beats before it are discarded

While no buffer is free the unit does not accept beats, TUSER or not, so output back-pressure reaches the input as ``s_axis_tready`` low.

Pixel output
------------

A result tile is 56 x 56 pixels sent row by row: output row ``y`` and column ``x`` (0 to 55) are the rotated tile's row ``y + margin`` and column ``x + margin``, where ``margin`` is the value in force for that tile. ``m_axis_tuser`` marks the first beat of each tile and ``m_axis_tlast`` the last beat of each row. ``m_axis_tvalid`` stays high until the beat is taken, and the data do not change while it waits. Tiles leave in the order in which their TUSER beats were accepted.

Register ring
-------------

The ring passes 32-bit words from ``ring_in_*`` to ``ring_out_*`` on ``ring_clk``. Each channel registers an incoming word and presents it, changed or not, on ``ring_out_*`` exactly two ``ring_clk`` cycles later. A word takes effect at the ``ring_clk`` edge that registers its reply, one edge after the edge that samples it. A word in the node when a ring reset takes effect has no effect. Words are forwarded while the ``clk`` domain is in reset.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:27
     - ``hops``
     - Channels still to pass before the addressed one
   * - 26
     - ``write``
     - 1 for a write, 0 for a read
   * - 25
     - ``done``
     - Set by the channel that executed the word
   * - 24
     - ``refused``
     - Set with ``done`` when a commit was refused
   * - 23:16
     - ``address``
     - Register address
   * - 15:0
     - ``data``
     - Write data, or read data on return

A channel that receives a valid word with ``done`` clear and ``hops`` zero executes it, sets ``done`` and forwards it. It sets ``refused`` for a refused commit and clears it otherwise. A read returns the register value in ``data``; a write leaves ``data`` as it was. A valid word with ``done`` clear and ``hops`` non-zero is forwarded with ``hops`` less one. A word with ``done`` set is forwarded unchanged. A word that arrives while ``ring_in_valid`` is low is ignored, and a channel in ring reset neither executes nor forwards words. While ``ring_out_valid`` is low, ``ring_out_data`` holds the last word sent, or 0 after a ring reset.

Registers
---------

All writes go to the shadow set, and reads of ``COEF1`` to ``MARGIN`` return the shadow set. The commit register copies the shadow set into the commit set, from which the ``clk`` domain takes the active set at the start of a tile.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``COEF1``
     - RW
     - 0
     - Shear coefficient of pass 1, signed, 14 fraction bits
   * - 0x01
     - ``COEF2``
     - RW
     - 0
     - Shear coefficient of pass 2
   * - 0x02
     - ``COEF3``
     - RW
     - 0
     - Shear coefficient of pass 3
   * - 0x03
     - ``TRANS1``
     - RW
     - 0
     - Translation of pass 1 in pixels, signed, 8 fraction bits. Bits 13:0 are held, and bits 15:14 read as copies of bit 13
   * - 0x04
     - ``TRANS2``
     - RW
     - 0
     - Translation of pass 2
   * - 0x05
     - ``TRANS3``
     - RW
     - 0
     - Translation of pass 3
   * - 0x06
     - ``MARGIN``
     - RW
     - 4
     - First kept row and column of the 64 x 64 result, 0 to 8. A written value above 8, comparing all 16 bits, is stored as 8
   * - 0x07
     - ``COMMIT``
     - W
     - 0
     - A write of any value starts a commit; reads return 0
   * - 0x08
     - ``STATUS``
     - R
     - see below
     - Bit 0: commit pending. Bit 1: ``clk`` domain reset since the ``clk`` domain last took a commit. Bit 2: the last commit was refused. Bit 3: a tile was cut short since the ``clk`` domain last took a commit or was reset (release 1.2; releases 1.0 and 1.1 read 0). Bit 4: a beat of a tile had TLAST out of place since the ``clk`` domain last took a commit or was reset (release 1.4; releases 1.0 to 1.3 read 0). Other bits read 0

Reads of other addresses return 0 and writes to them are ignored; the word is still marked done.

A pass shears each line by ``s = coef * (line - 31.5) + trans`` pixels, where ``line`` is the row index in passes 1 and 3 and the column index in pass 2. A positive shift moves the content toward higher indices along the line. To rotate by an angle ``a`` about the tile centre, write ``COEF1 = COEF3 = -tan(a/2)`` and ``COEF2 = sin(a)``.

The shift is applied modulo 64 pixels, so a translation register holds only the 14 bits that reach it: 6 integer bits and 8 fraction bits. Writes to bits 15:14 are ignored, and a read returns bit 13 in their place. A translation from -32 to +31.996 pixels therefore reads back as written, and any other value reads back as the value modulo 64 pixels in that range (0x4000 reads 0x0000, and 0x2000 reads 0xE000). The shear is unchanged by this, since ``trans`` and ``trans`` plus 64 pixels give the same line.

Commit handshake
~~~~~~~~~~~~~~~~

A write to ``COMMIT`` copies the shadow set into the commit set in the same ``ring_clk`` cycle and raises the request. The request crosses to ``clk`` through a two-stage synchronizer. The ``clk`` domain takes the commit at the second ``clk`` edge after the edge that accepts a TUSER beat if, in the cycle before that edge, the synchronized request is high and the acknowledge low. It then copies the commit set into the active set and raises the acknowledge, with the flags. Counting edges at the ports, a TUSER beat accepted at the first ``clk`` edge after the ``ring_clk`` edge that raises the request can take the commit, and one accepted from the second on takes it, since the request's bound of one ``clk`` period brings it to the first stage before that edge: the ``clk`` tree reaches the first stage at least 8.5 ps later than the ``ring_clk`` tree reaches the request flip-flop. In the 941 ps grade a beat accepted at a ``clk`` edge up to 9 ps before the ``ring_clk`` edge can take it too (``make commit-window`` on release 2.3's layout). The acknowledge crosses back through a two-stage synchronizer, the ring side drops the request, the ``clk`` side drops the acknowledge when it sees the request low, and the commit is complete when the ring side sees the acknowledge low.

The commit set has no reset and changes only in a commit. A commit is refused while the request or the synchronized acknowledge is high: the word returns with ``refused`` set, ``STATUS`` bit 2 is set, and the commit set and shadow set are unchanged. An accepted commit clears ``STATUS`` bit 2. ``STATUS`` bit 0 is high while the request or the synchronized acknowledge is high. After a take, counted as in the lag tables below, replies up to ``ring_clk`` edge 5 read bit 0 as 1, and it can read 0 from edge 6; the crossings' bounds in the layout (one ``ring_clk`` period for the acknowledge each way, one ``clk`` period for the request) let it read 1 up to edge 8, and from edge 9 it reads 0. Shadow writes are accepted at any time, including while a commit is pending.

Tile cut short
~~~~~~~~~~~~~~

In release 1.2 a flag in the ``clk`` domain records that a tile was lost, and ``STATUS`` bit 3 reads it. Releases 1.0 and 1.1 read bit 3 as 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in the ``clk`` domain
     - Flag
   * - The input unit accepts a TUSER beat in place of beat 1 to 4,095 of the tile that it fills (after beats 0 to 4,094 of it)
     - Set
   * - A TUSER beat while the unit waits for a tile, including one right after beat 4,095, or a tile that completes
     - Unchanged
   * - The ``clk`` domain takes a commit
     - Cleared, as ``STATUS`` bit 1 is
   * - A TUSER beat that cuts a tile short and takes a commit
     - Set, so that no cut is lost
   * - ``clk`` reset
     - Cleared
   * - ``ring_clk`` reset alone
     - Unchanged

The flag changes at the second ``clk`` rising edge after the edge that accepts the TUSER beat, both when a cut sets it and when a commit taken at that beat clears it. After a ``clk`` reset it is clear from the second ``clk`` edge after the first one that samples ``rst_n`` low, in the same way. It reaches the ring through a two-flip-flop synchronizer on ``ring_clk`` without reset, as bit 1 does. The lag is counted in rising edges of ``ring_clk`` after the ``clk`` edge of the event (the accepting edge, or the first edge that samples ``rst_n`` low), up to the edge that registers the read's reply on ``ring_out_data``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reply registered at ``ring_clk`` edge
     - Bit 3
   * - 1 or 2
     - the value before the event
   * - 3
     - either value, depending on the phase of ``ring_clk`` against the event
   * - 4 and later
     - the value after the event

Bit 1 crosses with a bound of one ``ring_clk`` period, so its replies at edges 1 and 2 carry the old value, at 3 and 4 either, and from edge 5 the new one.

These figures hold at both speed grades because two ``clk`` periods (1.88 ns at 941 ps), the crossing's bound of 500 ps from the flag to the first stage and the ``clk`` tree's insertion delay (under 0.35 ns at SS) add up to less than one ``ring_clk`` period, so the first stage samples the new value at the second ``ring_clk`` edge after the event at the latest. They also cover a metastable first stage, which resolves before the second stage samples it. A cut accepted in the two ``clk`` cycles before the ``clk`` reset takes effect sets the flag until the reset clears it, so a read during a ``clk`` reset can return bit 3 either way.

The synchronizer keeps sampling during a ``ring_clk`` reset, so it has refilled by the time the reset ends (the minimum reset length of 8 ``ring_clk`` cycles exceeds its two stages), and the first read after a ``ring_clk`` reset alone returns the flag as it stands. After both resets ``STATUS`` reads 0x0002.

TLAST out of place
~~~~~~~~~~~~~~~~~~

In release 1.4 a second flag in the ``clk`` domain records that ``s_axis_tlast`` was out of place on a beat of a tile, and ``STATUS`` bit 4 reads it. Releases 1.0 to 1.3 read bit 4 as 0.

The input unit checks every beat of the tile that it fills, from the TUSER beat (beat 0) to beat 4,095. TLAST is in place when it is high on beat ``i`` with ``i mod 64`` equal to 63 and low on all other beats. A TUSER beat that cuts a tile short is beat 0 of its new tile, so it needs TLAST low even where it takes the place of beat 63 of the tile that it cuts. Beats that the unit discards while it waits for a TUSER are not checked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in the ``clk`` domain
     - Flag
   * - The input unit accepts a beat of the tile that it fills with TLAST out of place
     - Set
   * - The input unit accepts a beat of the tile that it fills with TLAST in place
     - Unchanged
   * - A beat that the unit discards while it waits for a TUSER, with TLAST high or low
     - Unchanged
   * - The ``clk`` domain takes a commit
     - Cleared, as ``STATUS`` bits 1 and 3 are
   * - A TUSER beat with TLAST high that takes a commit
     - Set, since the set comes first
   * - A commit taken at the beat right after a beat with TLAST out of place
     - Set for one ``clk`` period and then cleared, so a ``STATUS`` read can miss it. The commit clears what came before it, as it does for bit 3
   * - ``clk`` reset
     - Cleared
   * - ``ring_clk`` reset alone
     - Unchanged

The flag has the timing of bit 3. The input unit registers the result of the check, and the flag changes at the second ``clk`` rising edge after the edge that accepts the beat, both when the beat sets it and when a commit taken at that beat clears it. After a ``clk`` reset it is clear from the second ``clk`` edge after the first one that samples ``rst_n`` low. It reaches the ring through a two-flip-flop synchronizer of its own on ``ring_clk`` without reset, and the path from the flag to the first stage is bound to 500 ps as bit 3's is. The lag is counted in rising edges of ``ring_clk`` after the ``clk`` edge of the event (the accepting edge, or the first edge that samples ``rst_n`` low), up to the edge that registers the read's reply on ``ring_out_data``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reply registered at ``ring_clk`` edge
     - Bit 4
   * - 1 or 2
     - the value before the event
   * - 3
     - either value, depending on the phase of ``ring_clk`` against the event
   * - 4 and later
     - the value after the event

The new value reaches the first stage within two ``clk`` periods, the crossing's bound and the ``clk`` tree's insertion delay (under 0.35 ns at SS) after the event:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``clk`` period
     - Two periods
     - Crossing bound
     - Insertion delay
     - Sum
   * - 941 ps
     - 1.882 ns
     - 0.500 ns
     - 0.350 ns
     - 2.732 ns
   * - 888 ps
     - 1.776 ns
     - 0.500 ns
     - 0.350 ns
     - 2.626 ns

Both sums are less than the ``ring_clk`` period of 4 ns. The second ``ring_clk`` edge after the event comes more than 4 ns after it, so the first stage samples the new value there at the latest, the second stage at edge 3 and the reply register at edge 4. The first stage can already sample it at edge 1 when the first edge comes late enough, and the reply at edge 3 then carries it. The reply at edge 2 comes from what the first stage held before the event, so it carries the old value. A metastable first stage resolves within the ``ring_clk`` period before the second stage samples it. A TLAST out of place accepted in the two ``clk`` cycles before the ``clk`` reset takes effect sets the flag until the reset clears it, so a read during a ``clk`` reset can return bit 4 either way.

The synchronizer keeps sampling during a ``ring_clk`` reset, so the first read after a ``ring_clk`` reset alone returns the flag as it stands. After both resets ``STATUS`` reads 0x0002.

Parameters of a tile
~~~~~~~~~~~~~~~~~~~~

The parameters of a tile are the active set in force in the cycle after its TUSER beat is accepted, including a commit taken at that beat. They are stored with the tile's input buffer and used for all three passes and the trim of that tile, so a commit never changes a tile that was accepted before it. While the input is idle a commit stays pending.

Resets
------

Each reset is synchronized into its own domain by two flip-flops and then acts synchronously. Control, valid, handshake, address, counter and ring flip-flops are reset. Delay lines, arithmetic pipelines and data registers are not, because valid bits qualify their contents. Every clock gate is open while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - Input unit, controller, engine valid bits and output unit return to idle; tiles in the block are lost. The active set returns to its reset values, ``STATUS`` bit 1 is set, and bit 3 (from release 1.2) and bit 4 (from release 1.4) are cleared. The acknowledge drops. The ring keeps forwarding and keeps its shadow set, commit set and request, so a pending commit is taken at the first tile after the reset. ``s_axis_tready`` rises at the second ``clk`` edge after the first one that samples ``rst_n`` high.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with ``ring_clk`` and ``clk`` running
     - The ring node empties, ``ring_out_valid`` goes low, the shadow set returns to its reset values and the request and ``STATUS`` bit 2 drop. ``STATUS`` bits 3 and 4 keep the ``clk`` domain's flags. The commit set keeps its value, so a copy that the ``clk`` side is making at that moment takes consistent data. Commits stay refused until the synchronized acknowledge is low. The ``clk`` domain carries on with its active set.
   * - both
     - the longer of the two
     - The whole block returns to its reset state. ``STATUS`` reads 0x0002 afterwards.

The minimum lengths cover the reset synchronizer, the clock gates that must open, and for ``ring_rst_n`` the return of the acknowledge through its synchronizer. The first transfer that a port accepts after its reset ends is valid.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Pass 3 write and output read on one input buffer in one cycle
     - The write goes ahead; the output read waits for the next cycle
   * - Commit while a commit is pending
     - Refused, as described above
   * - Shadow write while a commit is pending
     - Accepted; the commit set is not affected
   * - TUSER beat while a commit request is crossing
     - The commit is taken only if its synchronized request is already high in that cycle; otherwise it waits for the next tile
   * - Ring word at a channel whose ``clk`` domain is in reset
     - Executed and forwarded as usual
   * - TUSER beat that cuts a tile short and takes a commit (release 1.2)
     - The commit is taken, ``STATUS`` bit 1 clears and bit 3 is set
   * - Cut while a commit request is crossing (release 1.2)
     - Bit 3 is set. The commit is taken at that beat only if its synchronized request is already high, and bit 3 stays set either way. A commit taken at a later TUSER beat that cuts no tile clears it
   * - TUSER beat with TLAST high that takes a commit (release 1.4)
     - The commit is taken, ``STATUS`` bit 1 clears and bit 4 is set
   * - ``STATUS`` read in the first ``ring_clk`` cycle after a ``ring_clk`` reset alone (release 1.2)
     - Bit 3, and from release 1.4 bit 4, return the flags as they stand
   * - ``STATUS`` read in the first ``ring_clk`` cycle after a ``clk`` reset alone (release 1.2)
     - Bit 1 reads 1, and bits 3 and 4 read 0. The flags clear two ``clk`` periods after the first edge that samples ``rst_n`` low, and the minimum reset of 16 cycles leaves at least 13 more periods (11.5 ns at 888 ps) before it ends, more than one ``ring_clk`` period plus the crossing
   * - ``STATUS`` read in the first ``ring_clk`` cycle after both resets
     - 0x0002

Scan
----

The scan ports are present from the first netlist, with ``scan_out`` driven low until the chains are stitched after placement. There are 16 chains, 15 on ``clk`` and one on ``ring_clk``. Scan flip-flops have only an inverted output, so a chain may invert its data. ``scan_en`` high holds every clock gate open and every SRAM disabled.
