.. =============================================================================
.. index.rst  Table of implementation runs
.. =============================================================================

####
Runs
####

Each run below was made at 8 threads with the flow's fixed seed. Slack is at
SS with 5% OCV, 30 ps setup uncertainty and ideal clocks, with placement
parasitics. A dash marks a figure that the run did not reach. The record of
each run holds the tool's lines, the diagnosis and the fix that followed.

The following table lists the runs in order.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - :doc:`01 <01_first_synthesis>`
     - before the first commit
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 11,205 (96,171 cells)
   * - :doc:`02 <02_trial_placement>`
     - between eb54b0f and 5513967
     - detailed placement
     - -76.2 (global), -121.3 (detailed, earlier copy)
     - -18.1
     - -2.4
     - --
     - --
     - 12,586 (scan netlist)
   * - :doc:`03 <03_placement_descriptor_register>`
     - 229bfaf
     - detailed placement
     - -44.9 (global), -48.5 (detailed)
     - -1.35
     - --
     - --
     - --
     - 12,376 (scan netlist, 94,372 cells)
   * - :doc:`04 <04_placement_two_groups>`
     - e881f99
     - detailed placement
     - -1.5 (global), -4.2 (detailed)
     - -0.014
     - --
     - --
     - --
     - 12,650 (scan netlist, 96,867 cells)
   * - :doc:`05 <05_placement_rederived_outline>`
     - e881f99
     - detailed placement
     - -35.7 (global), -40.2 (detailed)
     - -0.43
     - -- (14 endpoints before the tree)
     - --
     - --
     - 12,650 (scan netlist, 96,867 cells)
