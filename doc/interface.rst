.. =============================================================================
.. interface.rst  Ports, protocols and registers of the streamer
.. =============================================================================

#######################
Kisangani-WDS Interface
#######################

1 Interfaces
============

The streamer has five interfaces. The DMA ingress takes compressed tiles on
the west edge. The array read port on the south edge returns 512-bit buffer
words. The sequencer handshakes and the control port sit on the notch edges,
beside the clock, reset and test pins. Every interface except the control
port runs on ``core_clk``. The control port runs on ``cfg_clk``. All ports
exist in both revisions with the same names, widths and places.

The final revision adds the INT4 block mode of Kisangani-WDS Specification,
section 15. It differs from the base revision at the ports and registers
only as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - Final revision
   * - ID register
     - 0x5744_5300
     - 0x5744_5301
   * - CTRL bit 1
     - Reserved, reads zero
     - ``int4_enable``, read-write, reset to 0
   * - Block code 4
     - Reserved
     - INT4 in a tile started with ``int4_enable`` set, reserved otherwise
   * - Ingress latency
     - 10 edges
     - 11 edges

Every other behaviour in this document holds for both revisions.

Throughout this document an edge is a rising edge of the clock named. A
signal is sampled on an edge when a register loads it on that edge, and a
registered output that loads on edge ``k`` can be sampled outside on edge
``k+1``.

2 Ports
=======

The ports are listed in the following table. The budget is the largest delay
outside the block, counted from the mean clock arrival at the block's
registers, for inputs and outputs alike. The smallest is zero. The notch west
edge is the east face of the west arm, and the notch south edge is the north
face of the south arm.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 11 14 37

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - Notch south
     - 1.067 GHz (0.937 ns), 10 ns in test modes
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Notch south
     - Asynchronous, active low (section 3)
   * - ``cfg_clk``
     - in
     - 1
     -
     - Notch west
     - 200 MHz (5 ns), 10 ns in test modes
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Notch west
     - Asynchronous, active low (section 3)
   * - ``dma_valid``
     - in
     - 1
     - core
     - West
     - 470 ps
   * - ``dma_sot``
     - in
     - 1
     - core
     - West
     - 470 ps
   * - ``dma_eot``
     - in
     - 1
     - core
     - West
     - 470 ps
   * - ``dma_last``
     - in
     - 1
     - core
     - West
     - 470 ps
   * - ``dma_data``
     - in
     - 256
     - core
     - West
     - 470 ps
   * - ``dma_credit``
     - out
     - 1
     - core
     - West
     - 470 ps
   * - ``rd_en``
     - in
     - 1
     - core
     - South
     - 375 ps
   * - ``rd_addr``
     - in
     - 9
     - core
     - South
     - 375 ps
   * - ``rd_data``
     - out
     - 512
     - core
     - South
     - 375 ps
   * - ``seq_fill_valid``
     - out
     - 2
     - core
     - Notch south
     - 375 ps
   * - ``seq_fill_ready``
     - in
     - 2
     - core
     - Notch south
     - 375 ps
   * - ``seq_release_valid``
     - in
     - 2
     - core
     - Notch south
     - 375 ps
   * - ``seq_release_ready``
     - out
     - 2
     - core
     - Notch south
     - 375 ps
   * - ``ctrl_req``
     - in
     - 1
     - cfg
     - Notch west
     - 2.2 ns
   * - ``ctrl_we``
     - in
     - 1
     - cfg
     - Notch west
     - 2.2 ns
   * - ``ctrl_addr``
     - in
     - 12
     - cfg
     - Notch west
     - 2.2 ns
   * - ``ctrl_wdata``
     - in
     - 32
     - cfg
     - Notch west
     - 2.2 ns
   * - ``ctrl_ack``
     - out
     - 1
     - cfg
     - Notch west
     - 2.2 ns
   * - ``ctrl_rdata``
     - out
     - 32
     - cfg
     - Notch west
     - 2.2 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - Notch west
     - Held at 0 in func mode, 1 in test modes
   * - ``scan_en``
     - in
     - 1
     - test
     - Notch south
     - 30% of the test period
   * - ``scan_in``
     - in
     - 16
     - test
     - Notch west
     - 30% of the chain's clock period
   * - ``scan_out``
     - out
     - 16
     - test
     - Notch south
     - 30% of the chain's clock period

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF
in the constraints. Bits 0 to 14 of ``scan_in`` and ``scan_out`` belong to
the ``core_clk`` chains and bit 15 to the ``cfg_clk`` chain. The scan ports
carry no function in the RTL, and ``scan_out`` is tied low there. In layout
the chains are stitched to them, and each ``scan_out`` is driven through an
AND gate with ``scan_en``, so that it stays low in func mode. The scan inputs
must be held at 0 in func mode, and the func constraints hold them there by
case analysis.

