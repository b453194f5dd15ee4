.. =============================================================================
.. specification.rst  Weight decompression streamer block specification
.. =============================================================================

###########################
Kisangani-WDS Specification
###########################

1 Design
========

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core.
It takes compressed weight tiles from the reordering DMA, 256 bits a cycle,
expands them into INT8 weights and writes them into a ping-pong weight buffer
that the MAC array reads 512 bits a cycle. The top module is ``wds``, built as
one flat level in ASAP7 with the fakeram macros of the OpenROAD-flow-scripts
platform. The data path runs on ``core_clk`` at 1.067 GHz (period 0.937 ns).
The register port runs on ``cfg_clk`` at 200 MHz, asynchronous to
``core_clk``.

1.1 Data flow
-------------

The data path is one pipeline. Beats enter an ingress FIFO of 128 entries.
The header parser takes each tile's 64 block descriptors and its palette. The
aligner turns block lengths into bit offsets and issues up to one block to
each decoder lane per cycle. Each lane extracts its block from a window of
payload beats and expands it into 16 weights. Write steering stores each
lane's 128-bit result in the filling half of the buffer. One half fills while
the array reads the other, and a half changes owner only by a handshake with
the array's sequencer.

Block ``b`` of a tile always goes to lane ``b mod LANES`` and is written
to bank column ``b mod 4``. The block is built at two lanes, so lane 0 feeds
columns 0 and 2 and lane 1 feeds columns 1 and 3. The floorplan puts each
lane's two columns in one arm (section 6.3). Write steering picks each
column's block from the lanes that can hold it, which at two lanes is a
single lane, so it needs no data multiplexer. At three lanes every lane can
reach every column, and at four lane ``c`` feeds column ``c``.

1.2 Parameters
--------------

The block has one sizing parameter, ``LANES``. The other sizes follow from
the tile format and the buffer, as the following table gives. Port widths are
the same at every value of ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 2
     - Decoder lanes. Accepted range 2 to 4, and the bench passes at each.
       Each lane decodes one block of 16 weights a cycle.
   * - ``COLUMNS``
     - 4
     - Bank columns, each 128 bits of the 512-bit buffer word
   * - ``HALVES``
     - 2
     - Buffer halves of 16 KB, 256 words each
   * - ``BEAT_BITS``
     - 256
     - DMA beat width
   * - ``BLOCK_BITS``
     - 128
     - Largest block
   * - ``FIFO_DEPTH``
     - 128
     - Ingress FIFO entries, equal to the DMA credits
   * - Tiles a half
     - 16
     - Each tile fills 16 words of 512 bits

1.3 Units
---------

The units are listed in data-flow order in the following table, with their
register stages.

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Unit
     - Module
     - Stages
     - Function
   * - Ingress
     - ``wds_ingress``
     - Port register, output register
     - Four ``wds_fifo_ram`` slices of 128 beats, marker store, FIFO bypass,
       credit return
   * - Header parser
     - ``wds_header``
     - Header store, descriptor group registers
     - The output register loads the header store or the payload queue by
       beat type. The store holds descriptors and palette of two tiles, and
       registers the current and the following descriptor group. In the
       final revision it also keeps each tile slot's INT4 enable.
   * - Aligner
     - ``wds_aligner``
     - Window ring, offset loop
     - Payload queue of 4 beats at two lanes (section 3.4), window ring of
       5 beats, descriptor groups prefetched two deep, eight-entry
       descriptor queue, offsets for up to ``LANES`` blocks a cycle
   * - Extractor
     - ``wds_extract``, one a lane
     - 2
     - Funnel shifter reading the window ring directly, coarse then fine
   * - Lane
     - ``wds_lane``, one a lane
     - 2, and 3 in the final revision
     - Zero-run and bitmap expansion crossbars, palette lookup from the
       lane's own palette copy. In the final revision also the INT4
       difference, shift and clamp (section 15.4).
   * - Write steering
     - ``wds_steer``
     - Column write register
     - Column addresses and enables, half selection, zero fill of bad
       blocks, tile count, fill and release handshakes
   * - Weight buffer
     - ``wds_buffer``
     - Bank write, and for reads the address register, bank and output
       register
     - Eight ``wds_bank_ram`` banks and the array read port
   * - Registers
     - ``wds_regs``, ``wds_cdc``
     - cfg_clk registers
     - Control, status, error and tile count registers, crossings. The
       control value is one bit in the base revision and two in the final
       revision, which adds ``int4_enable``.
   * - Wrappers
     - ``wds_fifo_ram``, ``wds_bank_ram``, ``wds_clock_gate``, ``wds_sync``
     -
     - SRAM macros, clock gate cell, synchronizers

2 Tile format
=============

A tile holds 64 blocks of 16 weights (1,024 weights). It is sent as three
header beats followed by its payload beats. Header bit ``j`` is
``dma_data[j mod 256]`` of header beat ``j / 256``, and payload bit ``j`` is
``dma_data[j mod 256]`` of payload beat ``j / 256``.

2.1 Header
----------

The header fields are placed as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Field
     - Header bits
     - Content
   * - Descriptor ``b`` (0 to 63)
     - ``[10b+9 : 10b]``
     - Code in bits 2:0, stated length minus one in bits 9:3
   * - Palette entry ``i`` (0 to 15)
     - ``[640+8i+7 : 640+8i]``
     - INT8 value

The stated length of a block is its length field plus one, 1 to 128 bits.

2.2 Payload and block codes
---------------------------

Blocks are packed back to back from bit 0 of the first payload beat. The
payload length is the sum of the 64 stated lengths, whatever the codes. A tile
therefore has 1 to 32 payload beats. The last payload beat is padded with
zeros. Within a block, fields are read from the least significant bit upwards.
The codes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 52 26

   * - Code
     - Mode
     - Fields and decoding
     - Size from the code
   * - 0
     - Dense
     - Weight ``w`` is block bits ``[8w+7 : 8w]``.
     - 128
   * - 1
     - Zero-run
     - Count ``N`` in bits ``[3:0]``. Pair ``p`` is bits
       ``[4+12p+11 : 4+12p]``, with the run in its low 4 bits and the value
       in its high 8 bits. A position starts at 0. For each pair, ``run``
       zeros are skipped, the value is written at the position, and the
       position moves on by one. Weights not written are zero.
     - ``4 + 12N``
   * - 2
     - Bitmap-sparse
     - Bitmap in bits ``[15:0]``. From bit 16, one 8-bit value for each set
       bit, in increasing weight order. Weight ``w`` is the next value if
       bitmap bit ``w`` is set, else zero.
     - ``16 + 8P``, ``P`` set bits
   * - 3
     - Palette
     - Index ``w`` is bits ``[4w+3 : 4w]``. Weight ``w`` is palette entry
       ``index``.
     - 64
   * - 4
     - INT4
     - Reserved in the base revision. In the final revision an INT4 block
       when the mode is enabled for its tile (section 15).
     -
   * - 5 to 7
     - Reserved
     -
     -

