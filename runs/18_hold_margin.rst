.. =============================================================================
.. 18_hold_margin.rst  Hold repair margin of 10 ps, judged at global route
.. =============================================================================

#################################################
Run 18: hold repair margin of 10 ps at global route
#################################################

The flow repairs hold with a margin of 20 ps (``HOLD_SLACK_MARGIN``), set in
runs 07 to 09, when routed parasitics left hold 13 ps worse than the global
route's estimate. This run measures what a margin of 10 ps saves and what it
leaves to the ECO stage. It is an experiment: nothing of it was taken into
the flow, and neither revision was laid out with it.

The clock tree stage and the global route of the base revision were run
again from run 16's detailed placement (``3_place.odb``, which run 17
rebuilt with the same database hash), in a build folder of their own, with
``HOLD_SLACK_MARGIN=10`` on the command line and the flow of commit 44292cb
otherwise. Both stages ran at 6 threads beside run 17. The figures of run 16
come from its logs and databases.

1 The difference between estimate and extraction
================================================

In run 16's base, hold repair at the global route left the worst functional
hold endpoint at FF at 19.1 ps on the global route's estimate, and seven
endpoints under 20 ps. The ECO stage read 11.4 ps on the extracted
parasitics of the routed block, and the sign-off command 11.0 ps. The
difference between the estimate and the extraction is thus about 8 ps at
the worst endpoint, and between the ECO stage's extraction and sign-off's
0.4 ps. The histogram and the hold-cell counts at the global route come from
``flow/hold_histogram.tcl`` (``make flow-hold-histogram``), run on both
databases; the counts after the tree from the same count on the tree's
database.

2 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Margin 20 ps (run 16)
     - Margin 10 ps (this run)
   * - Hold endpoints found after the tree
     - 9,182
     - 5,795
   * - Hold cells after the tree, by name
     - 9,269
     - 6,135
   * - Area added by hold repair after the tree
     - +4.5%
     - +2.9%
   * - Standard cells after the tree
     - 72,218
     - 69,084
   * - Setup at the global route, before its repair
     - -0.3 ps (131 endpoints under the 25 ps margin)
     - +6.4 ps (96 endpoints)
   * - Hold endpoints repaired at the global route
     - 112 (93 buffers)
     - 250 (213 buffers)
   * - Global route overflow, wire length
     - 0, 614,602 um
     - 0, 606,111 um
   * - Standard cells and hold cells after the global route
     - 72,370 and 9,366
     - 69,352 and 6,348
   * - Worst FF hold on the estimate after the global route
     - 19.1 ps
     - 9.4 ps
   * - FF hold endpoints on the estimate under 12, 15, 18 and 20 ps
     - 0, 0, 0, 7
     - 372; 1,194; 2,745; 3,437

.. code-block:: text

   [INFO RSZ-0046] Found 5795 endpoints with hold violations.
       final |     251 |    4509 |            0 |    +2.9% |  10.000 |   0.000 | aligner.g_bank[1].g_entry[1].data[242]$_DFF_P_/SI
   hold_histogram: 5_1_grt.odb cells 69352 hold_cells 6348
   hold_histogram: 5_1_grt.odb worst FF hold 9.4 ps
   hold_histogram: 5_1_grt.odb FF hold endpoints under 12 ps: 372
   hold_histogram: 5_1_grt.odb FF hold endpoints under 18 ps: 2745
   hold_histogram: 5_1_grt.odb FF hold endpoints under 20 ps: 3437

3 Reading
=========

A margin of 10 ps saves about 3,000 hold cells (4% of the placed cells) and
leaves setup 6.7 ps better at the global route, with no overflow. With the
8 ps difference of section 1, an endpoint that the estimate puts under about
18 ps comes out of detailed routing under the ECO stage's own hold margin of
10 ps: about 2,700 endpoints here, against none in run 16. The ECO stage
would then repair them on extracted parasitics, adding much of the saving
back and routing thousands of nets again, the stage's slowest part (45
minutes for 40 nets in run 16, most of it the router's first passes).

The two margins therefore go together: the flow's margin covers the
difference between estimate and extraction, and the ECO's covers the 0.4 ps
between its extraction and sign-off's, on top of the 8 ps of hold
uncertainty that the constraints already hold. The measured differences
give 10 ps in the flow (8 ps and 2 ps of guard) and about 2 ps in the ECO
stage. Neither is in the flow: they change the layout of both revisions,
which then need a new routed database, abstract and clean ``make signoff``
(about five hours), and sign-off's hold at FF would come out near +2 ps
instead of +11 ps. The change is open.
