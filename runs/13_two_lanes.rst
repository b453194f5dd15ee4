.. =============================================================================
.. 13_two_lanes.rst  Two lanes: synthesis, outline and first layout
.. =============================================================================

##############################################
Run 13: two lanes, outline and first placement
##############################################

The lane count was set to two by the sizing rule of the specification
(section 13), the RTL frozen again at commit 2a8291f, and the outline derived
again from the new scan netlist. This record covers the synthesis, the
outline, the placement attempts and the global route that failed on the
first floorplan. Every stage ran at 8 threads unless noted.

1 Synthesis
===========

The netlist at two lanes counts 61,499 cells, against 96,171 at four lanes
in run 01, with 8,907 flops that the scan swap turns into scan flops:

.. code-block:: text

   61499 1.96E+04 cells
   scan_swap: 8907 flops, 2597.3 um2 before, 3246.6 um2 after

The synthesis report's chip area (19,605.7 um2 with the macros) gives
7,896 um2 of standard cells after the swap. The floorplan check counts the
cells' footprints in the database and finds 8,147 um2, and it is that figure
that the outline is derived from, so that the check and the derivation agree.

2 Outline
=========

At 43.5% the free area is 18,729 um2 and the L core 31,088 um2. The corner
then needs no more width than an arm, so the generator makes the corner as
wide as an arm and lets the channel take what is left:

.. code-block:: text

   scan cell area 8147.0 um2, channel 19.764 um, corner width 111.024 um,
   die 226.152 x 189.540 um, notch 110.808 x 90.180 um

The notch is 23.3% of the bounding box (19.3% at four lanes).

3 Placement
===========

