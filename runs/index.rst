.. =============================================================================
.. index.rst  Table of implementation runs
.. =============================================================================

####
Runs
####

Each run below was made at 8 threads with the flow's fixed seed, and
detailed routing at 12. Slack is at SS with 5% OCV and 30 ps setup
uncertainty: up to run 05 with ideal clocks and placement parasitics, then
with the built tree and the parasitics of the stage (placement, global
route, extraction). Hold is at FF. Register skew is the spread of clock arrival over the core_clk
registers at SS, and hold cells are the cells that hold repair inserted,
counted by name. A dash marks a figure that the run did not reach or did not
record. The record of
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
     - Register skew (ps)
     - Hold cells
   * - :doc:`01 <01_first_synthesis>`
     - before the first commit
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 11,205 (96,171 cells)
     - --
     - --
   * - :doc:`02 <02_trial_placement>`
     - between eb54b0f and 5513967
     - detailed placement
     - -76.2 (global), -121.3 (detailed, earlier copy)
     - -18.1
     - -2.4
     - --
     - --
     - 12,586 (scan netlist)
     - --
     - --
   * - :doc:`03 <03_placement_descriptor_register>`
     - 229bfaf
     - detailed placement
     - -44.9 (global), -48.5 (detailed)
     - -1.35
     - --
     - --
     - --
     - 12,376 (scan netlist, 94,372 cells)
     - --
     - --
   * - :doc:`04 <04_placement_two_groups>`
     - e881f99
     - detailed placement
     - -1.5 (global), -4.2 (detailed)
     - -0.014
     - --
     - --
     - --
     - 12,650 (scan netlist, 96,867 cells)
     - --
     - --
   * - :doc:`05 <05_placement_rederived_outline>`
     - e881f99
     - detailed placement
     - -35.7 (global), -40.2 (detailed)
     - -0.43
     - -- (14 endpoints before the tree)
     - --
     - --
     - 12,650 (scan netlist, 96,867 cells)
     - --
     - --
   * - :doc:`06 <06_clock_tree>`
     - e881f99
     - clock tree
     - -10.5 (placed), +0.1 (after the tree's repair)
     - -0.07 (placed)
     - met (8,371 hold cells)
     - --
     - --
     - 12,869 (placed)
     - --
     - 8,371
   * - :doc:`07 <07_global_route>`
     - e881f99
     - global route
     - -52.4
     - -0.28
     - -2.5
     - 0
     - --
     - 14,444
     - --
     - --
   * - :doc:`08 <08_detailed_route>`
     - e881f99
     - detailed route, GDS (ECO not converged)
     - -67.4
     - -3.52
     - -11.2
     - 0
     - 0 (router)
     - 14,444
     - --
     - --
   * - :doc:`09 <09_first_signoff>`
     - e881f99 (frozen)
     - full sign-off of run 08
     - -67.4
     - -3.60
     - -10.4 (func), -27.4 (test modes)
     - 0
     - 0 beyond stock (drc)
     - 14,258 (sign-off's count)
     - --
     - 9,865
   * - :doc:`10 <10_second_pass_global_route>`
     - e881f99 (frozen), flow 8b2e67b
     - global route
     - +9.8 (flow), -1.8 (sign-off constraints)
     - 0 (flow), -0.002 (sign-off constraints)
     - +6.4 (flow), +7.5 (sign-off constraints)
     - 0
     - --
     - 14,850
     - --
     - --
   * - :doc:`11 <11_clean_signoff>`
     - e881f99 (frozen), flow ca5ec40
     - ``make signoff`` from a clean checkout, to GDS and full sign-off
     - -41.1
     - -0.68
     - -3.0 (func), -12.6 (test modes)
     - 0
     - 0 beyond stock (drc)
     - 14,681 (sign-off's count)
     - 151
     - 13,465
   * - :doc:`12 <12_eco>`
     - e881f99 (frozen), flow of this record
     - ECO on run 11's database, routed, GDS and full sign-off (first attempt stopped at the placement check)
     - -17.7
     - -0.11
     - -41.9 at SS (new, 1 endpoint), -16.6 at FF
     - --
     - 0 beyond stock (drc)
     - 14,688 (sign-off's count)
     - --
     - --
   * - :doc:`13 <13_two_lanes>`
     - 2a8291f (frozen, two lanes), flow 16f67d5
     - global route (placement attempts, first floorplan stopped at global route)
     - 0.0 (global route, after repair)
     - 0
     - met (20 ps margin)
     - 0 (first floorplan: did not converge)
     - --
     - 8,147 (scan netlist, 61,499 cells)
     - 94.2 (global route)
     - --
   * - :doc:`14 <14_eco_signoff>`
     - 2a8291f (frozen), flow 3997cf7
     - detailed route, ECO, GDS, full sign-off
     - +5.5
     - 0
     - +12.2 (func), +8.1 (test modes)
     - 0
     - 0 beyond stock (drc)
     - 9,510 (sign-off's count, 72,387 cells)
     - 81.5
     - 9,364
   * - :doc:`15 <15_final_revision>`
     - final revision (eco/int4 on 2a8291f), flow 3997cf7
     - detailed route, GDS, full sign-off (ECO stage not run)
     - +10.8
     - 0
     - +7.2 (func), +1.4 (worst)
     - 0
     - 0 beyond stock (drc)
     - 65,553 cells synthesized, 76,870 placed
     - 68.1
     - 9,979
   * - :doc:`16 <16_clean_rebuild>`
     - 2a8291f (frozen) and its final revision, flow 3b96441 with c885545 and f3b752f
     - both revisions from a clean checkout by make signoff: detailed route, ECO (the final revision's twice), GDS, hand-off, full sign-off
     - +5.2 (base), +11.5 (final)
     - 0
     - +11.0 (base), +11.8 (final), FF, every mode
     - 0
     - 0 beyond stock (drc)
     - 9,510 (base, 72,391 cells); final 76,907 cells
     - 80.6 (base), 69.8 (final)
     - 9,368 (base), 9,988 (final)
   * - :doc:`17 <17_release_rebuild>`
     - 2a8291f (frozen) and its final revision, release 1.0 (44292cb)
     - both revisions from a clean checkout by one unattended make signoff: detailed route, ECO, GDS, hand-off, full sign-off, then release runs
     - +5.2 (base), +11.5 (final)
     - 0
     - +11.0 (base), +11.8 (final), FF, every mode
     - 0
     - 0 beyond stock (drc)
     - 9,510 (base, 72,391 cells); final 76,907 cells
     - 80.6 (base), 69.8 (final)
     - 9,368 (base), 9,988 (final)
   * - :doc:`18 <18_hold_margin>`
     - 2a8291f (frozen), flow 44292cb with a hold margin of 10 ps
     - clock tree and global route from run 16's placement, at 6 threads (an experiment)
     - +6.4 (global route, before its repair)
     - --
     - +9.4 (estimate, after repair at 10 ps)
     - 0
     - --
     - 69,352 cells at the global route
     - --
     - 6,348 (9,366 in run 16 at the same stage)
   * - :doc:`19 <19_port_register_clocks>`
     - 2a8291f (frozen), flow 44292cb with the patch of run 19
     - clock tree and global route from run 16's placement, at 3 threads (an experiment)
     - +25.0 (global route)
     - --
     - +19.8 (estimate)
     - 0
     - --
     - --
     - 94.2 (global route; run 16 94.2 there)
     - 9,378 (9,366 in run 16 at the same stage)
   * - :doc:`20 <20_base_refrozen>`
     - 2fc4678 (frozen again), base revision; flow 0ae93b9 (part A), 9e8c58f (part B), part C an experiment
     - A: final report; B: detailed route, ECO, GDS, hand-off, full sign-off (SIGNOFF FAIL, setup); C: ECO and final report again
     - A: -9.5; B: -1.2; C: -15.9
     - B: -0.0016
     - B: +2.2, FF, every mode
     - 0
     - 0 beyond stock (drc, B)
     - 9,161 (B, 68,942 cells)
     - A: 50.3; B: 50.8
     - A: 6,184; B: 6,188
   * - :doc:`21 <21_base_two_eco_rounds>`
     - 2fc4678 (frozen again), base revision; flow f50f7a4 (part A), 7647c74 (part B)
     - A: first ECO round (stopped in the second, EST-0104); B: both ECO rounds, GDS, hand-off, full sign-off (SIGNOFF PASS)
     - B: +5.2
     - B: 0
     - B: +3.7, FF, every mode
     - 0
     - 0 beyond stock (drc, B)
     - 9,164 (B, 68,956 cells)
     - B: 51.3
     - B: 6,197
   * - :doc:`22 <22_clean_signoff>`
     - 2fc4678 (frozen again), both revisions; flow d8348d3, clean checkout
     - both ECO rounds (final revision: second round not needed), GDS, hand-off, full sign-off (SIGNOFF PASS, both)
     - base +5.2; final +11.2
     - 0
     - base +3.7, final +1.35, FF, every mode
     - 0
     - 0 beyond stock (drc)
     - base 9,164 (68,956 cells); final 9,743 (73,407 cells)
     - base 51.3; final 69.6
     - base 6,197; final 6,460
   * - :doc:`23 <23_reset_read_abstract>`
     - 76bf7b3 (frozen again: register port after a reset), both revisions, clean checkout; final revision's second ECO round onward in a second session on the same build
     - both ECO rounds, GDS, hand-off, full sign-off (SIGNOFF PASS, both), release 1.2 (signoff run --release at 624ae17); final revision's read port registers 30.4 ps against the plan's 30 (listed)
     - base +18.6; final +10.0
     - 0
     - base +1.31, final +3.66, FF, every mode
     - 0
     - 0 beyond stock (drc)
     - base 9,314 (70,547 cells); final 9,711 (73,385 cells)
     - base 88.3; final 64.1
     - base 6,684; final 6,360