A block is well formed when its code is 0 to 3, its stated length equals the
size that its code gives from its own fields, and no zero-run value falls
beyond weight 15. A zero-run count above 10 or a bitmap with more than 14 set
bits gives a size above 128 bits, which no descriptor can state. Such a block
shows as a length mismatch. In the final revision a code-4 block in a tile
with the INT4 mode enabled is also well formed when its stated length is 74
(section 15.3).

2.3 Sets and halves
-------------------

A weight set is a run of tiles whose last tile carries ``dma_last``. Tiles
fill the halves in the order 0, 1, 0, 1. A half is handed over after its
16th tile or after the last tile of a set, whichever comes first, and the
next tile goes to slot 0 of the other half. The word address of each weight
is given in Kisangani-WDS Interface, section 5.

3 Pipeline and performance
==========================

3.1 Ingress pipeline
--------------------

Ingress latency is counted in ``core_clk`` edges, from the edge that
registers at the port the beat holding a block's last bit, to the edge that
writes that block into its bank, both edges counted. It is counted with the
FIFO and payload queue empty and the tile's header already parsed, so that
the beat bypasses both, and for a block that arrives while no earlier block,
of its own tile or of an earlier one, waits for issue. The edges are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Stage
     - Action
   * - E0
     - Port register
     - The beat is sampled at the port.
   * - E1
     - Output register
     - The beat bypasses the FIFO macros when the FIFO is empty. Its type
       selects the header store or the payload queue.
   * - E2
     - Window ring
     - The ring loads the beat, bypassing the payload queue when it is
       empty. A header beat loads the header store instead.
   * - E3
     - Offset loop
     - The block is issued into the issue registers. Offsets, pop count and
       the next descriptors are registered.
   * - E4
     - Extractor, first stage
     - Coarse shift, from the ring entry and bit that the issue register
       gives
   * - E5
     - Extractor, second stage
     - Fine shift, 128 bits of the block
   * - E6
     - Lane, first stage
     - Length checks, source selects and palette copy
   * - E7
     - Lane, second stage
     - Expansion and palette lookup into the lane output register, 128-bit
       result
   * - E8
     - Column write register
     - Column address, half and zero fill
   * - E9
     - Bank write
     - The block is written into its bank.

The count as built is 10 edges against a bound of 14, and the base
revision's bench measures 10 (``test=latency`` of ``make bench``). The
planned count was 11, with two edges for the window refill, but the ring
takes the beat on the edge after the output register.

In the final revision each lane has a third register stage, and the edges
from E7 on are as the following table gives. The count is 11 edges, and the
final revision's bench measures 11 (``test=latency`` of ``make bench-int4``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Stage
     - Action
   * - E7
     - Lane, second stage
     - Expansion and palette lookup into the lane's expansion register. The
       INT4 difference ``q - z``, saturated at 127, is a fourth input of its
       multiplexer.
   * - E8
     - Lane, third stage
     - INT4 shift and clamp into the lane output register. Other blocks
       pass unchanged.
   * - E9
     - Column write register
     - Column address, half and zero fill
   * - E10
     - Bank write
     - The block is written into its bank.

How the figure is measured at the ports is given in Kisangani-WDS Interface,
section 12.

The bound holds for the pipeline alone. A block can also wait for issue
behind earlier blocks, because blocks issue ``LANES`` a cycle. Within its own
tile, the last block of a beat that holds ``n`` block ends waits
``ceil(n / LANES) - 1`` cycles. The worst case of that kind is a one-beat
payload of 64 empty zero-run blocks, whose last block takes 10 + 31 = 41
edges at two lanes (25 at four). The bench measures it in ``test=latency``
and prints it as ``ingress_queued_latency_cycles``, 41 at two lanes in the
base revision (``make bench``) and 42 in the final revision
(``make bench-int4``).

A block can wait behind an earlier tile as well, even with the FIFO empty,
when that tile's blocks are still issuing. Such a one-beat tile issues for 32
cycles at two lanes. A second one sent right behind it brings its payload
beat four cycles later, after its three header beats, so it waits 28 of those
cycles. Its first block takes 10 + 28 = 38 edges and its last block
38 + 31 = 69. A third tile of the chain waits for the second's 32 issue
cycles less its own four, and its first block takes 38 + 28 = 66 edges.
Where the second tile's block 63 lies alone in a second payload beat, which
arrives one cycle later, that block takes 69 - 1 = 68 edges. Each figure is
one edge more in the final revision. The ``queued_tiles`` run of the error
and queued-tile bench (``wds_queue_error_tb``) measures these cases at two
lanes and prints 38, 69, 66 and 68 in the base revision and 39, 70, 67 and
69 in the final revision, as the coverage check of each revision runs it
(``make coverage`` for the base revision). None of these waits has a bound,
and ``ingress_latency_cycles`` leaves every such wait out, as the definition
does (Kisangani-WDS Design Review, findings S3 and L2). A tile that arrives
after an idle gap is not held, and the same run holds it to the bound of 14.
With its header beats sent right before its payload it takes 12 edges (13 in
the final revision), two more than the count above, which assumes the header
is already parsed.

3.2 Read pipeline
-----------------

The read port has three register stages. The address register samples
``rd_en`` and ``rd_addr`` on edge A, the bank is read on edge A+1, and the
output register loads on edge A+2. The read latency is therefore 3 cycles
against a bound of 4. The path from a bank in the west arm to its output
register is about 180 um long and is budgeted at 240 ps of macro clock to
output, 150 ps of wire and 30 ps of multiplexer.

3.3 Offset loop and window
--------------------------