The first placement, on an outline derived from the synthesis report's area,
stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0035]  steer.column\[1\].data_q\[92\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement spreads in the bounding box and had pushed 112 cells past
the west arm's banks into the notch, four of them farther from any row than
legalization searches. A hook after global placement now moves every cell
inside the notch's blockage to the nearer of its inner edges, before the
scan chains are stitched (``post_global_place: 112 cells moved out of the
notch``).

The floorplan check then failed the corner's density, and the attempts that
followed are listed in the following table. Each was placed to the end and
checked.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Outline and setting
     - Corner
     - West arm
     - South arm
     - WNS (ps)
     - Check
   * - Channel 19.8 um, strips 3 um, density 0.48
     - 53.3%
     - 35.9%
     - 38.5%
     - -9.0
     - fail
   * - Channel 19.8 um, strips 3 um, density 0.46
     - 51.6%
     - 35.6%
     - 37.6%
     - -28.5
     - fail
   * - Channel 14.0 um (corner 117 um), strips 3 um, density 0.46
     - 51.4%
     - 37.4%
     - 33.3%
     - -58.1
     - fail
   * - Channel 19.8 um, strips 3 um, density 0.45 and 0.44
     - 51.6%
     - 35.6%
     - 37.6%
     - -28.5
     - fail
   * - Channel 19.8 um, strips 2 um, density 0.55
     - 49.8%
     - 38.1%
     - 38.6%
     - 0.0
     - pass
   * - Same, strips 1.5 um
     - 50.0%
     - 38.1%
     - 38.0%
     - -26.2
     - pass

The densities 0.44 to 0.46 gave the same placement, because global
placement counts the pin-edge strips and the halo rows as blocked and raises
any lower target itself:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   Automatically adjusting to uniform density 0.5800.

A wider corner did not lower its density either: the placer fills every
region to the same level. Narrower strips gave it room, and 2 um strips were
taken.

4 Clock tree and global route
=============================

The tree was built with levels balanced across the clock gates, each gate
first moved to the centre of its registers (34 gates). Repair after the tree
took setup from -132.4 ps to +25.6 ps, with 20 ps of margin. Hold repair
found 9,190 endpoints below its 20 ps margin, the worst the DMA port
registers at -89.9 ps.

Global routing did not converge. After 30 extra iterations it started again
with the non-default rule of one clock net removed, twice, and the
overflow grew:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_aligner.g_bank\[0\].g_entry\[0\].gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_lane\[1\].extract.coarse_clk

The run was stopped. Every overflowing gcell lay between x = 110 and 130 um,
over the west bank of column 2, in horizontal layers, from the south edge to
the notch. A count of the registers by region showed why:

.. code-block:: text

   module           corner  west_arm  south_arm   (um2 of registers)
   aligner.g_ring      324         0        144
   lane[1].decode       54        28        119
   lane[1].extract      28        12         79
   lane[0].extract      54        65          0

Both lanes fed one column in each arm, so both lanes and their extractors
pulled towards both arms, and placement moved half of lane 1 and a third of
the window ring past column 2's west bank into its channel. Each extractor
reads the whole window ring, 1,280 bits, and those wires crossed the bank,
where only M6 runs horizontally.

5 Fix
=====

The columns were rearranged so that each lane's two columns share an arm:
columns 0 and 2 in the west arm, fed by lane 0, and columns 1 and 3 in the
south arm, fed by lane 1. A lane's expansion stages can then sit in its arm,
and only its extractor's 128-bit output leaves the corner. The read data
pins stay under their columns, each column's bits in order, so that from
west to east come bits 127:0, 383:256, 255:128 and 511:384. The floorplan
check holds each column's bits in order under it.

With the columns rearranged, placement kept each lane's expansion stages in
its arm and the floorplan check passed (corner 49.3%, arms 37.5% and 38.4%,
WNS 0 ps at detailed placement), but most of lane 1's extractor registers
still went to the south arm:

.. code-block:: text

   module           corner  west_arm  south_arm   (um2 of registers)
   lane[0].decode        8       194          0
   lane[1].decode        9         0        193
   lane[0].extract      57        62          0
   lane[1].extract      11         0        109
   aligner.g_ring      375         7         86

A fence was tried to hold the aligner's and the extractors' registers, with
the logic cones that feed them (3,609 registers and 21,564 cells, 3,291 um2),
in a box at the corner's inner end. Global placement does not support it
here: as an inclusive region over the whole corner it counted the corner as
blocked for every other cell (``GPL-0301 Utilization 105.889 % exceeds
100%``), and over a box of 5,484 um2 it counted 11,223 um2 of fixed cells
inside the box, gave the group a negative utilization and diverged
(``GPL-0307``). The fence was dropped.

6 Placement at a density of 0.65
================================

With a placement density of 0.65 both extractors stayed beside the window
ring in the corner, and each lane's expansion stages in the channel of its
arm's inner column:

.. code-block:: text

   module           corner  west_arm  south_arm   (um2 of registers)
   aligner.g_ring      443         0         25
   lane[0].extract      80        40          0
   lane[1].extract     101         0         19
   lane[0].decode       13       189          0
   lane[1].decode       62         4        136

The floorplan check fails the corner's density, which is listed in
``signoff/pending``:

.. code-block:: text

   FAIL  region_density     corner 57.3%, west_arm 32.4%, south_arm 26.7%, notch_corner 47.0%; limit 50.0%

The picture ``runs/placed.png`` shows the placed density of this run: the
corner is full, the lanes' stages fill the channels of columns 2 and 1, and
the channels of columns 0 and 3 hold little more than the column registers.

The tree and the global route followed, with the stages up to the global
route at 6 threads (two variants ran side by side). The global route had no
overflow:

.. code-block:: text

   Total          3495855        847908           24.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 614599 um
   global route report_wns
   wns max 0.00

Repair after the tree found 119 setup endpoints and met them, and hold
repair inserted 877 buffers after the tree and 92 after the global route, at
a margin of 20 ps. The project's clock check on the global route's estimate
gave 94.2 ps of register skew at SS (151 ps in run 11), the array read port
registers 18.9 ps from the mean arrival with 26.7 ps among themselves (52.7
and 84.2 ps in run 11), and the DMA port registers 36.5 ps from the mean with
36.9 ps among themselves, over the plan's 30 ps.
