.. =============================================================================
.. 17_release_rebuild.rst  Release 1.0 rebuilt by one clean make signoff
.. =============================================================================

#####################################################
Run 17: release 1.0 rebuilt by one clean make signoff
#####################################################

``make signoff SIGNOFF_FLAGS=--record`` ran once, unattended, in a fresh
clone of commit 44292cb (tag ``v1.0``) with an empty build folder. The clone
stood beside the development checkout, so the sign-off command compared the
locked limits. The run started at 05:53 and ended at 10:21, 4 h 28 min later, with exit status 0, with no
step done by hand and nothing pulled into the clone. Placement, the tree and
the global route ran at 8 threads, detailed routing and the ECO stage at 12,
the base's sign-off at 3 jobs beside the final revision's layout and the
final revision's at 8.

Every stage database up to the tree had the same hash as run 16's
(``4_1_cts`` ``95936f6ffb5d441a36ef`` in the base). From the global route
on the hashes differ, as the databases hold the build folder's path, but
the logs are the same line for line apart from paths and times, and so are
the ECO stages' tables, the abstracts, the pin tables and the figures.

1 Base revision
===============

The base was laid out to its hand-off views in 1 h 51 min, by 07:44. Detailed routing
converged to 0 violations in 41 minutes (26.2 GB at the peak), and the ECO
stage repaired on extracted parasitics as in run 16:

.. code-block:: text

   eco: setup ps              -3.9      11.2
   eco: hold fast ps          11.4      11.4
   eco: slew ns              0.308     0.256
   eco: cells added                       21

Its routing converged to 0 violations in 37 minutes. The built abstract and
pin table equal the committed ones. The sign-off command judged the base in
35 minutes at 3 jobs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 684 s
   PASS  clocks       24 of 24 items passed, 1499 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures written equal the committed ones, so ``runs/signoff.csv`` was
left unchanged, and all 112 figures of the report equal run 16's. The
routed block holds 72,391 cells, 9,368 of them hold cells. The project's own checks gave the results of run 16: the
four-state reset check with no unknown sample, SLVT 4.44% of 72,391 cells
(9.42% of 61,487 synthesized), all 16 chains shifting, and two listed
misses:

.. code-block:: text

   port_clocks dma slow registers 261 insertion_mean_ps 318.4 offset_ps 28.8 limit_ps 46.9 skew_ps 31.7 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 303.4 offset_ps 21.5 limit_ps 46.9 skew_ps 30.5 budget_ps 30 fail
   port_clocks verdict open 2 (listed in signoff/pending)
   OPEN  region_density     corner 57.3%, west_arm 32.4%, south_arm 26.7%, notch_corner 47.0%; limit 50.0% (listed in signoff/pending)

2 Final revision
================

The final revision was synthesized from 07:38, once the base's routed
database existed, and laid out to its hand-off views by 10:01 in the base's
outline, pins and macros. Detailed routing converged to 0 violations in 48
minutes (27.1 GB). Its ECO stage met RSZ-0074 on the same net as in run 16,
and the flow repeated the repair in a new session from the placement's
estimate, with the incremental global route started first, as commit
f3b752f made it:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_066428_/Y' and net '_013306_' at grid (198645, 74385): found route to 2 pins, expected 3
   eco: setup ps               9.4      19.6
   eco: hold fast ps           6.1      11.6
   eco: slew ns              0.318     0.265
   eco: cells added                       32

Every net got a global route, and the ECO's routing converged to 0
violations in 57 minutes, slower than run 16's 43 because the base's
release run shared the machine. The built abstract and pin table equal the
committed ones. The sign-off command judged the final revision in 19
minutes at 8 jobs:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 149 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wds_int4: 30 passed; not applicable: antenna, levels, faults, record

All 120 figures of the report equal run 16's, and the routed block holds
76,907 cells, 9,988 of them hold cells. ``make int4-own-checks`` gave SLVT
4.35% of 76,907 cells (9.30% of 65,553 synthesized), all 16 chains
shifting, utilization 46.21%, and the two listed misses:

.. code-block:: text

   port_clocks dma slow registers 261 insertion_mean_ps 319.4 offset_ps 32.7 limit_ps 46.9 skew_ps 32.2 budget_ps 30 fail
   port_clocks dma fast registers 261 insertion_mean_ps 191.7 offset_ps 34.3 limit_ps 46.9 skew_ps 31.8 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 300.5 offset_ps 22.7 limit_ps 46.9 skew_ps 30.4 budget_ps 30 fail
   port_clocks verdict open 3 (listed in signoff/pending)
   OPEN  region_density     corner 57.6%, west_arm 35.8%, south_arm 33.3%, notch_corner 50.2%; limit 50.0% (listed in signoff/pending)

The make ended with exit status 0: each revision's verdict passed, and its
own checks passed with their listed misses open. The picture of the final
revision's GDS (``runs/final_routed.png``) is the same image as run 16's.

3 Release runs
==============

With the clone's tree unchanged at 44292cb, ``signoff run --release`` ran
on each revision there, over this run's build. The base's ran from 08:51 to
09:34 at 3 jobs, beside the final revision's layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wds: 30 passed; not applicable: frozen, antenna, levels, faults

The final revision's ran from 10:27 to 10:43 at 12 jobs:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 231 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wds_int4: 31 passed; not applicable: antenna, levels, faults

4 Figures
=========

The figures of both revisions are those of run 16, which the README gives:
setup at SS +5.2 ps (base) and +11.5 ps (final), hold +11.0 and +11.8 ps at
FF, data slew 0.296 and 0.298 ns, register skew 80.6 and 69.8 ps, IR drop
2.57% and 2.60%, wire length 492,165 and 528,279 um, 72,391 and 76,907
placed cells with 9,368 and 9,988 hold cells.

5 Not done
==========

The project's own checks keep three listed misses (region density,
port-register skew and the check order of finding E2), so the block is not
signed off by the project's own bar. The hold margin of run 18 and the
port-register clock change of run 19 are not in this build.