The offset loop is the critical path of the block and is one cycle by
requirement. In each cycle the aligner adds up to ``LANES`` stated lengths
to the carried offset and issues the longest prefix of blocks that lie wholly in the
window, belong to the current tile and are not held back. A block is held
back while the control enable is low, or while its half is busy. A half is
busy from the issue of its last block until the sequencer releases it.
Block 63 of a tile is also held until the tile's ``dma_eot``, or the
``dma_sot`` that cuts the tile, has arrived, so that ``dma_last`` is known
when the block issues. The new offset, the number of beats to pop and the
next descriptors are registered in the same cycle. The descriptors come
from an eight-entry queue that shifts by the number of blocks issued. The
queue is fed from descriptor groups of four, prefetched two deep. The header
store registers both the current and the following group, addressed from the
registered group pointer alone, and the registered group-load bit picks one
of them, so that the load decision does not reach the store's 32:1
multiplexer (runs 02 and 03).

The window is a ring of five beats (1,280 bits), of which the loop sees the
first three valid ones. A pop moves only the ring pointers on the edge that
ends the issue cycle. A popped entry is refilled one edge later at the
earliest, while the first extractor stage still reads it. The ring refills
from the payload queue up to two beats a cycle, and a beat bypasses the queue
when the queue is empty. A run of dense blocks takes ``128 x LANES`` bits a
cycle. At four lanes a window that advanced one edge later would still hold
the beats consumed in the cycle before, and could then issue only two dense
blocks a cycle, which no queue depth can make up for. The ring keeps five
entries at every lane count, because the loop's view of three beats serves
four lanes and costs two lanes nothing in the loop's depth. The extractors
read the ring directly, at the
11-bit position of the issue register: ring entry in bits 10:8 and bit in
bits 7:0.

3.4 Throughput
--------------

Throughput is the number of cycles from the first to the last bank write of
one half, both counted. It is measured on a sustained workload of mixed modes
whose tiles carry at most 13 payload beats, with the FIFO kept non-empty and
the sequencer releasing promptly. A tile issues in ``ceil(64 / LANES)``
cycles and a half of 16 tiles in ``16 x ceil(64 / LANES)``, which is the
limit: 512 cycles at two lanes, 352 at three and 256 at four. A tile of 3
header and 13 payload beats arrives in 16 cycles, so at two lanes the DMA is
held back by its credits and the FIFO stays full.

Tile follows tile with no idle cycle, because the next tile's header beats
drain into the header store while the current tile's last payload beats are
still in the window.

A tile that follows another tile starts issue only once ``LEAD`` of its
payload beats are buffered, or all that it has received once its
``dma_eot``, or a ``dma_sot`` that cuts it, has arrived. A tile whose
dense blocks come first takes ``LANES / 2`` beats a cycle while one arrives,
so over 13 beats it must start with ``13 - 26 / LANES`` beats buffered, one
more for the window, and at least 2, because a dense block can span two
beats. ``LEAD`` is therefore ``max(2, 14 - floor(26 / LANES))``: 2 at two
lanes, 6 at three and 8 at four. A tile that starts from idle does not wait,
which keeps its ingress latency.

The payload queue and the ring are sized on the tile that holds the most
payload back within the 13-beat limit. Such a tile opens with 40 empty
zero-run blocks (4 bits each, 160 bits in all) and ends with 24 dense blocks
(3,072 bits), 13 payload beats in all. Its dense blocks issue in
``D = ceil(24 / LANES)`` cycles and take 12 beats. During those cycles, one
beat arriving a cycle, the rest of the tile, the next tile's 3 header beats
and its ``LEAD`` payload beats must come in, so queue and ring must hold
``13 - D + 3 + LEAD`` beats when the dense blocks start, and one spare for the
ring, which keeps two of its entries for the refill. At four lanes the dense
blocks take only 6 cycles, and the sum is capped at the whole tile with the
next header and about 3 of its payload beats, 13 + 3 + 1 = 17. The capacity
is therefore ``min(17, 13 - D + 3 + LEAD + 1)`` beats, of which the ring
holds 5. The queue takes the rest, rounded up to an even count for its two
banks and at least 4, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - ``LANES``
     - ``D``
     - ``LEAD``
     - Capacity
     - Queue
     - Half fill
   * - 2
     - 12
     - 2
     - 7
     - 4
     - 512
   * - 3
     - 8
     - 6
     - 15
     - 10
     - 352
   * - 4
     - 6
     - 8
     - 17
     - 12
     - 256

The half fill in the last column is the bench's figure in ``test=workload``
at each lane count, which holds that tile and its reverse among mixed tiles.

4 Error handling
================

Errors never stall the pipeline and never move the word count. Every tile
takes one slot and writes all 16 of its words. The decode units mark a
malformed block, and write steering writes zeros from the first malformed
block to the end of its tile, because a zero-run block's true size is known
only two edges after issue. Blocks already written stay as they are. A tile
that ends early has its missing blocks written as zeros. The aligner finds
them when all the tile's received beats are in the window and the next block
still does not fit, which costs one cycle for each truncated tile, and then
issues them as zero blocks, up to ``LANES`` a cycle. Each event sets a
sticky flag in the ERROR register through the status crossing. The events,
their outcomes and their timing at the ports are given in Kisangani-WDS
Interface, section 9.

5 Memories
==========

The block holds 12 SRAM macros, as the following table gives. Every macro is
instantiated only through its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 18 36

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - Ingress FIFO
     - ``fakeregfile_128x64``, 1R1W
     - 4
     - 8.36 x 33.6
     - Four slices side by side as one 256-bit word. Both clocks on
       ``core_clk``, write mask tied to ones.
   * - Weight buffer
     - ``fakeram_256x128``, single port
     - 8
     - 16.72 x 84
     - Bank column ``c`` holds bytes ``16c`` to ``16c+15`` of each 512-bit
       word, with one macro in each half.

The tile markers travel with their beat in a flop array of 128 x 3 bits on the
FIFO's own pointers, because the four slices hold exactly the 256 data bits.
In the final revision the array is 128 x 4 bits. Its fourth bit carries the
core's ``int4_enable``, which the port register samples with every beat, to
the header parser.
The platform's model of ``fakeregfile_128x64`` has ports that differ from its
Liberty and LEF views. The block uses its own model with the views' pin names.
Because the ``fakeram`` model drives unknown data after a cycle without
``ce_in``, read data is held in an output register that loads only on a read.
The macros have a typical view only, and every figure that rests on their
timing or power is an estimate.

6 Floorplan
===========

6.1 Outline
-----------

