.. =============================================================================
.. integration.rst  Notes for placing the streamer in the chip
.. =============================================================================

#########################
Kisangani-WDS Integration
#########################

1 Block
=======

Kisangani-WDS is the weight decompression streamer of one NPU core, and each
of the four cores has one instance. It is a hard block with an L-shaped
outline and two decoder lanes. The array's sequencer sits in the notch, next
to the handshake pins. The ports and protocols are specified in
Kisangani-WDS Interface, and the design in Kisangani-WDS Specification.

2 Revisions
===========

Two revisions are delivered. The base revision closes without the INT4 block
mode, and the final revision adds it (Kisangani-WDS Specification,
section 15). Both have the same outline, pins, pin order, macro placement and
supply grid, so the chip can be built on the base revision and take the final
one without change. The final revision's sign-off holds its outline, pins and
pin order to the base revision's routed database. The revisions differ only
as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - Final revision
   * - INT4 block mode (code 4)
     - None, code 4 is reserved
     - Decoded in tiles that start with ``int4_enable`` set
   * - CTRL bit 1
     - Reserved, reads zero
     - ``int4_enable``, read-write, reset to 0
   * - ID register
     - 0x5744_5300
     - 0x5744_5301
   * - Ingress latency
     - 10 edges
     - 11 edges

Both latencies are within the bound of 14 cycles. The read latency and the
half fill time are the same in both revisions, as measured in Kisangani-WDS
Interface, section 12.

3 Outline and notch
===================

The outline is the same for both revisions. Its shape, dimensions and
derivation are given in Kisangani-WDS Specification, section 6.1, and the LEF
abstract of each hand-off gives the exact outline in block coordinates, with
the origin at the southwest corner of the die. The notch is at the northeast.

The notch holds no rows, cells, wires or supply grid of the block, and the
abstract obstructs nothing in it, so the sequencer can be placed there. Chip
wires cross the L only on M9 and above, because the block uses M1 to M7 for
signals and M8 for its supply straps. The abstract's SIZE is the bounding box
(226.152 x 189.540 um), and an OVERLAP polygon gives the L. The ASAP7
technology LEF leaves the OVERLAP layer out, so a reader with that file skips
the polygon with a warning (ODB-0176 in OpenROAD), and the chip's technology
LEF must define ``LAYER OVERLAP TYPE OVERLAP`` for a placer to see the L. The
obstructions give the L on M1 to M8 either way.

The pins on the notch edges are drawn on those edges, on routing tracks of
their layers, and are reached from the notch. Inside the block the notch
holds a hard placement blockage and an obstruction on every routing layer,
because the block's own placement and routing work in the bounding box.
Neither is written into the abstract.

4 Pins
======

The pins are placed by interface on the edges that the following table
gives. Every port is listed with its edge in Kisangani-WDS Interface,
section 2.

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 12

   * - Edge
     - Pins
     - Layer
     - Count
   * - West, along the corner
     - ``dma_*``, data in bit order
     - M4
     - 261
   * - South
     - ``rd_data`` below its bank column in bit order: ``rd_data[127:0]``
       and ``rd_data[383:256]`` under the corner, ``rd_data[255:128]`` and
       ``rd_data[511:384]`` under the south arm. ``rd_en`` and ``rd_addr``
       between them.
     - M5
     - 522
   * - Notch west edge
     - ``cfg_clk``, ``cfg_rst_n`` and ``ctrl_*`` next to the inner corner,
       then ``test_mode`` and ``scan_in``
     - M4
     - 98
   * - Notch south edge
     - ``core_clk``, ``core_rst_n`` and ``seq_*`` next to the inner corner,
       then ``scan_en`` and ``scan_out``
     - M5
     - 27