3 Clocks and resets
===================

``core_clk`` and ``cfg_clk`` are asynchronous to each other, and both must
run whenever either reset is applied. Each reset pin may fall and rise at any
time relative to either clock. It must stay low for at least 20 ns, which is
4 ``cfg_clk`` cycles or 22 ``core_clk`` cycles, alone or together with the
other reset. The derivation is given in Kisangani-WDS Specification,
section 8.3. A shorter pulse may reset one domain only in part and is not
allowed. At power-up both pins are held low together for at least 20 ns.

The core is in reset while the synchronized ``core_rst_n`` is low, from one
to three ``core_clk`` cycles after the pin falls until one to three cycles
after it rises. The crossings are in reset while either pin, as synchronized
into the domain concerned, is low. What each port does during and after a
reset is given in section 10.

4 DMA ingress
=============

4.1 Beats
---------

A beat is transferred on each ``core_clk`` edge on which ``dma_valid`` is
high. ``dma_sot``, ``dma_eot``, ``dma_last`` and ``dma_data`` are sampled
with it and ignored when ``dma_valid`` is low. There is no ready signal. Flow
control is by credits alone. The markers are used as follows.

* ``dma_sot`` marks the first header beat of a tile.
* ``dma_eot`` marks the last payload beat of a tile.
* ``dma_last``, on the ``dma_eot`` beat, marks the last tile of a weight set.
  On any other beat it is ignored.

The DMA may send beats back to back, one a cycle, for as long as it holds
credits. Beats may also have gaps between them, inside a tile or between
tiles.

4.2 Credits
-----------

``dma_credit`` is a registered output. Each cycle in which it is high gives
the DMA one credit, and at most one credit is returned a cycle. The DMA keeps
a credit counter. It adds one for each cycle in which it samples
``dma_credit`` high and takes one away for each beat it sends, and it sends a
beat only while the counter is above zero. The counter is reset to zero with
``core_rst_n`` and stays at zero while that reset is low.

After a reset, once the control value has reached the core, the block
returns 128 initial credits, one a cycle. The DMA samples the first credit
after a reset between 15 and 28 ``core_clk`` edges after the later reset pin
rises. Its credit counter must count from 15 edges after ``core_rst_n``
rises. Kisangani-WDS Specification, section 8.3, derives both figures. After that it returns one credit
for each FIFO entry freed and one for each beat that bypassed the FIFO.
Credits that fall due while credits are withheld (section 10) are counted
and returned afterwards, one a cycle. No credit is lost. The DMA's counter
plus the beats whose credits are still to come never exceeds 128. When the
core is idle (STATUS ``idle``, section 8.2) and no credit is withheld, the
DMA's counter returns to 128.

A credit falls due on the edge on which its beat bypasses the FIFO or leaves
it, and beats do so in the order in which they were sent. ``dma_credit`` is
high in the cycle after the next edge, so the DMA samples the credit two edges
after it fell due, unless earlier credits are still waiting. A beat sampled on
edge E that finds the FIFO empty and the output register free bypasses the
FIFO on edge E+1, and the DMA samples its credit on edge E+3. Any other beat
is written into the FIFO on edge E+1. Beyond the FIFO, two beats can wait for
the header parser, in the output register and in one register behind it. The
entry at the head of the FIFO leaves it on every edge, except while two beats
wait there and the parser takes none on that edge. A beat that follows a
bypassed beat therefore has its credit sampled on edge E+4 at the latest.

A beat sent without a credit is a protocol error of the DMA. The block's
behaviour after one is not specified.

5 Tile format and buffer layout
===============================

5.1 Tile on the port
--------------------

A tile is sent as three header beats followed by its payload beats. Header
bit ``j`` is ``dma_data[j mod 256]`` of header beat ``j / 256``. Payload bit
``j`` is ``dma_data[j mod 256]`` of payload beat ``j / 256``. The header
fields, the block codes and the rules for a well-formed block are given in
Kisangani-WDS Specification, section 2, and the INT4 block of the final
revision in section 15 of that document. The payload of a tile is the sum of
its 64 stated lengths, whatever their codes, rounded up to whole beats. The
pad bits of the last payload beat are ignored.