The die is an L with its notch at the northeast. The notch is kept free of
rows, cells, wires and supply grid for the array's sequencer. The arm heights
are set by the upright banks. Each arm holds two bank columns, each of two
banks facing a channel. At two lanes the corner needs no more width than an
arm, so the corner is made as wide as an arm and the area that the
utilization target gives sets that width, and with it the channel. The notch
is then 23.3% of the bounding box. Utilization is the standard-cell area of
the scan netlist over the L core less the 12 macro footprints. The outline
is derived in the following table from the cell area of run 13, the first
synthesis at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell area
     - 8,147 um2
     - Scan netlist of run 13, 61,499 cells, from the cells' footprints
   * - Free area
     - 18,728.7 um2
     - 8,147 / 0.435
   * - Bank footprints
     - 11,235.8 um2
     - 8 x 16.72 x 84
   * - FIFO footprints
     - 1,123.6 um2
     - 4 x 8.36 x 33.6
   * - L core area, target
     - 31,088.1 um2
     - Free area plus macro footprints (12,359.4 um2)
   * - West arm height (notch height)
     - 90.18 um
     - 84 um bank plus 6.18 um, 334 rows
   * - South arm height
     - 95.04 um
     - 84 um bank plus 11.04 um for the read output registers, 352 rows
   * - Arm width, target
     - 110.926 um
     - 31,088.1 / (2 x 95.04 + 90.18), with the corner as wide as an arm
   * - Channel
     - 19.764 um
     - (110.926 - 2 x 2.16) / 2 - 2 x 16.72 = 19.86, rounded down to two
       sites
   * - South arm width (notch width)
     - 110.808 um
     - Two columns of 2 x 16.72 + 19.764, a 2.16 um gap between their
       backs and 2.16 um at the arm's end, rounded up to two sites
   * - Corner width
     - 111.024 um
     - (31,088.1 - 110.808 x 95.04) / (95.04 + 90.18) = 110.99, rounded up
       to two sites
   * - Core bounding box
     - 221.832 x 185.22 um
     - 111.024 + 110.808 by 95.04 + 90.18
   * - Die margin
     - 2.16 um
     - Eight rows on every side
   * - Die bounding box
     - 226.152 x 189.540 um
     - Core plus margins, 42,864.9 um2
   * - Notch
     - 110.808 x 90.180 um
     - 9,992.7 um2, 23.3% of the die bounding box
   * - L core area
     - 31,095.0 um2
     - At the rounded widths
   * - Utilization
     - 43.48%
     - 8,147 / (31,095.0 - 12,359.4), run 13

The outline of the four-lane netlist (runs 05 to 12) was 284.256 x 189.540 um
with a notch of 115.236 x 90.180 um. The RTL of the base revision was frozen
at commit 2a8291f, the first at two lanes, because the sizing rule of
section 13 set the lane count again after the four-lane freeze at e881f99.
It is frozen again at commit 2fc4678, which fixes finding E2 of the design
review (a block that fails its length check also raised ``run_overflow``)
and changes nothing else.
The outline above is fixed for both revisions from that freeze on, and the
sign-off configuration holds the die area to its bounding box with a goal
on ``die_area_um2`` of at most 42,866 um2. After the final drop the same outline is planned to hold about 47%.

The polygonal die carried through rows, tap cells, the supply grid and
placement. Pins on the notch edges are drawn on their edges by the database
scripts, on a routing track of their layer, because the pin placer moved them
out to the bounding box. The notch also holds a hard placement blockage and
an obstruction on every routing layer, because global placement and routing
work in the bounding box (runs 02 and 03). The hand-off abstract carries
neither, and gives the L as an OVERLAP shape (Kisangani-WDS Integration,
section 3).

6.2 Regions
-----------

The regions follow the data flow. Each has its own standard-cell density
budget, and none is planned above 50%. Their contents are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - Corner (southwest)
     - DMA port registers at the west edge, the FIFO slices, marker store,
       header store, payload queue, window, aligner and both extractors,
       which read the whole window, registers and control, and the output
       registers of the west arm's read data along the south edge
   * - West arm (north of the corner)
     - Bank columns 0 and 2, fed by lane 0, whose expansion stages sit at
       the foot of the arm and in its channels, with the column write
       registers and the hold buffers of both banks in each channel
   * - South arm (east of the corner)
     - Bank columns 1 and 3 and lane 1 likewise, and the output registers of
       their read data along the south edge
   * - Notch corner
     - Clock and reset pins, cfg_clk registers and crossings, in a 40 um
       square around the inner corner of the L, counted in the corner and
       arms

The project's own floorplan check measures the density of each region,
because sign-off counts utilization over the bounding box. Its figures for
each run are given in the run records.

6.3 Macro placement
-------------------

All macro pins are on one edge, the 84 um edge of a bank and the 33.6 um
edge of a FIFO slice. The two banks of a column stand upright
and face each other across a channel, the west bank mirrored (MY) and the east
bank unmirrored (R0). The pin edges of a column's two banks are 18.792 um
apart, which is the channel, and the backs of the two columns in an arm are 2.16 um
apart. A strip of 2 um at each pin edge is a soft placement blockage, which
placement leaves free, so that hold buffers fit beside each macro input in
later repair. Each lane's two columns share an arm, so that the lane's
expansion stages, which feed both, can sit in that arm and only the
extractor's output leaves the corner. With both lanes' columns in both arms,
both extractors and their expansion stages had to share the corner, and
placement moved half of a lane past a bank into an arm, where the window's
1,280 bits that each extractor reads overflowed the global route across the
bank (run 13). Columns 0 and 2 sit at the top of the west arm, flush with its
west edge, so that the 2.3 um left over lies against the notch and no bank
obstructs the notch's pins. Columns 1 and 3 sit at the top of the south arm
against the notch, which leaves 11 um below them for the read output
registers. The four
FIFO slices form a 2 x 2 block 10 um in from the west edge, mirrored so that
their pins face east. Read data from the west arm crosses the corner to the
south edge on M5 and M7, which the macros do not block.

6.4 Pins
--------