The exact places are in the pin table, which ``make handoff`` writes from the
routed database into each revision's hand-off folder
(``build/handoff/base/wds_pins.csv`` and ``build/handoff/int4/wds_pins.csv``)
beside the LEF abstract. Both tables and abstracts are also kept in the
repository under ``handoff/``, and sign-off compares them with the built
ones. Its first line is a comment that names its generator, so a reader must
skip lines that start with ``#``. It has one line for each pin shape, with the port,
its direction, its layer and the centre of the shape in um, in the same
block coordinates as the abstract. The table is the same for both revisions.

5 Supply
========

The supply pins are horizontal M8 straps of VDD and VSS, 1.6 um wide, with
each net repeating every 21.6 um across both arms and the corner. The chip's
M9 grid must connect to every strap, and no strap enters the notch. The grid
below the straps is given in Kisangani-WDS Specification, section 10.1, and
is the same in both revisions.

The planned load is 82 mW at 0.7 V, or about 117 mA on each rail, of which
52 mW is in the SRAM macros (Kisangani-WDS Specification, section 10.2). The
macro part rests on the planned 5 mW a bank and 3 mW a FIFO slice, and the
standard-cell part is an estimate until the power check of the workload run
gives its figure.

The block's static drop is held to 3% of the supply (21 mV a rail), measured
from its M8 pins to its cells and macros. The drop in the chip's grid from
the bumps to those pins comes on top, and the chip's own budget must leave
room for the block's share.

6 Clocks and resets
===================

The chip provides the clocks and resets listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Requirement
   * - ``core_clk``
     - 1.067 GHz (0.937 ns) in operation, 100 MHz in scan. Setup is met with
       30 ps of uncertainty and hold with 8 ps. The planned insertion delay
       inside the block is about 300 ps.
   * - ``cfg_clk``
     - 200 MHz in operation, asynchronous to ``core_clk``. 100 MHz in scan.
   * - ``core_rst_n``
     - Active low, asynchronous. At least 20 ns low (4 ``cfg_clk`` or 22
       ``core_clk`` cycles), with both clocks running. The DMA's credit
       counter and the sequencer's view of the halves must be reset with it.
       The DMA samples the first credit after a reset between 15 and 28
       ``core_clk`` edges after the later reset pin rises. Its credit
       counter must count from 15 edges after ``core_rst_n`` rises.
   * - ``cfg_rst_n``
     - Active low, asynchronous. At least 20 ns low, with both clocks
       running. It resets CTRL, and with it ``int4_enable`` in the final
       revision.
   * - ``test_mode``
     - Static. Low in operation. High in scan, where it opens the clock
       gates and passes the reset pins straight to the registers. In
       capture, ``core_clk`` and ``cfg_clk`` are pulsed one at a time, never
       on the same tester cycle, because the paths between them are not
       checked for hold in the test modes.
   * - ``scan_en``
     - Shift enable, low in operation

Either reset may be applied alone or both together, at any time relative to
either clock. At power-up both pins are held low together for at least
20 ns. The minimum length of 20 ns holds in every case, and a shorter
pulse is not allowed, because it may reset one domain only in part. The
length is derived in Kisangani-WDS Specification, section 8.3. What a reset
does at each port is given in Kisangani-WDS Interface, section 10.

7 DMA
=====

The reordering DMA must follow the credit protocol of Kisangani-WDS
Interface, section 4. Its credit counter starts at zero, is reset with
``core_rst_n`` and stays at zero through that reset. It sends a beat only
against a credit that it holds. The block returns 128 credits after a reset,
once the control value has reached the core, so the DMA samples no credit
before the 15th ``core_clk`` edge after the later reset pin rises (section 6). The DMA marks each tile with ``dma_sot``
and ``dma_eot``, and the last tile of a weight set with ``dma_last`` on its
``dma_eot`` beat. Full throughput needs tiles of at most 13 payload beats,
sent one beat a cycle.

In the final revision a tile takes its INT4 mode when its first beat is
sampled at the port, and keeps it whatever happens to CTRL afterwards
(section 9).

8 Sequencer
===========