5.2 Buffer layout
-----------------

Each half holds 16 tile slots of 16 words. Block ``b`` (0 to 63) of the tile
in slot ``t`` (0 to 15) of half ``h`` lies at the address and bytes given in
the following table. Byte ``k`` of a word is ``rd_data[8k+7 : 8k]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``rd_addr[8]``
     - Half ``h``
   * - ``rd_addr[7:0]``
     - ``16t + b / 4``
   * - Byte of weight ``w`` of block ``b``
     - ``16 x (b mod 4) + w``

Tiles fill the halves in the order 0, 1, 0, 1, starting with half 0 after a
core reset, and fill a half's slots from 0 upwards. A half is handed over
after the tile in its slot 15, or after a tile that ends a set, whichever
comes first. The next tile then goes to slot 0 of the other half. In a half
that was handed over early, the words of unused slots keep their earlier
contents, and the sequencer must not rely on them.

A tile ends a set when ``dma_last`` is high on the beat that ends it with
``dma_eot``, including an early ``dma_eot``. A tile cut short by
``dma_sot`` never ends a set.

6 Fill and release handshakes
=============================

Both halves belong to the streamer after a core reset. The handshakes for
half ``h`` use bit ``h`` of each ``seq_*`` port, as the following table
gives. A handshake completes on an edge on which valid and ready are both
high.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Driver
     - Behaviour
   * - ``seq_fill_valid[h]``
     - Block
     - Rises on the edge after the last bank write of half ``h``. Stays high
       until the edge on which ``seq_fill_ready[h]`` is also high, and falls
       after that edge.
   * - ``seq_fill_ready[h]``
     - Sequencer
     - May be high before ``seq_fill_valid[h]``. It is ignored while
       ``seq_fill_valid[h]`` is low.
   * - ``seq_release_ready[h]``
     - Block
     - High exactly while the sequencer owns half ``h``. It rises after the
       fill handshake edge and falls after the release handshake edge.
   * - ``seq_release_valid[h]``
     - Sequencer
     - May be high before ``seq_release_ready[h]``. It is ignored while
       ``seq_release_ready[h]`` is low.

The fill handshake hands half ``h`` to the sequencer, and the release
handshake returns it to the streamer. The streamer issues no block into a
half that it does not own, or whose fill handshake is still pending. While it
waits, decoding stalls, the FIFO fills and credits stop. Nothing is lost. The
first bank write into a released half comes no earlier than the sixth edge
after the release edge. Both ``seq_fill_valid`` bits may be high at once.

7 Array read port
=================

A read is requested by ``rd_en`` high with ``rd_addr`` on an edge A. The
timing is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - A
     - ``rd_en`` and ``rd_addr`` are sampled. Ownership is judged by the
       owner of half ``rd_addr[8]`` as it stands before edge A.
   * - A+1
     - The bank is read.
   * - A+2
     - The output register loads the word, or zero.
   * - A+3
     - ``rd_data`` can be sampled. The read latency is 3 cycles.

A read of a half that the sequencer owns returns the word at ``rd_addr``. A
read of a half that the sequencer does not own returns zero and does not
enable the banks. One read may be requested every cycle. ``rd_data`` changes
only after a read and holds its value otherwise. It is zero after a core
reset. ``rd_en`` is ignored while the core is in reset.

8 Control port
==============

8.1 Protocol
------------

The requester drives ``ctrl_req`` high with ``ctrl_we``, ``ctrl_addr`` and
``ctrl_wdata`` stable, and holds them until it samples ``ctrl_ack`` high.
Let R be the ``cfg_clk`` edge that samples the request.

* For a read, or for a write to any register except CTRL, ``ctrl_ack`` is
  high in the cycle after R, so the requester samples it on edge R+1.
* For a write to CTRL, CTRL takes the new value on edge R, and ``ctrl_ack``
  is high only once the value has reached the core and the crossing's
  acknowledge has come back. With both domains out of reset this takes at
  most 8 ``cfg_clk`` cycles after R. The bench measures 6 in both
  revisions (``test=ctrl`` of ``make bench`` and of ``make bench-int4``).