The pins are grouped by interface and edge, as the following table gives.
Each port and its edge are listed in Kisangani-WDS Interface, section 2.

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 10 18

   * - Edge
     - Pins
     - Layer
     - Count
     - Spacing
   * - West, along the corner
     - ``dma_*`` in bit order
     - M4
     - 261
     - 0.36 um
   * - South
     - ``rd_data`` below its column in bit order, so that from west to
       east come bits 127:0, 383:256, 255:128 and 511:384, and ``rd_en``
       and ``rd_addr`` between the arms
     - M5
     - 522
     - 0.37 um
   * - Notch west edge
     - ``cfg_clk``, ``cfg_rst_n``, ``ctrl_*`` near the inner corner, then
       ``test_mode`` and ``scan_in``
     - M4
     - 98
     - 0.48 um
   * - Notch south edge
     - ``core_clk``, ``core_rst_n``, ``seq_*`` near the inner corner, then
       ``scan_en`` and ``scan_out``
     - M5
     - 27
     - 0.96 um

The densest edges use about one track in eight, and the supply pins are the
M8 straps (section 10).

7 Clocks and timing
===================

7.1 Clocks and modes
--------------------

The block has two clocks and three timing modes, named as in the following
table in the constraints and in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``cfg_clk``
     - Use
   * - func
     - 0
     - 0
     - 0.937 ns
     - 5.0 ns
     - Operation
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - Scan shift at 100 MHz
   * - capture
     - 1
     - 0
     - 10 ns
     - 10 ns
     - Scan capture

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, in every mode.
Clock uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% early
and late on cells and nets, and 10% on the SRAM macros, which have only a
typical view. Setup and hold are checked with extracted parasitics.

7.2 Port budgets
----------------

Port delays count from the mean clock arrival at the block's registers. The
budgets outside the block are given in the following table. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Interface
     - Clock
     - Outside delay
     - Inside, available
   * - DMA ingress
     - ``core_clk``
     - 470 ps
     - About 350 ps from pin to port register
   * - Array read port
     - ``core_clk``
     - 375 ps
     - About 480 ps from the output register's clock to ``rd_data``
   * - Sequencer handshakes
     - ``core_clk``
     - 375 ps
     - Registered inputs and outputs
   * - Control port
     - ``cfg_clk``
     - 2.2 ns
     - About 2.6 ns, with ``ctrl_req`` reaching the acknowledge register
   * - Scan ports in func mode
     - Their chain's clock
     - 30% of the period
     - 281 ps on ``core_clk``, 1.5 ns on ``cfg_clk``
   * - Every port in shift and capture
     - Test clocks
     - 30% of the period
     - 3 ns

The inside figure is what the period leaves after the outside delay, the
30 ps of setup uncertainty, the register's setup time (about 40 ps at SS),
the 5% derate of the inside path and the 46.9 ps by which a port register's
clock may differ from the mean arrival. The paths as built are much shorter.
The minimum delay is zero on every port. Reset pins are asynchronous and are
bounded instead by a maximum delay of one ``core_clk`` period to their
synchronizers (section 9).

7.3 Timing budget
-----------------

The paths that set the clock are budgeted as the following table gives, at
SS with derates and uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Offset loop (10-bit sum of the carried offset and ``LANES`` lengths, issue
       prefix, select)
     - About 22 gate levels in 700 ps, with LVT and SLVT cells in the loop
   * - Offset loop to window advance
     - The pop count moves only the ring pointers. The ring entries load
       from the payload queue's registered head entries.
   * - Issue register to extractor selects
     - Ring entry and bit from each lane's own issue register, then the
       entry select and two levels of 4:1 multiplexers before the coarse
       register and two after it
   * - Group pointer to descriptor registers
     - The 32:1 multiplexer of the header store, addressed from registered
       pointers only
   * - Lane output register to the column write registers of two columns,
       one in each arm (a tree of about 200 um, up to 110 um to one end)
     - About 200 ps of wire and buffers, the only logic a multiplexer at
       three lanes
   * - Bank read, west arm to output register (about 180 um)
     - 240 ps clock to output, 150 ps wire, 30 ps multiplexer
   * - DMA pin to port register
     - 470 ps outside, about 350 ps inside
   * - Output register to ``rd_data`` pin
     - 375 ps outside, about 480 ps inside

Long paths are fixed in the RTL while the trial netlist is placed, until the
placed slack at SS is within 5% of the period (-46.9 ps). Run 02 missed it by
the window base through the offset add into the extractors' entry select
(-76.2 ps after global placement), which the ring position in the issue
register removed. Run 03 reached -44.9 ps after global placement and
-48.5 ps after detailed placement, on the path from the group pointer through
the group-load decision into the descriptor multiplexer's address. The header
store then registered both the current and the following descriptor group
(section 3.3). On that RTL, run 05 reached -35.7 ps after global placement
and -40.2 ps after detailed placement, within the target. Its worst path is
the extractor's entry select from the issue position register.

8 Resets
========

8.1 Reset synchronizers
-----------------------

Each reset pin is asynchronous and active low. It is brought into its own
domain by a two-flop ``wds_sync`` and into the other domain by a second one.
All logic uses synchronous active-high resets, because no ASAP7 scan flop has
an asynchronous reset. Datapath registers without a valid bit have no reset.
The reset nets are formed as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Net
     - Domain
     - Active while
   * - ``core_reset``
     - ``core_clk``
     - ``core_rst_n``, synchronized into ``core_clk``, is low
   * - ``core_xing_reset``
     - ``core_clk``
     - ``core_reset`` is active, or ``cfg_rst_n`` synchronized into
       ``core_clk`` is low
   * - ``cfg_reset``
     - ``cfg_clk``
     - ``cfg_rst_n``, synchronized into ``cfg_clk``, is low
   * - ``cfg_xing_reset``
     - ``cfg_clk``
     - ``cfg_reset`` is active, or ``core_rst_n`` synchronized into
       ``cfg_clk`` is low

Both ends of every crossing are held in their ``*_xing_reset``. Clock gates
hold their enable high while their domain is in reset, so that gated
registers see the reset. With ``test_mode`` high the reset synchronizers pass
the pin straight through, so that scan controls the reset directly.

8.2 Reset of one domain alone
-----------------------------

A reset of one domain alone leaves both sides agreeing. After both domains are
out of reset, the cfg side sends the control value to the core once, and the
core sends status back in its usual loop. A ``core_rst_n`` pulse alone empties
the FIFO, flushes the pipeline (blocks in flight are lost and their half is
not handed over), returns both halves to the streamer and clears the tile
count. CTRL and ERROR keep their values. The DMA credits start only once the
control value has reached the core. The first tile after a core reset is
therefore decoded with the current control value. A ``cfg_rst_n`` pulse alone
resets the registers and both ends of the crossings. The core's copy of the
control value returns to its reset value (1) at once, and the data path keeps
running without losing a beat, block or handshake. Credits are withheld until
the reset control value has been delivered again, and are returned after
that.

