.. =============================================================================
.. 01_first_synthesis.rst  First synthesis and the lane count
.. =============================================================================

########################################
Run 01: first synthesis and lane count
########################################

Synthesis ran at full size with ``LANES`` = 4, at the SS corner with the clock
at 0.937 ns, in the flow's Yosys step (``SYNTH_ARGS = -noabc``, empty adder
map, LVT, RVT and SLVT cells). The RTL was the first complete version of all
units, before the commit that opens the history.

.. code-block:: text

       96171 2.36E+04 cells
       Chip area for module '\wds': 23564.821180
       of which used for sequential elements: 3583.180800 (15.21%)
   scan_swap: 12172 flops, 3549.4 um2 before, 4436.7 um2 after

1 Result
========

The count is about twice the first estimate of 49,000 cells. The following
table splits it by unit, from a separate mapping of each unit with ABC at
the SS corner (Yosys with ABC counts about 30% fewer cells than the flow's
mapping).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Header parser
     - 5,603
     - 1,627
   * - Aligner (payload queue, window ring, offset loop)
     - 18,348
     - 5,069
   * - Extractor, each of four
     - 3,199
     - 327
   * - Lane, each of four
     - 6,725
     - 549
   * - Ingress
     - 4,925
     - 1,193
   * - Write steering
     - 2,005
     - 618
   * - Buffer and read port
     - 2,760
     - 526
   * - Crossings and registers
     - 553
     - 152

Most of the growth over the estimate is in the aligner. Its payload queue and
window ring hold 17 beats (4,352 flops with their multiplexers), which the
throughput case with 40 empty zero-run blocks ahead of 24 dense blocks needs.

2 Decision on LANES
===================

``LANES`` stays at 4. A lane with its extractor is about 9,900 cells in the
ABC mapping and about 13,600 in the flow's, so two lanes would still give
about 70,000 cells in this flow and three about 84,000, while a half would
then take 512 or 352 cycles against the fill time of 256 cycles that the
specification requires. Four lanes keep that fill time and stay below the
size ceiling of 98,000 cells in the sign-off limits. The size estimate in the
specification is corrected to the measured count.

3 Not checked
=============

This run gave no timing. The per-unit counts come from separate runs of the
units, not from the flow's netlist.
