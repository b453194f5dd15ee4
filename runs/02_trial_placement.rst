.. =============================================================================
.. 02_trial_placement.rst  Trial netlist placed on the L floorplan
.. =============================================================================

############################################
Run 02: trial netlist on the L floorplan
############################################

The scan netlist was placed on the L outline at 8 threads, with the twelve
macros placed by the floorplan script, the power grid of the specification
and the DMA, read and notch pins on their edges. The RTL was a copy taken
between the first two commits. Timing is at SS with 5% OCV, 30 ps setup
uncertainty and ideal clocks.

1 Outline
=========

The polygonal die and core carried through rows, taps, grid and placement.
Two workarounds were needed. Pins on the notch edges are drawn by odb on a
routing track, because ``place_pin`` moved them out to the bounding box. The
notch also gets a hard placement blockage and an obstruction on every routing
layer, because global placement works in the bounding box and put cells
there.

The following table gives the outline and the figures of the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (bounding box)
     - 283.392 x 189.540 um
   * - Notch (northeast)
     - 115.236 x 90.180 um, 19.3% of the box
   * - Core area of the L
     - 41,298 um2
   * - Standard-cell area of the scan netlist
     - 12,586 um2
   * - Utilization (cells over core less macros)
     - 43.49%
   * - Region density: corner, west arm, south arm, notch corner
     - 48.6%, 41.6%, 35.7%, 42.7%
   * - SLVT share after placement
     - 8.0%

The arms are set by the 84 um banks, so the notch is 19.3% of the box rather
than a quarter. The corner width is solved for 43.5% utilization.

2 Timing
========

.. code-block:: text

   detailed place report_wns
   wns max -121.26
   Startpoint: lane[3].extract.extract_bits[0]$_DFF_P_
   Endpoint: lane[3].decode.select_bad$_DFF_P_

   wds timing: 3_3_place_gp.odb
   wns max -76.2
   tns max -18140.6
   wds timing: 832 setup endpoints violate
   lane[1].extract.coarse_bits[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  883.2  959.4  -76.2 (VIOLATED)

The first placement failed by 121 ps on the lane's bitmap length check, a
ripple of XOR gates counting the bitmap, which then crossed the lane with two
buffers. The lane's first stage was rebuilt with a balanced count before the
next run. The second placement failed by 76 ps on the path from the window
base register through the offset add into each extractor's entry select,
with a fan-out tree of about 370 ps. The extractors now take the ring entry
index from a register of their own, so the add is no longer on that path.

3 Not checked
=============

The clock tree was run once, partly, and stopped during repair at -227 ps.
Routing, IR drop and hold after the tree were not run.