In the final revision the control value has two bits, and its reset value
leaves ``int4_enable`` at 0. A core reset alone keeps CTRL bit 1, and the
first tile after it is decoded in the mode that CTRL holds. A cfg reset alone
disables the mode for tiles that start after the reset reaches the core,
while tiles already sampled keep theirs (section 15.3). What each port does
during and after a reset is given in Kisangani-WDS Interface, section 10.

8.3 Minimum reset length
------------------------

Each reset pin must stay low for at least 20 ns in func mode, alone or
together with the other. This is 4 ``cfg_clk`` cycles, or 22 ``core_clk``
cycles (21 cycles are 19.7 ns and too short). The length is derived as
follows, with ``Tc`` = 0.937 ns and ``Tf`` = 5 ns.

A two-flop synchronizer follows a change of its input after more than one
and at most three periods of its clock. The first edge may miss the change or
go metastable, and the second stage then settles one edge later. A pulse of
length ``L`` on ``core_rst_n`` therefore resets the core end of the crossings
from at most ``3Tc`` after the pin falls until at least ``L + Tc``. It resets
the cfg end from at most ``3Tf`` after the pin falls until at least
``L + Tf``. A crossing restarts cleanly when each end leaves reset only after
the other end has cleared its toggle and the leaving end's synchronizer has
flushed that value, which takes three edges of the leaving end's clock.

* The core end must stay in reset until ``3Tf + 3Tc``. This needs
  ``L + Tc >= 3Tf + 3Tc``, so ``L >= 3Tf + 2Tc = 16.9 ns``.
* The cfg end must stay in reset until ``3Tc + 3Tf``. This needs
  ``L + Tf >= 3Tc + 3Tf``, so ``L >= 2Tf + 3Tc = 12.8 ns``.
* Each domain must see its reset on at least one edge. The cfg reset lasts
  at least ``L - 2Tf``, which is 10 ns (two edges) at ``L`` = 20 ns. The core
  reset lasts at least ``L - 2Tc``, which is 18.1 ns (19 edges).

The same holds for ``cfg_rst_n`` with the synchronizers exchanged, and for
both pins together, where the later release sets both ends. The binding figure
is 16.9 ns, and 20 ns leaves 3.1 ns, more than three ``core_clk`` cycles. The
pipeline needs one edge of reset on its valid bits, and gated registers need
one more edge while their clock gate opens, both well inside the 19 core
edges. If the core reset were carried through extra register stages, each
stage would delay both ends of its reset alike. The cfg bound above would then
grow by ``Tc`` a stage, and at most seven stages would fit in 20 ns. The cfg
reset has no such stage. Both clocks must run during a reset.

The first control access and the first credit after a reset are bounded in
the same terms. Edges are counted from the later pin's rise, so that edge
``n`` of a clock of period ``T`` falls between ``(n - 1)T`` and ``nT`` after
it. Each synchronizer is allowed its third edge.

* Control request. The core end of the crossings leaves reset after
  ``core_clk`` edge 3 at the latest and takes its first status snapshot on
  the next edge, at most ``4Tc`` = 3.75 ns after the rise. The cfg end leaves
  reset after ``cfg_clk`` edge 3 at the latest. The snapshot's toggle has
  passed the cfg synchronizer by the third ``cfg_clk`` edge after it, edge 4,
  and the snapshot is loaded on edge 5. The register port samples no request
  before that load, so a request held through the reset is sampled on edge 6
  and the requester samples ``ctrl_ack`` on edge 7. The bound is therefore
  7 ``cfg_clk`` cycles. With synchronizers that settle in two edges, the
  acknowledge rises on edge 4 or 5.
* CTRL write. The cfg end sends the control value that CTRL holds on its
  first edge out of reset, edge 4 at the latest. The core loads it within
  ``4Tc``, less than one ``cfg_clk`` period, and its acknowledge toggle has
  passed the cfg synchronizer after edge 7. The written value, sampled on
  edge 6, is therefore sent on edge 8, and its acknowledge has returned after
  edge 11. ``ctrl_ack`` rises on edge 12, and the requester samples it on
  edge 13. The bound is therefore 13 ``cfg_clk`` cycles.
* First credit. The cfg end sends the control value on ``cfg_clk`` edge 3 or
  4, between 10 and 20 ns after the rise. The first ``core_clk`` edge after
  the send is edge 11 at the earliest, because ``11Tc`` = 10.3 ns, and edge
  23 at the latest, because ``22Tc`` = 20.6 ns. The core loads the value two or three edges after that one,
  which enables the credits. ``dma_credit`` rises on the next edge, and the
  DMA samples it on the edge after. The DMA therefore samples the first
  credit between ``core_clk`` edges 15 and 28 after the later pin rises, and
  its counter must count from edge 15 after ``core_rst_n`` rises.

9 Clock-domain crossings
========================

Every signal that passes between the domains uses one of the schemes in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 32 28

   * - Crossing
     - Direction
     - Scheme
     - Data
   * - ``core_rst_n``, ``cfg_rst_n``
     - Pin to both domains
     - Two-flop ``wds_sync`` in each domain, bypassed in test mode
     - One bit each
   * - Control value
     - cfg to core
     - Request toggle with held data, acknowledge toggle back
     - CTRL[0] in the base revision, CTRL[1:0] in the final revision
   * - Status snapshot
     - core to cfg
     - Request toggle with held data, acknowledge toggle back, repeated
       without pause
     - Error events (7), tile count (32), half owners (2), idle, control
       delivered

The held data is stable from its request toggle until the receiver has
loaded it, and the receiver loads it on the synchronized toggle edge, two or
three edges after the toggle. Every crossing path and every reset input is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``core_clk``
period (0.937 ns) and ``set_false_path -hold``. No clock groups and no full
false paths are used. No scan chain ends on a synchronizer's first stage.

10 Power grid
=============

10.1 Grid
---------

Signals route on M2 to M7. The supply grid is built as the following table
gives. The M8 straps are the block's supply pins, and no grid enters the
notch. Macro supply pins are M4 bars, which the M5 mesh lands on.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Rails on every row boundary
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Mesh over cells and macros
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Mesh over cells and macros
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Straps, supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um, because the kit's rule
deck wants V6 cuts further apart than the technology LEF allows. Because the
platform gives M8 no resistance, the flow's own drop analysis sets the
extraction rules' value before it runs.

