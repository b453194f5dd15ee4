.. =============================================================================
.. 04_placement_two_groups.rst  Placement with both descriptor groups registered
.. =============================================================================

##################################################
Run 04: placement with both groups registered
##################################################

This run placed the RTL of commit e881f99, in which the header store
registers the current and the following descriptor group, on the outline of
run 03. Synthesis, scan swap, floorplan and placement took 20 minutes at 8
threads.

1 Result
========

.. code-block:: text

   global place report_wns
   wns max -1.46
   detailed place report_wns
   wns max -4.24
   detailed place report_tns
   tns max -14.44
   core_clk period_min = 941.24 fmax = 1062.43
   FAIL  utilization        44.45% = 12650 um2 of scan netlist (12792 scan flops) over 40818 - 12359 um2; target 43.5% +- 0.5
   PASS  region_density     corner 49.4%, west_arm 41.6%, south_arm 35.7%, notch_corner 42.8%; limit 50.0%

The descriptor path left the list of failing paths. The worst path is now the
extractor's entry select from the issue position register (-4.2 ps), and the
next is the FIFO macro's write data from the port register (-3.4 ps). Both
are within the 5% target before the clock tree and timing repair.

The second descriptor multiplexer and its register grew the scan netlist by
274 um2 (96,867 cells at synthesis), which moved utilization out of the
floorplan check's band of 0.5 points around 43.5%. The outline was derived
again from 12,650 um2 for run 05.

.. list-table:: Before and after, detailed placement
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - WNS
     - -48.5 ps
     - -4.2 ps
   * - TNS
     - -1,348 ps
     - -14.4 ps
   * - Scan netlist area
     - 12,376 um2
     - 12,650 um2
   * - Utilization on the outline of run 03
     - 43.49%
     - 44.45%

2 Not checked
=============

The scan-enable net still reports a slew of about 140 ns. Hold, the clock
tree and routing were not run.
