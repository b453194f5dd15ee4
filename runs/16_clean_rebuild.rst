.. =============================================================================
.. 16_clean_rebuild.rst  Both revisions rebuilt by make signoff
.. =============================================================================

############################################
Run 16: both revisions rebuilt by make signoff
############################################

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3b96441 with an empty build folder. It started at 22:48. The base revision was judged at 01:49, the final
revision, after a repeated ECO stage (section 3), at 05:16. Both revisions were built to GDS with their ECO stages, handed
off, judged by the sign-off command and checked by the project's own checks.
The base revision's sign-off ran as a second job while the final revision
was laid out. Placement, the tree and the global route ran at 8 threads,
detailed routing and the ECO stage at 12.

At 23:32, before either ECO stage had started, commit c885545 was pulled
into the clone. It changes only the ECO stage (``flow/eco.tcl`` prints its
parasitic source and can take the placement's estimate; ``flow/flow.mk``
repeats the repair from that estimate when RSZ-0074 stops it). Every file
that the run read before then is the same in both commits. The base
revision's ECO used the recipe of 3b96441, which is c885545's without the
repeat, and did not need it.

1 Why the ECO stage changed
===========================

The final revision's ECO stage had never run. Tried on run 15's routed
database while this run placed the base, its repair stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_066428_/Y' and net '_013306_' at grid (198645, 74385): found route to 2 pins, expected 3

The stored global route of that net does not reach one of its three pin
cells, and the repair estimates every net it changes from those routes. It
had already changed a few nets when it stopped, so the same session could
not go on: reading the extracted parasitics again flagged pins no longer on
their nets, and a repair on the placement's estimate in that session took
setup from +10.8 to -43.2 ps. Routing the block globally again in the
session routed only the 40 changed nets and stopped on another net. A new
session with the placement as the estimate's source repaired run 15's
database cleanly:

.. code-block:: text

   eco: setup ps              10.8      19.1
   eco: hold fast ps           0.9      12.1
   eco: slew ns              0.314     0.276
   eco: cells added                       31

The flow now repeats the repair that way when RSZ-0074 stops it. The base
keeps the global route's estimate.

2 Base revision
===============

The base was synthesized, placed and routed in 2 h 16 min, of which
detailed routing took 51 min (26.8 GB at the peak) and the ECO's routing
45 min. The global route had no overflow (614,602 um). Detailed routing
converged to 0 violations. The ECO stage repaired on extracted parasitics
at three corners with the global route's estimate for the nets it changed:

.. code-block:: text

   eco: setup ps              -3.9      11.2
   eco: hold slow ps          32.9      32.9
   eco: hold typical ps       23.7      21.3
   eco: hold fast ps          11.4      11.4
   eco: slew ns              0.308     0.256
   eco: cells added                       21
   eco: cells resized                      2

Its routing converged to 0 violations. The sign-off command judged the
routed database in the three modes:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 651 s
   PASS  drc          3 of 3 items passed, 2159 s
   SIGNOFF FAIL wds (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every check passed but ``rebuilt``. The committed LEF abstract was run 14's,
and a new routing moves the obstructions. The pin table was the same. The
abstract of this run was committed (8159db6), the recorded figures as well
(f151ec4), and the base was judged again with ``--release`` on /work's
checkout at f151ec4, where the locked limits are compared (section 4).

The following table gives the base's figures against run 14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14
     - Run 16
   * - Setup at SS, func (TT, FF)
     - +5.5 ps (+191, +270)
     - +5.2 ps (+188.5, +267.1)
   * - Hold, worst mode and corner
     - +8.1 ps (shift, SS)
     - +11.0 ps (FF, every mode)
   * - Hold at SS and TT
     - --
     - +30.5 ps and +20.1 ps
   * - Worst data slew
     - 0.302 ns
     - 0.296 ns (FF), none over 0.32 ns
   * - Register skew at SS (sign-off)
     - 81.5 ps
     - 80.6 ps
   * - Port skew (sign-off, worst mode)
     - 38.7 ps
     - 39.2 ps (func at SS 28.8 ps)
   * - Clock slew at TT
     - 29.3 ps
     - 29.5 ps
   * - Static IR drop
     - 2.57% (18.0 mV)
     - 2.57% (17.96 mV)
   * - Power at TT
     - 126.9 mW
     - 126.9 mW (99.8 mW of it the macros)
   * - Cells synthesized and placed
     - 61,487 and 72,387
     - 61,487 and 72,391
   * - Hold cells, by name
     - 9,364
     - 9,368
   * - Wire length
     - 492,181 um
     - 492,165 um
   * - Mutants, coverage
     - 93.3%, 100% in control; 99.74%, 99.65%
     - the same

The project's own checks on the base (``make own-checks``): the four-state
reset check passes with no unknown sample, SLVT is 4.44% of 72,391 cells
(9.42% of 61,487 synthesized), and all 16 chains shift. The floorplan check
passes but for the corner's density, which stays open and listed. The
port-register check fails its 30 ps skew budget as in run 14, and is
listed:

.. code-block:: text

   port_clocks core_clk slow registers 8809 insertion_mean_ps 311.1 insertion_max_ps 348.2 skew_ps 80.6 budget_ps 300
   port_clocks dma slow registers 261 insertion_mean_ps 318.4 offset_ps 28.8 limit_ps 46.9 skew_ps 31.7 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 303.4 offset_ps 21.5 limit_ps 46.9 skew_ps 30.5 budget_ps 30 fail
   OPEN  region_density     corner 57.3%, west_arm 32.4%, south_arm 26.7%, notch_corner 47.0%; limit 50.0% (listed in signoff/pending)

3 Final revision
================

The final revision was laid out from 01:04, beside the base's hand-off and
sign-off, in the base's outline, pins and macros (``frozen_floorplan: 908
pins, 12 macros``). The global route had no overflow (658,356 um), and
detailed routing converged to 0 violations in 53 minutes (27.6 GB). Its ECO
stage met RSZ-0074 on the same net as run 15's database and repeated the
repair from the placement's estimate:

.. code-block:: text

   eco: setup ps               9.4      19.6
   eco: hold fast ps           6.1      11.6
   eco: slew ns              0.318     0.265
   eco: cells added                       32

The ECO's routing converged to 0 violations, but the sign-off command found
three nets open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 263 s
           fail SS: 3 of 77576 loaded nets have no or partial parasitics (unrouted or open?): net21757, net21763, net21771
   FAIL  lvs          6 of 7 items passed, 296 s
           fail opens: 3 of 77605 nets open: net21757 (_071521_/A2 on M1 at 159.867 8.757 um does not reach _071484_/B), ...

The three nets are the outputs of wire buffers that repair_design inserted.
On the placement's estimate nothing routed them globally, since the
incremental global route started only after repair, and the router left
nets without guides unrouted. The run was stopped at 03:50, during the
final revision's sign-off. Commit f3b752f starts the incremental global
route before repair on that path and stops the stage if any net of two pins
or more has no guide; that check fails on this run's repaired database
(``eco: 3 nets have no global route: net21757 net21763 net21771``) and
passes on the mended repair, which gave the same figures as above.

The final revision was then built again from its ECO stage in the same
clone, with f3b752f taken in (``make signoff-final``). Every earlier stage
was kept: ``flow/eco.tcl`` was recorded as unchanged for the base, whose
ECO takes the global route's path, which the change leaves as it was, and
the final revision's ECO outputs were removed so that the stage ran again.
The second make streamed the base's GDS again from the same DEF. The
repair gave the figures above, every net got its guide, and the ECO's
routing converged to 0 violations in 43 minutes. The hand-off views were
written at 04:56. The make was stopped as the sign-off began, because the
committed LEF abstract was from the first ECO and the development checkout
compares the locked limits. The new abstract was committed (5709dbd),
``make int4-src`` wrote the patched copy again with the error and
queued-tile bench, and the final revision was judged there with
``--record`` in 13 minutes at 12 jobs:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS wds_int4: 30 passed; not applicable: antenna, levels, faults, record

The following table gives the final revision's figures against run 15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15 (no ECO stage)
     - Run 16
   * - Setup at SS, func (TT, FF)
     - +10.8 ps (+173, +256)
     - +11.5 ps (+175.5, +257.3)
   * - Hold, worst mode and corner
     - +1.4 ps
     - +11.8 ps (FF, every mode); SS +24.4, TT +16.5
   * - Worst data slew
     - 0.314 ns
     - 0.298 ns (SS), none over
   * - Register skew at SS (sign-off)
     - 68.1 ps
     - 69.8 ps
   * - Port skew (sign-off, worst mode)
     - 33.8 ps
     - 34.6 ps (func at SS 32.7 ps)
   * - Clock slew at TT
     - 30.6 ps
     - 30.6 ps
   * - Static IR drop
     - 2.60% (18.2 mV) at 130.0 mW
     - 2.60% (18.17 mV) at 130.0 mW
   * - Cells synthesized and placed
     - 65,553 and 76,870
     - 65,553 and 76,907
   * - Hold cells, by name
     - 9,979
     - 9,988
   * - Wire length
     - 528,376 um
     - 528,279 um
   * - Mutants, coverage
     - 93.3%, 95% in control; 99.76%, 99.66%
     - the same, with the error and queued-tile bench counted

``make int4-own-checks`` on the development checkout, where the
port-register check now reads its pending row (605d4a6): SLVT 4.35% of
76,907 cells (9.30% synthesized), all 16 chains shift, utilization 46.21%,
and two listed misses:

.. code-block:: text

   port_clocks dma slow registers 261 insertion_mean_ps 319.4 offset_ps 32.7 limit_ps 46.9 skew_ps 32.2 budget_ps 30 fail
   port_clocks dma fast registers 261 insertion_mean_ps 191.7 offset_ps 34.3 limit_ps 46.9 skew_ps 31.8 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 300.5 offset_ps 22.7 limit_ps 46.9 skew_ps 30.4 budget_ps 30 fail
   port_clocks verdict open 3 (listed in signoff/pending)
   OPEN  region_density     corner 57.6%, west_arm 35.8%, south_arm 33.3%, notch_corner 50.2%; limit 50.0% (listed in signoff/pending)

4 Release runs
==============

``signoff run signoff/wds.toml --release`` ran on the development checkout
at f151ec4 (base LEF of this run and the recorded figures committed), where
the locked limits are compared, over run 16's build in 44 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wds: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/wds_int4.toml --release`` ran on the same checkout at
02774c5, after the final revision's figures were recorded, in 11 minutes at
12 jobs:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 179 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wds_int4: 31 passed; not applicable: antenna, levels, faults

5 Not done
==========

The final revision's figures come from its repeated ECO stage in this
run's build, not from a second clean ``make signoff`` at f3b752f, which
would take about four hours. The clean make's own verdicts were FAIL on
``rebuilt`` for the base (the committed abstract was run 14's) and, for the
final revision, the three open nets; both verdicts of record come from the
sign-off command on the development checkout. The project's own checks keep
three listed misses (region density, port-register skew, and the check
order of finding E2), so the block is not signed off by the project's own
bar. The base's own checks ran with the port-register script of 3b96441,
which fails on a listed miss, so that make target failed; the script now
reads its pending row (605d4a6).