10.2 Drop budget and strap pitch
--------------------------------

The static drop is at most 3% of each rail at the typical corner (0.7 V), so
21 mV. The planned power is 40 mW for the eight banks (5 mW each), 12 mW for
the four FIFO slices (3 mW each) and about 30 mW for the standard cells,
which is an estimate of about 0.6 uW a cell at 1.067 GHz. That is 82 mW, or
117 mA on each rail. The densest load is a bank footprint, 5 mW over
1,404 um2, which is 5.1 uA/um2. The grid is sized for a uniform 5 uA/um2.

A strap of pitch ``P`` and resistance ``r`` per um that is fed at both ends
a span ``S`` apart drops ``J x P x r x S^2 / 8`` at its middle, for a load
density ``J``. The sheet resistances are those of the kit's RC values, about
0.4 ohm a square on M5 to M8, 0.83 on M2 and 1.27 on M1. The terms add in
series, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Term
     - r (ohm/um)
     - P (um)
     - S (um)
     - Drop (mV)
   * - M1 and M2 rails between M5 straps
     - 27.9
     - 0.54
     - 5.4
     - 0.3
   * - M5 between M6 straps
     - 3.86
     - 5.4
     - 5.4
     - 0.4
   * - M6 between M7 straps
     - 1.32
     - 5.4
     - 10.8
     - 0.5
   * - M7 between M8 straps
     - 0.74
     - 10.8
     - 21.6
     - 2.3
   * - Via stacks, M2 to M8
     -
     -
     -
     - 1.8
   * - Total
     -
     -
     -
     - 5.3 (0.8%)

The M8 strap pitch sets the largest term. Taking the other terms as fixed
(3.0 mV) and keeping half of the 21 mV as margin, the M7 term may reach
7.5 mV, which allows an M8 pitch of up to ``21.6 x sqrt(7.5 / 2.3)``, about
39 um. The grid uses 21.6 um, because M8 carries no signals and each arm is
only about 90 um high. The tighter pitch gives the chip four straps of
each rail an arm to land on. The planned drop of 5.3 mV leaves room for the
standard-cell power to come out at four times its estimate. The measured drop
comes from sign-off at the workload's activity. The first full sign-off run
(run 09) measured 143.3 mW, of which 99.6 mW are the macros as their
typical-only Liberty gives them and 43.7 mW the standard cells, and a drop of
17.9 mV (2.56%). Both figures are estimates, because the macro models are
abstract.

10.3 Share in the hierarchy
---------------------------

Because static drops add from the bumps down to the cells, in a hierarchy the
limit is shared out between the levels. This block is a single level with no
hardened partition inside. Its share is the full 3% (21 mV on each rail),
measured from its M8 supply pins to the pins of its cells and macros, and that
is the limit that sign-off holds it to. The drop in the chip's grid down to
those M8 straps is the chip's share and comes on top.

11 Clock tree
=============

The ``core_clk`` tree is rooted at the inner corner of the L, which lies near
the centre of the core. The macros' clock pins are taken off the tree
builder's macro tree and balanced with the registers. The ``cfg_clk`` tree
stays near the inner corner. The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Budget
     - Corner
   * - ``core_clk`` insertion delay
     - About 300 ps
     - SS
   * - ``core_clk`` skew
     - 30 ps
     - SS
   * - Clock slew at clock pins
     - 60 ps
     - TT
   * - Port registers from the mean clock arrival
     - 5% of the period (47 ps)
     - Every corner

Clock gates are ``wds_clock_gate`` instances (``ICGx1_ASAP7_75t_R``) in the
RTL, on the payload queue and header store entries, the window, the palette
registers, the extractor and lane stages, the column write registers and the
read output registers. Their test enable is ``test_mode``. In the final
revision each lane has one more gate, on its expansion register, and the
lane output register's gate is enabled from the expansion stage.

12 Scan and test
================

The block has full scan with 16 chains. Flops are swapped for their scan
versions before the floorplan, on the synthesized database, in a session of
its own, by the project's own database scripts, because the stock scan
replacement fails on ASAP7. The swap does not share a session with the
constraints: a swap in a session that had read them emptied every timing
exception that named the swapped flops. The chains are stitched by location
after global placement. They are laid out as the following table gives, with
the flop counts of run 13.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 40

   * - Chains
     - Clock
     - Flops, run 13
     - Rule
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``core_clk``
     - 587 or 588 each
     - Balanced to within 5% of each other
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``cfg_clk``
     - 98 (planned about 300)
     - Its own length

The 8,907 scan flops include 8 synchronizer first stages, and no chain ends
on one. Because ``SDFHx1`` has only a QN output, every stage of a chain
inverts, and a chain of ``n`` flops delivers its input inverted when ``n`` is
odd. Each ``scan_out`` is driven through an AND gate with ``scan_en``, so it
stays low in func mode, and the scan inputs are held at 0 by case analysis in
func mode. With ``test_mode`` high, the clock gates are forced open and the
reset synchronizers are bypassed. Every chain is shifted end to end in a
scan shift simulation of the routed netlist (``make scan-shift``).

13 Size and Vt mix
==================

The size is given in the following table, measured on the netlist of run
13 at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Value
     - Source
   * - Cells at synthesis
     - 61,499
     - Run 13
   * - Scan flops
     - 8,907
     - Run 13
   * - Standard-cell area, scan netlist
     - 8,147 um2
     - Run 13, from the cells' footprints (7,896 um2 by the Liberty areas
       of the synthesis report)
   * - Macro area
     - 12,359.4 um2
     - 8 banks and 4 FIFO slices

The first estimate was 49,000 cells at four lanes. The first synthesis
counted 96,171 at four lanes (run 01). The lane count was then set to the
value of the accepted range that comes nearest the estimate, which is two,
and the payload queue was sized for it (section 3.4). The count at two lanes
is the block's planned size from then on, and the final drop's 8% keeps it
well below the ceiling of 98,000 cells of the sign-off limits.

SLVT cells are kept to at most 35% of all cells. The offset loop may use LVT
and SLVT cells within that limit. The project's own Vt-mix script counts the
mix, 5.2% SLVT after placement in run 05, and counts it again on the routed
netlist.

14 Sign-off configuration
=========================