* ``ctrl_ack`` is high for one cycle. ``ctrl_rdata`` carries the read data in
  that cycle and is zero at every other time, and for writes.
* The block ignores ``ctrl_req`` on the edge on which it drives ``ctrl_ack``
  high. The requester drops or changes the request after it has sampled the
  acknowledge. The next request can therefore be sampled on edge R+2 at the
  earliest.
* No request is sampled while the crossings are in reset, which is while
  either domain is in reset (section 10), nor until the first status
  snapshot taken after the reset has arrived. A request held through a
  reset is acknowledged at most 7 ``cfg_clk`` cycles after the later reset
  pin rises, and a CTRL write at most 13. The requester then samples
  ``ctrl_ack`` high on the seventh (13th) ``cfg_clk`` edge after the rise at
  the latest. Kisangani-WDS Specification, section 8.3, derives both figures. The
  bench sees the acknowledge of a read rise on the fourth or fifth edge
  after the rise (``test=reset_read``).

``ctrl_addr`` is a byte address, and ``ctrl_addr[1:0]`` are ignored. Every
other address bit is decoded. An unmapped address reads zero and ignores
writes, and the access is acknowledged like a read.

8.2 Register map
----------------

The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 18 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5744_5300 (base), 0x5744_5301 (final)
     - Block identity, with the revision in bits 7:0
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - Control value
   * - 0x008
     - STATUS
     - RO
     - 0
     - Snapshot of the core's state
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - Sticky error flags
   * - 0x010
     - TILES
     - RO
     - 0
     - Tiles written since the last core reset, 32 bits, wrapping

CTRL and ERROR are reset by ``cfg_rst_n`` only. STATUS and TILES follow the
core. Their fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Register
     - Bits
     - Name
     - Meaning
   * - CTRL
     - 0
     - ``enable``
     - 1 lets the aligner issue blocks. 0 stops issue after the blocks
       already issued. The FIFO then fills and credits stop. Nothing is lost.
   * - CTRL
     - 1
     - ``int4_enable``
     - Final revision. 1 decodes code 4 as INT4 in the tiles that start
       after the value has reached the core (section 8.4). In the base
       revision the bit is reserved, reads zero and ignores writes.
   * - CTRL
     - 31:2
     - Reserved
     - Read zero, writes ignored
   * - STATUS
     - 1:0
     - ``sequencer_owns``
     - Bit ``h`` is 1 while the sequencer owns half ``h``.
   * - STATUS
     - 2
     - ``idle``
     - 1 when no beat, tile header or block is in the FIFO, the header
       store, the queues or the pipeline. A half waiting for its fill
       handshake does not count.
   * - STATUS
     - 3
     - ``delivered``
     - 1 once the control value has reached the core since the last reset
   * - STATUS
     - 31:4
     - Reserved
     - Read zero
   * - ERROR
     - 6:0
     - Error flags
     - One bit for each event of section 9. Writing 1 clears a bit.
   * - ERROR
     - 31:7
     - Reserved
     - Read zero

8.3 Values that cross from the core
-----------------------------------

STATUS, TILES and the error events are sent from the core in a repeating
snapshot. A read returns the latest snapshot to arrive, which shows the
core's state of at most 16 ``cfg_clk`` cycles before the acknowledge. After
a reset no request is served before the first snapshot taken after the reset
has arrived (section 8.1), so a read never returns state from before a core
reset or the copies that the crossing reset clears.

An error event of bits 0 to 2 is set in ERROR at most 16 ``cfg_clk`` cycles
after the bank write of the block concerned. Every event is set at most 16
``cfg_clk`` cycles after the core has become idle (STATUS ``idle``). A write of 1 to an ERROR
bit clears it on edge R. An event that a snapshot sets on edge R itself
leaves the bit set, because the event wins over the clear, and one that
arrives after R sets it again.

8.4 INT4 enable
---------------

In the final revision each tile is decoded in one mode, given by the core's
copy of ``int4_enable`` on the ``core_clk`` edge that samples the tile's
first beat at the port. The first beat is the ``dma_sot`` beat, or the beat
taken as the first header beat of a tile that starts without ``dma_sot``
(section 9). The mode never changes within a tile, and a tile keeps its mode
while its beats wait in the FIFO or its blocks in the pipeline. The mode
that a tile takes with respect to a CTRL write is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - First beat of the tile
     - Mode
   * - Sampled before the ``cfg_clk`` edge R that samples the write
     - Old value
   * - Sampled after the requester has sampled the write's ``ctrl_ack``
     - New value
   * - Sampled between the two
     - Either, the order is free