The array's sequencer must follow the handshakes of Kisangani-WDS Interface,
section 6. Its obligations are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Obligation
   * - Fill handshake
     - Complete it by driving ``seq_fill_ready[h]`` high while
       ``seq_fill_valid[h]`` is high. The ready may be held high. Half ``h``
       belongs to the sequencer from the edge after the handshake edge.
   * - Reads
     - Read a half only between its fill handshake and its release
       handshake. A read sampled on the fill handshake edge, or outside that
       window, returns zero and does not enable the banks.
   * - Release handshake
     - Drive ``seq_release_valid[h]`` high once the reads of half ``h`` are
       done, and hold it until ``seq_release_ready[h]`` is also high. A read
       sampled on the release edge still returns the stored word. The
       streamer writes the half again no earlier than the sixth edge after
       the release edge.
   * - Holding a half
     - For full throughput, release a half within the time that the
       streamer takes to fill the other one, 512 cycles at two lanes. A
       longer hold stalls decoding, fills the FIFO and stops the credits
       until the release. Nothing is lost.
   * - ``core_rst_n``
     - Reset the sequencer's own view of both halves with it, because a core
       reset returns both halves to the streamer. The block ignores the
       ``seq_*`` inputs and holds its ``seq_*`` outputs low while the core
       is in reset. Blocks in flight are lost, and their half is not handed
       over.
   * - ``cfg_rst_n`` alone
     - None. The handshakes continue as before, and none is lost.

The half fill time is the same in both revisions, with or without INT4 tiles
(Kisangani-WDS Interface, section 12).

9 Control registers
===================

The control port is a request and acknowledge port on ``cfg_clk`` with a
12-bit byte address and 32-bit data, specified in Kisangani-WDS Interface,
section 8. Its registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5744_5300 (base), 0x5744_5301 (final)
     - Block identity, revision in bits 7:0
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - Bit 0 ``enable``, bit 1 ``int4_enable`` (final revision only)
   * - 0x008
     - STATUS
     - RO
     - 0
     - Half owners, idle, control value delivered
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - Sticky error flags, bits 6:0
   * - 0x010
     - TILES
     - RO
     - 0
     - Tiles written since the last core reset

CTRL and ERROR are reset by ``cfg_rst_n`` only. In the base revision CTRL
bit 1 is reserved, reads zero and ignores writes. Software tells the
revisions apart by ID bits 7:0.

To switch the INT4 mode in the final revision, software writes CTRL and
waits for the write's acknowledge before the DMA sends the first tile that
must be decoded in the new mode. A tile whose first beat is sampled while
the write is under way may be decoded in either mode. After a ``cfg_rst_n``
pulse the mode is disabled and must be written again. A ``core_rst_n``
pulse alone keeps it, and the first tile after that reset is decoded with
it. The exact rules are given in Kisangani-WDS Interface, section 8.4.

10 Boundary timing
==================

Port delays count from the mean clock arrival at the block's registers. The
budgets outside the block are given in the following table. Inside, the
block is designed to meet the rest of the period at SS with 5% derates, and
to keep its port registers within 47 ps of the mean clock arrival. Whether
it does is shown by sign-off (section 12).

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Interface
     - Clock
     - Outside
     - Drive and load
   * - DMA ingress
     - ``core_clk``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - Array read port
     - ``core_clk``
     - 375 ps
     - As above
   * - Sequencer handshakes
     - ``core_clk``
     - 375 ps
     - As above
   * - Control port
     - ``cfg_clk``
     - 2.2 ns
     - As above
   * - Scan ports
     - Test clocks
     - 30% of the period
     - As above

The minimum outside delay is zero on every port. Every output comes
straight from a register, and every ``core_clk`` input reaches a register
within the cycle. The control port inputs pass through the address decode to
the acknowledge and read data registers, within the control port's budget.
The reset pins go only to synchronizers. The budgets are the same in both
revisions.