The level is ``wds``, configured in ``signoff/wds.toml``, which includes the
locked limits of ``signoff/wds.limits.toml``. The main settings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Setting
   * - Kit and corners
     - ASAP7, SS, TT and FF
   * - Modes
     - func, shift, capture (section 7.1)
   * - Cell ceiling
     - 98,000, twice the planned size
   * - Signal layers
     - Up to M7
   * - Static drop
     - At most 3% at TT, 5 mW a bank and 3 mW a FIFO slice
   * - Crossing bound
     - 0.937 ns
   * - Goals
     - ``bench_half_fill_cycles`` at most 512,
       ``bench_read_latency_cycles`` at most 4,
       ``bench_ingress_latency_cycles`` at most 14, ``die_area_um2`` at
       most the bounding box of section 6.1
   * - Bench figures
     - ``half_fill_cycles`` from the workload run, ``read_latency_cycles``
       and ``ingress_latency_cycles`` as the largest seen in each run
   * - Final revision
     - ``signoff/wds_int4.toml``, with a frozen table that holds pins, pin
       order and outline to the base revision's routed database

The half-fill goal is written for two lanes, ``16 x ceil(64 / 2)``.

15 Final revision: INT4 block mode
==================================

The final revision adds block code 4, INT4, after RTL freeze. It is enabled
by CTRL bit 1 (``int4_enable``). Each lane unpacks sixteen 4-bit weight codes,
subtracts the block's zero point, shifts the difference left by the block's
exponent and saturates the result to INT8. The mode adds no port, and the
final revision keeps the base revision's outline, pins, macro placement and
power grid. The base revision is unchanged by it.

15.1 Block format
-----------------

An INT4 block is 74 bits long, and its stated length must be 74. Its fields
are read from the least significant bit upwards, as the following table
gives.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Bits
     - Field
     - Content
   * - ``[7:0]``
     - ``z``
     - Zero point, signed two's complement, -128 to 127
   * - ``[9:8]``
     - ``e``
     - Exponent, unsigned, 0 to 3
   * - ``[10+4w+3 : 10+4w]``
     - ``q[w]``
     - Code of weight ``w`` (0 to 15), unsigned, 0 to 15

15.2 Arithmetic
---------------

Weight ``w`` of the block is

``W[w] = clamp((q[w] - z) * 2^e, -128, 127)``

computed exactly, so that no rounding takes place. The difference
``q[w] - z`` lies in -127 to 143 and needs 9 signed bits. The shifted value
lies in -1,016 to 1,144 and needs 12 signed bits, from which the clamp gives
the INT8 weight.

The widths are chosen so that legal blocks reach both rails. The upper rail,
127, is reached at every exponent, for example by ``q`` = 15 and ``z`` = -112
at ``e`` = 0. The lower rail, -128, needs ``e`` of at least 1, because
``q - z`` is at least -127, and is reached for example by ``q`` = 0 and
``z`` = 127 at ``e`` = 1 (-254). A 4-bit zero point of 0 to 15 would keep
``(q - z) * 8`` within -120 to 120, so that neither rail could be reached.

15.3 Enable and errors
----------------------

``int4_enable`` is CTRL bit 1, read-write, reset to 0 by ``cfg_rst_n``. It
reaches the core with the rest of the control value (Kisangani-WDS
Interface, section 8). The port register samples the core's copy with every
beat, and the sample travels as a fourth marker bit through the marker store
to the header parser. The parser keeps the sample of the beat that starts a
tile for that tile's slot, and the aligner passes it to the lanes with each
block. Every block of a tile is therefore decoded in the mode that was
current when the tile's first beat was registered. The first beat is the
``dma_sot`` beat, or the beat taken as the first header beat of a tile that
starts without ``dma_sot``.

* A tile whose first beat is registered after the requester has sampled
  ``ctrl_ack`` of a CTRL write is decoded with the new value. A tile whose
  first beat was registered before the edge that sampled the write request
  is decoded with the old value. A tile in between may be decoded with
  either.
* With the mode disabled for a tile, code 4 is reserved, as in the base
  revision. The block sets the reserved-code error flag, and it and every
  later block of its tile are written as zeros.
* With the mode enabled, a code-4 block whose stated length is not 74 sets
  the length-mismatch flag and is handled as any malformed block.
  Codes 5 to 7 stay reserved.
* After a ``core_rst_n`` pulse alone, the first tile is decoded with the
  current CTRL value, because no credit is returned before that value has
  reached the core (Kisangani-WDS Design Review, finding S2).
* After a ``cfg_rst_n`` pulse alone, the core's copy returns to its reset
  value (``enable`` 1, ``int4_enable`` 0) as soon as the crossing reset
  reaches the core. Tiles whose first beat is registered from then on are
  decoded with the mode disabled until CTRL is written again. Tiles whose
  first beat was registered earlier keep their mode.

The ID register reads 0x5744_5301 in the final revision.

15.4 Pipeline and performance
-----------------------------

Each lane gains a third register stage after its second stage, which every
block passes, so that the lanes stay in step. The second stage forms the
difference ``q - z`` of each weight as a fourth input of its expansion
multiplexer. The difference is saturated at 127 so that 8 bits carry it,
because any larger difference saturates after the shift as well. The third
stage shifts the difference of a code-4 block by its exponent and clamps it
to INT8, and other blocks pass through it unchanged. The ingress latency is
therefore 11 edges in the final revision against the bound of 14, with the
edges listed in section 3.1. The read latency stays 3 cycles. An INT4 block
issues like any other block, so the half fill stays ``16 x ceil(64 / LANES)``,
512 cycles at two lanes, with INT4 tiles in the workload.

The final revision's bench (``make bench-int4``) measures a half fill of 512
cycles, also over the halves of INT4 tiles alone. Its figures are listed with
the base revision's in Kisangani-WDS Interface, section 12.

15.5 Implementation
-------------------

The drop is a patch set in ``eco/int4/``, against the RTL, the reference
model and the bench of the frozen base revision. ``make`` applies it to a
copy of those files in the build folder, so that the base revision's files
stay as they are and its database can always be rebuilt. The final
revision's flow takes the outline, macro placement, pins and power grid
from the base revision's routed database by query, and is then placed,
given its scan chains and clock tree, routed and closed like the base, with
its own ECO stage. Its sign-off configuration ``signoff/wds_int4.toml``
includes the same locked limits and holds pins, pin order and outline to the
base revision's routed database. Its utilization target is about 47% of the
same L core less the macros.