A tile that must be decoded in the new mode is therefore sent only after the
write has been acknowledged. The rule and its reasons are given in
Kisangani-WDS Specification, section 15.3.

9 Errors
========

Errors never stall the pipeline and never move the word count. Every tile,
however malformed, takes one slot, is written in full (16 words) and is
counted in TILES. The events and their outcomes are listed in the following
table. The bit is the ERROR bit that the event sets.

.. list-table::
   :header-rows: 1
   :widths: 5 15 34 46

   * - Bit
     - Name
     - Event
     - Outcome
   * - 0
     - ``reserved_code``
     - A block with code 5 to 7, or with code 4 in the base revision or in
       a tile decoded with ``int4_enable`` at 0
     - That block and every later block of its tile are written as zeros.
       Earlier blocks are kept.
   * - 1
     - ``length_mismatch``
     - A stated length that differs from the size that the block's code
       gives. In the final revision this includes a code-4 block of a tile
       decoded with ``int4_enable`` at 1 whose stated length is not 74.
     - As for bit 0
   * - 2
     - ``run_overflow``
     - A zero-run value whose position falls beyond weight 15
     - As for bit 0
   * - 3
     - ``early_eot``
     - ``dma_eot`` on a header beat, or on a payload beat before the payload
       of the summed lengths is complete
     - The tile ends with that beat. Blocks not wholly received are written
       as zeros. With a header cut short, every block is zero.
   * - 4
     - ``sot_in_tile``
     - ``dma_sot`` on header beat 2 or 3, on a payload beat, or on a beat
       after the payload before ``dma_eot``
     - The open tile ends before that beat, and its blocks not wholly
       received are written as zeros. It does not end a set. The beat starts
       the next tile.
   * - 5
     - ``missing_sot``
     - A beat that must start a tile, with ``dma_sot`` low
     - Flag only. The beat is taken as the first header beat and the tile is
       decoded normally.
   * - 6
     - ``overrun``
     - Payload beats after the payload of the summed lengths
     - The extra beats are dropped up to and including the ``dma_eot``
       beat. Its ``dma_last`` counts.

A beat must start a tile when it is the first beat after a core reset or the
first after a ``dma_eot`` beat. A block's checks are made in the order code,
length, run overflow, and only the first that fails sets its flag.

The blocks after the first bad block of a tile are written as zeros. The
first bad block always sets its flag, and every later bad block of the tile
that is wholly received sets its own flag as well, at any distance from the
first. Code and length are checked at issue, and run overflow and the
lengths of zero-run and bitmap blocks two edges later in the lane. No check
of a later block depends on the blocks before it. The flags of a tile
therefore hold the flags of every bad block that it received, except events
that a reset clears before they reach ERROR (section 10). A bad block
that is not wholly received before an early ``dma_eot``, or before the
``dma_sot`` that cuts its tile, is written as zeros and sets no flag. Events of other kinds in the same tile set their flags
together with those of its bad blocks, for example ``early_eot`` and
``reserved_code`` for a bad block received before the early end, and the
zeros then start at the first bad block.

10 Reset behaviour at the ports
===============================

No port accepts a transfer while the logic behind it is in reset. The ports
behave as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - While the core is in reset
     - After the core reset ends
   * - ``dma_*`` inputs
     - Ignored
     - Accepted against credits
   * - ``dma_credit``
     - Low
     - 128 credits, one a cycle, once the control value has reached the core
   * - ``rd_en``, ``rd_addr``
     - Ignored
     - Accepted. Every read returns zero until a fill handshake.
   * - ``rd_data``
     - Zero
     - Zero until a read of an owned half
   * - ``seq_fill_valid``, ``seq_release_ready``
     - Low
     - Low until a half is filled
   * - ``seq_fill_ready``, ``seq_release_valid``
     - Ignored
     - Used
   * - ``ctrl_*``
     - No acknowledge (the crossings are in reset)
     - Served once both domains are out of reset and the first status
       snapshot after the reset has arrived (section 8.1)

