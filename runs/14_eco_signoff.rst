.. =============================================================================
.. 14_eco_signoff.rst  Detailed route, ECO stage and sign-off at two lanes
.. =============================================================================

###########################################################
Run 14: detailed route, ECO stage and sign-off at two lanes
###########################################################

This run continued run 13's placement and global route (density 0.65) in a
copy of the build, with the flow and constraints of commit 3997cf7: detailed
routing at 12 threads, the ECO stage (``flow/eco.tcl`` and
``flow/eco_route.tcl``), the final stage and GDS, the hand-off views, the
sign-off command with every check in the three modes, and the project's own
checks. The stages up to the global route had run at 6 threads (run 13), so
a clean ``make signoff`` at 8 threads will not repeat this layout exactly.

1 Detailed route
================

Detailed routing converged to 0 violations in 37 minutes (25.7 GB at the
peak). Before the ECO, a sign-off run of the timing groups alone found:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   FAIL  slack        47 of 54 items passed
     fail setup/func/SS: -0.00302 ns, aligner.issue_position[8]$_DFF_P_/QN to lane[0].extract.coarse_bits[95]$_DFF_P_/D; 1 of 19258 endpoints miss
     fail hold/shift/FF: -0.015543 ns, scan_in[8] to header.g_slot[1].g_beat[2].data[209]$_DFF_P_/SI; 2 of 19268 endpoints miss

The 20% slew margin of repair left the worst data slew at 0.305 ns against
0.32 ns (run 11: 0.386 ns, 150 pins over). The scan inputs were free in the
implementation constraints and had no hold check, so no repair padded them.
The constraints now give them their input delay in implementation (commit
3997cf7).

2 ECO stage
===========

The ECO repair, with the three corners loaded and the new constraints, read
the same misses from the extracted parasitics and mended them with 22 cells
and 3 resized ones:

.. code-block:: text

   eco: figure              before     after
   eco: setup ps              -3.0      11.3
   eco: hold slow ps           0.3      12.1
   eco: hold typical ps       -5.5      11.9
   eco: hold fast ps         -12.1      11.0
   eco: slew ns              0.305     0.256
   eco: cells added                       22

Its routing session removed every signal wire and routed again from the
guides, to 0 violations in 39 minutes. The figures the repair printed agree
with its repair tables; in run 12 the hold repair had been allowed to trade
setup away, and changed nets had no parasitics.

3 Sign-off
==========

Every check passed but ``record``, whose file still held run 11's four-lane
figures:

.. code-block:: text

   SIGNOFF FAIL wds (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

The run was repeated with ``--record``, which wrote the two-lane figures into
``runs/signoff.csv`` and gave the verdict:

.. code-block:: text

   SIGNOFF PASS wds: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock comparison was not applicable because the copy of the build had no
locked copy beside it; the locked limits themselves are included by the
configuration and were judged. The main figures are given in the following
table, against run 11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 11 (four lanes)
     - Run 14 (two lanes)
   * - Setup at SS, func
     - -41.1 ps
     - +5.5 ps
   * - Hold, worst mode and corner
     - -12.6 ps (test modes)
     - +8.1 ps (shift, SS)
   * - Hold at FF, func
     - -3.0 ps
     - +12.2 ps
   * - Worst data slew at SS
     - 0.386 ns, 150 pins over
     - 0.302 ns, none over
   * - Register skew at SS
     - 151 ps
     - 81.5 ps
   * - Port skew (sign-off)
     - 52.7 ps
     - 38.7 ps
   * - Clock slew at TT
     - 35.5 ps
     - 29.3 ps
   * - Static IR drop
     - 2.56%
     - 2.57% (18.0 mV)
   * - Power at TT
     - 143.9 mW
     - 126.9 mW (99.8 mW of it the macros)
   * - Cells synthesized and placed
     - 96,855 and 112,404
     - 61,487 and 72,387
   * - Hold cells, by name
     - 13,465
     - 9,364
   * - Wire length
     - 880,383 um
     - 492,181 um
   * - Mutants
     - 90%, 100% in control
     - 93.3%, 100% in control

4 Own checks
============

``make own-checks`` on this build: the four-state reset check passes, the
SLVT share is 4.44% of 72,387 cells (9.42% synthesized), and every one of the
16 chains shifts end to end in 81 s. The port-register clock check fails its
30 ps skew budget for two interfaces, and the floorplan check's corner
density stays open; both are listed in ``signoff/pending``:

.. code-block:: text

   port_clocks core_clk slow registers 8809 insertion_mean_ps 310.9 insertion_max_ps 348.6 skew_ps 81.5
   port_clocks dma slow registers 261 insertion_mean_ps 319.1 offset_ps 31.3 limit_ps 46.9 skew_ps 33.3 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 302.8 offset_ps 21.8 limit_ps 46.9 skew_ps 30.5 budget_ps 30 fail

5 Hold margin
=============

Hold repair in the flow aims 20 ps past zero. The ECO's reading of the routed
block before its repair put the fast corner's worst functional hold at
+11.6 ps, so the extracted figure came out about 8 ps below the flow's
estimate. That difference, not the 20 ps, is what the flow's margin must
cover once the ECO repairs the rest on extracted parasitics; a margin of
10 ps would let hold repair insert fewer of the 9,364 hold cells. It was not
changed in this run and has not been tried.

6 Not done
==========

The hand-off views were built and the base's LEF and pin table committed.
The layout was not repeated from a clean checkout.
