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
outline. The array's sequencer sits in the notch, next to the handshake
pins. Both revisions, the base and the final one with the INT4 mode, have the
same outline, pins and pin order, so the chip can be built on the base
revision and take the final one without change. The ports and protocols are
specified in Kisangani-WDS Interface, and the design in Kisangani-WDS
Specification.

2 Outline and notch
===================

The outline is given in the following table in block coordinates, with the
origin at the southwest corner of the die. The values are those of the
floorplan of run 05, made from the RTL of commit e881f99. The LEF abstract of
each hand-off gives the exact outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value, run 05
   * - Die bounding box
     - 284.256 x 189.540 um
   * - Die outline, counter-clockwise
     - (0, 0), (284.256, 0), (284.256, 99.36), (169.020, 99.36),
       (169.020, 189.54), (0, 189.54)
   * - Notch, northeast
     - 115.236 x 90.180 um, from (169.020, 99.36) to (284.256, 189.54), 19.3%
       of the bounding box
   * - Corner width and arm heights
     - Corner 164.700 um wide, west arm 90.18 um high (the notch height),
       south arm 95.04 um high
   * - Core margin
     - 2.16 um on every edge
   * - Core area of the L
     - 41,458 um2, of which 12,359 um2 are macro footprints

The notch is smaller than a quarter of the bounding box because the arms are
set by the 84 um banks: the south arm, and with it the notch, is two bank
columns wide. The planned outline of 200.88 x 189.54 um rested on a cell area
about half the measured one.

The notch holds no rows, cells, wires or supply grid of the block. Chip wires
cross the block only on M9 and above, because the block uses M1 to M7 for
signals and M8 for its supply straps. If a tool cannot carry a polygonal
outline, the abstract is the bounding box with the notch covered by placement
and routing blockages on every layer, and the notch is then stated in the
abstract.

The polygonal die carried through rows, tap cells, the supply grid and
placement in runs 02 and 03. The pins on the notch edges are drawn on their
edges on routing tracks, and the notch also holds a hard placement blockage
and an obstruction on every routing layer, because global placement and
routing work in the bounding box.

3 Pins
======

The pins are placed by interface on the edges that the following table
gives. The exact places are in the LEF abstract.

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
     - ``rd_data`` below its bank column, ``rd_data[255:0]`` under the
       corner and ``rd_data[511:256]`` under the south arm. ``rd_en`` and
       ``rd_addr`` between them.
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

4 Supply
========

The supply pins are horizontal M8 straps of VDD and VSS, 1.6 um wide, with
each net repeating every 21.6 um across both arms and the corner. The chip's
M9 grid must connect to every strap. The planned load is 82 mW at 0.7 V, or
about 117 mA on each rail, of which 52 mW is in the SRAM macros. The
standard-cell part is an estimate until the power check of the workload run
gives its figure.

The block's static drop is held to 3% of the supply (21 mV a rail), measured
from its M8 pins to its cells and macros. The drop in the chip's grid from
the bumps to those pins comes on top, and the chip's own budget must leave
room for the block's share.

5 Clocks and resets
===================

The chip provides the clocks and resets listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Requirement
   * - ``core_clk``
     - 1.067 GHz in operation, 100 MHz in scan. Setup is met with 30 ps of
       uncertainty and hold with 8 ps. The planned insertion delay inside
       the block is about 300 ps, and the Liberty view gives the figure to
       balance against.
   * - ``cfg_clk``
     - 200 MHz in operation, asynchronous to ``core_clk``. 100 MHz in scan.
   * - ``core_rst_n``
     - Active low, asynchronous. At least 20 ns low (4 ``cfg_clk`` or 22
       ``core_clk`` cycles), with both clocks running. The DMA's credit
       counter and the sequencer's view of the halves must be reset with it.
   * - ``cfg_rst_n``
     - Active low, asynchronous. At least 20 ns low, with both clocks
       running.
   * - ``test_mode``
     - Static. Low in operation. High in scan, where it opens the clock
       gates and passes the reset pins straight to the registers.
   * - ``scan_en``
     - Shift enable, low in operation

Either reset may be applied alone. What a reset of one domain does is given
in Kisangani-WDS Interface, section 10.

6 DMA
=====