A ``core_rst_n`` pulse alone empties the FIFO and flushes the pipeline. Blocks
in flight are lost and their half is not handed over. Both halves return to
the streamer, and the sequencer must reset its own view of the halves with
``core_rst_n``. TILES reads zero after the reset.
CTRL and ERROR keep their values, and errors of blocks lost in flight are not
reported. After both domains are out of reset, CTRL is sent to the core once,
and only then do the 128 credits start. The first tile is therefore decoded
with the current CTRL value, which in the final revision includes
``int4_enable``.

A ``cfg_rst_n`` pulse alone resets CTRL to 0x0000_0001 and ERROR to 0, and
holds the control port without acknowledge until both domains are out of
reset and a snapshot has arrived. Error events that the core raises while the
crossings are in reset, and those not yet carried across when that reset
began, are cleared with it and never set ERROR, although the core keeps
decoding. STATUS and TILES then read the core's
state, which the pulse does not change. The core's copy of the control value takes its reset value
(``enable`` = 1, and ``int4_enable`` = 0 in the final revision) as soon as
the crossing reset reaches the core, so a core that was stopped resumes
decoding the beats in its FIFO. Tiles whose first beat was sampled earlier
keep their mode, including those still in the FIFO, and tiles whose first
beat is sampled from then on are decoded with the INT4 mode disabled until
CTRL is written again. The core data path keeps running, and no beat, block
or handshake is lost. Credits are withheld until the
control value has been delivered again, and the credits that fell due in the
meantime are returned after that. STATUS ``delivered`` reads 1 again once
the value has been delivered.

Both pulses together reset every register as above.

11 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read of a half that the sequencer does not own, including the half
       being filled
     - Zero, and the banks are not enabled
   * - A read and a bank write on one bank
     - They never meet. Each half has its own macros. Reads enable only the
       sequencer's half and writes go only to the streamer's half.
   * - A read sampled on the edge of the fill handshake of its half
     - Zero, because the owner before that edge is the streamer
   * - A read sampled on the edge after the fill handshake
     - The stored word
   * - A read sampled on the edge of the release handshake of its half
     - The stored word, because the owner before that edge is the sequencer.
       The first bank write into the half comes no earlier than the sixth edge
       after the release edge.
   * - A read sampled on the edge after the release handshake
     - Zero
   * - Both halves owned by the sequencer
     - Decoding stalls at the first block of the next half. The FIFO fills
       and credits stop. Decoding resumes after the next release, and nothing
       is lost.
   * - ``seq_release_valid[h]`` while the streamer owns ``h``
     - Ignored
   * - A CTRL write in flight while a status snapshot arrives
     - The two crossings are independent, and the order is free. A STATUS
       read returns the latest snapshot either way.
   * - A CTRL write while a core reset is pending or under way
     - No acknowledge until both domains are out of reset. The request is
       then sampled again, and at its acknowledge the core holds the written
       value.
   * - A CTRL write held through a ``cfg_rst_n`` pulse
     - CTRL resets to 1, the reset value is delivered, and the held write
       then completes. At its acknowledge the core holds the written value.
   * - A write of 1 to an ERROR bit on the edge on which a snapshot sets it
     - The bit stays set.
   * - A write of 1 to an ERROR bit for an event raised earlier but not yet
       in a snapshot
     - The bit is cleared and then set again when the snapshot arrives.
   * - A read of CTRL after its write has been acknowledged
     - The written value
   * - A CTRL write that changes ``int4_enable`` while a tile is being sent
       (final revision)
     - The tile keeps the mode of its first beat (section 8.4). A tile whose
       first beat is sampled between edge R and the acknowledge takes
       either value.
   * - A ``cfg_rst_n`` pulse alone while INT4 tiles are in the FIFO or in
       flight (final revision)
     - They keep their mode and are decoded as INT4. Tiles that start after
       the reset reaches the core are decoded with the mode disabled.
   * - A ``core_rst_n`` pulse alone with ``int4_enable`` set (final
       revision)
     - CTRL keeps the bit, and the first tile after the reset is decoded
       with it, because no credit is returned before the control value has
       reached the core.
   * - Credits at and after a core reset
     - None while the core is in reset and none until the control value has
       reached the core. Then 128, one a cycle.
   * - Credits during a ``cfg_rst_n`` pulse alone
     - Withheld, counted and returned after the control value is delivered
       again
   * - A beat in the first cycle after ``core_rst_n`` rises
     - Not possible, because the DMA holds no credit then
   * - A read in the first cycle after ``core_rst_n`` rises
     - Zero, whether it is ignored or served, because no half is owned by the
       sequencer
   * - A control request in the first cycle after a reset pin rises
     - Held without acknowledge until both domains are out of reset and the
       first status snapshot after the reset has arrived, then served. It is
       acknowledged at most 7 ``cfg_clk`` cycles after the later reset pin
       rises, and a CTRL write at most 13 (section 8.1). A read of STATUS or
       TILES returns the core's state after the reset.
   * - Each malformed tile
     - As section 9 gives, followed by the next tile decoded normally