The Liberty views of the hand-off are timing models extracted from the
routed block with its parasitics, one at each of SS, TT and FF, each written
in a session with only its corner loaded. They are made in
the functional mode, with ``scan_en`` held low and without the input driver
of the constraints, because the model would otherwise count the driver's
delay into every arc. They give each input's setup and hold and each
output's delay against the block's clock pins, with the block's own clock
tree propagated, so the insertion delay inside the block is part of the
arcs. The chip is timed against these views. They do not cover the shift
and capture modes. The kit's extraction rules hold one RC model, so one SPEF
serves all three corners.

11 Hand-off views
=================

``make handoff`` builds the hand-off views of the base revision into
``build/handoff/base/``, and those of the final revision into
``build/handoff/int4/`` once the final revision's routed database exists
(``make handoff-int4`` builds them alone). ``make handoff-update-base`` and
``make handoff-update-int4`` copy the abstract and the pin table into the
repository. The views are listed in
the following table, and the exact file list is given by the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - Full layout of the routed block
   * - LEF
     - Abstract with the outline, pins and a cover obstruction (below)
   * - Liberty
     - Timing models of the block at SS, TT and FF (section 10)
   * - Netlist
     - Verilog netlist of the routed block, with scan
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of each mode (func, shift and capture), written out on
       the routed block so that each file holds every value itself
   * - Pin table
     - Every pin shape with its layer and place (section 4)

The abstract obstructs M1 to M8 over the L, except the pin shapes, and
nothing in the notch or above M8. An OVERLAP polygon gives the L (section 3).
Chip wires therefore cross the L on M9 and above only, and the notch is free
on every layer. The 783 signal pins on the west and south edges are reached
from outside the bounding box on their own layers, and the supply straps
from M9. The 125 pins on the notch edges are reached from the notch on their
own layers. ``make handoff`` holds each abstract that it writes to these
rules (``scripts/check_abstract.py``), and ``make ci`` holds the committed
ones. Because the obstruction follows only from the outline and the pins,
the abstract is the same for both revisions and for every route of them,
and the committed abstract can be compared with each new build.

12 Verification state and limits
================================

Both revisions pass their testbench on the RTL at two lanes. The base
revision's bench is ``make bench`` and the final revision's is
``make bench-int4``, and their measured figures are listed in Kisangani-WDS
Interface, section 12. The RTL is frozen at commit 76bf7b3, where the
register port serves no request after a reset before a status snapshot
taken after the reset has arrived, and where the abstract has the L
outline of section 3. Run 23 built both revisions on it from an empty
build folder, the final revision's last stages in a second session, and
both passed sign-off in every mode with the views of section 11:
the base revision with setup +18.6 ps at SS and hold +1.31 ps at FF, and the
final revision with setup +10.0 ps at SS and hold +3.66 ps at FF. In the
final revision the array read port registers spread over 30.4 ps against
the plan's 30 ps, while their offsets from the mean arrival, which the port
budgets of section 10 count, are met. Release 1.2 (tag v1.2) is that build,
and ``signoff run --release`` passed for both revisions on it. Releases 1.0
(tag v1.0) and 1.1 came before the register-port fix and carry the abstract
that covered the notch.

The items that rest on estimates or were not checked are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - SRAM macro timing
     - The ``fakeram_256x128`` and ``fakeregfile_128x64`` macros have a
       typical Liberty view only. The SS and FF analyses use that view with
       a 10% derate, so every path through a macro, and the Liberty views of
       the block, are estimates there.
   * - Power and IR drop
     - The macro power comes from the same typical-only views, and the
       macro models are abstract. The power figure and the static drop that
       rests on it are estimates. Only the static drop is analysed.
   * - Ingress latency of held blocks
     - The bound of 14 cycles holds for a block whose issue is not held
       behind earlier blocks of its own tile. A held block can take up to
       41 edges in the base revision and 42 in the final revision, as
       Kisangani-WDS Specification, section 3.1 derives. The finding stays
       open in Kisangani-WDS Design Review.
   * - Chip level
     - No timing or drop analysis has been run with the block's views in a
       chip. The chip's share of the IR drop is the chip's to check.