The reordering DMA must follow the credit protocol of Kisangani-WDS
Interface, section 4. Its credit counter starts at zero, is reset with
``core_rst_n`` and stays at zero through that reset. It sends a beat only
against a credit that it holds. The block returns 128 credits after a reset,
once the control value has reached the core, so the DMA sees no credit for a
few cycles after the reset ends. The DMA marks each tile with ``dma_sot``
and ``dma_eot``, and the last tile of a weight set with ``dma_last`` on its
``dma_eot`` beat. Full throughput needs tiles of at most 13 payload beats,
sent one beat a cycle.

7 Sequencer
===========

The array's sequencer must follow the handshakes of Kisangani-WDS Interface,
section 6. It reads a half only between its fill handshake and its release
handshake, and a read outside that window returns zero. It resets its view
of both halves with ``core_rst_n``, because a core reset returns both halves
to the streamer. The streamer fills a half in 256 cycles. It issues into a
released half no earlier than the edge after the release, and its first
write there comes at least six edges after the release edge. If the
sequencer holds a half for longer than the streamer takes to fill the other
one, the streamer stalls and stops returning credits until the release.

8 Boundary timing
=================

Port delays count from the mean clock arrival at the block's registers. The
budgets outside the block are given in the following table. Inside, the
block meets the rest of the period at SS with 5% derates, and the port
registers lie within 47 ps of the mean clock arrival.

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
The reset pins go only to synchronizers.

9 Hand-off views
================

``make handoff`` builds the hand-off views of a revision into
``build/handoff/``. The views are listed in the following table. The exact
file list is given by the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - Full layout of the routed block
   * - LEF
     - Abstract with the outline, notch, pins and obstructions
   * - Liberty
     - Timing model of the block at SS, TT and FF
   * - Netlist
     - Verilog netlist of the routed block, with scan
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints by mode: func, shift and capture

10 Status
=========

This section records the state of the design at run 11, a ``make signoff``
from a clean checkout of commit ca5ec40, with the RTL of commit e881f99,
which is the frozen base revision. The design is routed and streamed to GDS,
and it is not signed off. The final revision has not been started.

The items that are closed in the base revision are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - State
   * - RTL, reference model and bench
     - Full size at four lanes. The twelve bench runs pass on the RTL and on
       the final netlist: half fill 256 cycles, read latency 3, ingress
       latency 10.
   * - Mutants, coverage and four-state reset check
     - 27 of 30 mutants caught, 20 of 20 in control, the three survivors
       shown equivalent. Coverage 99.74% of lines and 99.65% of branches, in
       CI. The four-state reset simulation passes.
   * - Equivalence, structure, crossings
     - Pass in sign-off (equivalence with ``scan_en`` at 0)
   * - Floorplan, placement and scan
     - Utilization 43.47% of the scan netlist, SLVT 5.4% of the routed
       cells. Sixteen chains shift in simulation on the routed netlist.
       ``test_mode``, the scan inputs and the scan outputs are buffered.
   * - Routing, DRC, LVS, grid and IR drop
     - No router violation, 880,383 um of wire on M2 to M7, DRC and LVS
       pass, static drop 2.56% (17.9 mV) at 143.9 mW (an estimate, with the
       macros' abstract models)
   * - Clock slew
     - 35.5 ps at TT against 60 ps
   * - Hand-off views
     - ``make handoff`` writes GDS, LEF, netlist, SPEF, SDC, pin table and a
       Liberty view for each corner from the routed database

The items that are still open are listed in the following table, and each
stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - State
   * - Setup at SS
     - -41.1 ps on 68 endpoints, on the offset loop's fan-out to lane 0's
       extractor, 43 ps of it clock skew. Met at TT and FF.
   * - Hold
     - -3.0 ps at FF in the functional mode (4 endpoints), -12.6 ps on the
       reset pins in the test modes
   * - Clock tree
     - Register skew 151 ps at SS against the plan's 30 ps, insertion
       357 ps, array read port registers up to 52.7 ps from the mean against
       46.9 ps
   * - Slew of data pins
     - 150 pins over 0.32 ns at SS after extraction, 0.386 ns at the worst
   * - ECO stage
     - Not on the path to GDS. On run 11's database it routed clean and
       took setup to -17.7 ps, but left a new hold miss of -41.9 ps at SS
       on one scan input (run 12)
   * - Ingress latency of held blocks
     - Open, listed as finding S3 of Kisangani-WDS Design Review
   * - Final revision
     - Not started
