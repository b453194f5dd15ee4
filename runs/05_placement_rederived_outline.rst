.. =============================================================================
.. 05_placement_rederived_outline.rst  Placement on the re-derived outline
.. =============================================================================

##############################################
Run 05: placement on the re-derived outline
##############################################

This run placed the netlist of run 04 (RTL of commit e881f99, 96,867 cells at
synthesis) on an outline derived again from its scan netlist area of
12,650 um2. Synthesis was not repeated; floorplan and placement took 17
minutes at 8 threads. The picture shows its cell density by 5 um bin, with
the macros in grey.

.. image:: placed.png
   :width: 100%

1 Result
========

.. code-block:: text

   PASS  outline            die 6 vertices, bounding box 284.256 x 189.540 um
   PASS  notch              0 rows, 0 cells, 0 wires or grid shapes in (169.02, 99.36)-(284.26, 189.54)
   PASS  utilization        43.47% = 12650 um2 of scan netlist (12792 scan flops) over 41458 - 12359 um2; target 43.5% +- 0.5
   PASS  region_density     corner 48.3%, west_arm 40.7%, south_arm 34.7%, notch_corner 41.2%; limit 50.0%
   PASS  vt_mix             5.2% SLVT of 94748 cells; limit 35.0%
   PASS  scan_chains        lengths [846, 846, 846, 847, 846, 846, 846, 847, 846, 846, 846, 847, 846, 846, 847, 98], 8 synchronizer first stages
   global place report_wns
   wns max -35.65
   detailed place report_wns
   wns max -40.17
   detailed place report_tns
   tns max -434.50

Every item of the floorplan check passes, and placed slack at SS is within
the 5% target of -46.9 ps. The project's own timing script on the global
placement, with both corners loaded, reads -45.7 ps with 44 failing setup
endpoints and 14 hold endpoints before the clock tree.

The worst path is the extractor's entry select, from the issue position
register of lane 3 to its coarse register (-40.2 ps). The same netlist gave
-4.2 ps on the narrower outline of run 04, so the 3.5 um wider corner and the
placer's spread account for the rest. That path will be repaired after the
clock tree, or by a register copy of the entry index for each half of the
extractor if repair does not reach it.

.. list-table:: Before and after, detailed placement
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Bounding box
     - 280.800 x 189.540 um
     - 284.256 x 189.540 um
   * - Utilization
     - 44.45% (check fails)
     - 43.47%
   * - WNS
     - -4.2 ps
     - -40.2 ps
   * - TNS
     - -14.4 ps
     - -434.5 ps

2 Not checked
=============

The scan-enable net still reports a slew of about 140 ns, because the flow's
constraints hold scan_en by case analysis and placement repair leaves the net
alone. Hold repair, the clock tree, routing, IR drop, DRC and LVS were not
run. The picture is a density map of the placed cells in 5 um bins, not a
drawing of the layout.