12 Measured figures
===================

The testbench measures the latency and throughput figures at the ports, as
the following table gives. The planned values and their derivations are in
Kisangani-WDS Specification, sections 3 and 15.4. The base revision's
figures come from ``make bench`` and the final revision's from
``make bench-int4``, in each case from the bench's ``latency`` and
``workload`` runs at two lanes. The ingress figure covers a block whose
issue is not held behind earlier blocks, as that specification defines it.
The figures for tiles queued behind an earlier tile come from the
``queued_tiles`` run of the error and queued-tile bench
(``wds_queue_error_tb``) at two lanes, as the coverage check of each
revision runs it (``make coverage`` for the base revision). In that run a
one-beat tile of 64 empty zero-run blocks is sent with the FIFO empty and its
header already parsed, and the tiles named below follow it. The first block
of a one-beat payload is taken as written 31 cycles before the last, because
its 64 blocks issue two a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 10 10 10

   * - Figure
     - Measured as
     - Planned
     - Base
     - Final
     - Limit
   * - ``read_latency_cycles``
     - The edge on which ``rd_data`` can be sampled minus the edge that
       sampled the read, the largest seen in a run
     - 3
     - 3
     - 3
     - 4
   * - ``ingress_latency_cycles``
     - For a one-tile set sent with the FIFO empty and its header already
       parsed, the edge on which ``seq_fill_valid`` is first sampled high,
       minus the edge that sampled the tile's ``dma_eot`` beat, minus one
       (because ``seq_fill_valid`` rises one edge after the last bank
       write). The largest seen in a run.
     - 10 (base), 11 (final)
     - 10
     - 11
     - 14
   * - ``ingress_queued_latency_cycles``
     - As above, including the wait for issue behind earlier blocks of the
       same tile, the largest seen in a run. The worst case is the last
       block of a one-beat payload of 64 empty zero-run blocks, which waits
       31 cycles.
     - 41 (base), 42 (final)
     - 41
     - 42
     - None
   * - ``ingress_queued_tile_latency_cycles``
     - The first block of a second such tile sent behind the first, which
       waits for the earlier tile's blocks to issue. The largest over gaps
       of 0, 3, 10, 20 and 28 cycles, which comes with no gap.
     - 38 (base), 39 (final)
     - 38
     - 39
     - None
   * - ``ingress_queued_tile_last_latency_cycles``
     - The last block of that second tile
     - 69 (base), 70 (final)
     - 69
     - 70
     - None
   * - ``ingress_queued_chain_latency_cycles``
     - The first block of a third such tile right behind the second
     - 66 (base), 67 (final)
     - 66
     - 67
     - None
   * - ``ingress_queued_tail_latency_cycles``
     - The last block of a tile sent right behind the first, whose 63
       empty blocks end in its first payload beat and whose dense block 63
       lies alone in its second
     - 68 (base), 69 (final)
     - 68
     - 69
     - None
   * - ``ingress_idle_gap_latency_cycles``
     - The first block of a one-beat tile sent 40 cycles after the first
       tile, with its header beats right before its payload, so that the
       header is parsed only as the payload arrives
     -
     - 12
     - 13
     - 14
   * - ``half_fill_cycles``
     - In the sustained workload, with the FIFO kept non-empty and the
       sequencer releasing promptly, the largest interval between the rising
       edges of ``seq_fill_valid`` for successive halves in steady state.
       This bounds the cycles from the first to the last bank write of a
       half.
     - 512
     - 512
     - 512
     - 512
   * - ``int4_half_fill_cycles``
     - As above, for halves whose tiles hold INT4 blocks (final revision
       only)
     - 512
     -
     - 512
     - 512

The queued figures have no limit of their own, because the ingress bound is
defined for a block that is not held. They are listed as findings S3 and L2
in Kisangani-WDS Design Review. A tile that arrives after an idle gap is not
held, and its figure is held to the ingress bound of 14 although its header
is parsed late.
