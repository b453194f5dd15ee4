.. =============================================================================
.. 22_clean_signoff.rst  One clean make signoff of both revisions
.. =============================================================================

###############################################
Run 22: one clean make signoff, both revisions
###############################################

Run 21 signed off the base revision on the RTL frozen again (commit
2fc4678), but from a make that had rebuilt from the ECO stage in a clone
whose first make stopped there. This run repeats the whole build from a
clean checkout, with no change to the flow.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS_BESIDE=8`` was started in
a fresh clone of commit d8348d3 with an empty build folder. Commits after
7647c74, the flow of run 21's part B, change only documents and run records,
so the build is the same as part B's. The make built the base revision to
GDS with both ECO rounds, handed it off and judged it, and then laid out the
final revision from the base's routed database.

1 Base revision
===============

Every stage printed run 21's figures. The first ECO round read the routed
block as in runs 20 and 21, and the second round found the first round's
result at sign-off's figures:

.. code-block:: text

   eco: before    setup     0.5 ps  hold slow    3.3 typical   -4.3 fast  -10.5 ps  slew 0.323 ns  misses 0 setup, 163 hold, 16 slew
   eco: legalized setup    10.9 ps  hold slow   10.8 typical    9.1 fast    5.0 ps  slew 0.255 ns  misses 0 setup, 0 hold, 0 slew
   eco: before    setup    -1.2 ps  hold slow   10.0 typical    7.1 fast    2.2 ps  slew 0.296 ns  misses 2 setup, 0 hold, 0 slew
   eco: legalized setup    11.8 ps  hold slow   10.0 typical    7.1 fast    5.1 ps  slew 0.256 ns  misses 0 setup, 0 hold, 0 slew

   PASS  slack        54 of 54 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1023 s
   SIGNOFF PASS wds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The routed database before the final stage (``5_route.odb``) and the final
DEF are byte for byte those of run 21's part B, and every sign-off figure is
equal. ``--record`` therefore left ``runs/signoff.csv``'s base rows as they
were. The project's own checks passed (four-state reset, SLVT share 5.02%
routed and 9.83% synthesized, scan shift through all 16 chains, port-register clocks, and the
floorplan check's utilization, keep-outs, pin sides, macros and chains),
except the region density, which stays listed in ``signoff/pending``.

Detailed routing took 47 min at 12 threads, against 34 min in run 21,
because a second layout job shared the machine for its first 25 min. That
job was ended by the out-of-memory killer during its own route, and this
run's results are not affected, since the router repeats itself at a fixed
thread count.

The following table gives the base revision's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 21, part B (7647c74)
     - Run 22 (d8348d3, clean)
   * - Setup at SS (TT, FF)
     - +5.2 ps (+215.5, +282.9)
     - +5.2 ps (+215.5, +282.9)
   * - Hold, worst of every mode (FF, SS, TT)
     - +3.7 ps (+3.7, +11.0, +9.5)
     - +3.7 ps (+3.7, +11.0, +9.5)
   * - Port skew from the mean arrival (sign-off)
     - 25.5 ps
     - 25.5 ps
   * - DMA and array read port registers at SS
     - 21.9 and 23.2 ps
     - 21.9 and 23.2 ps
   * - Register skew at SS
     - 51.3 ps
     - 51.3 ps
   * - Clock slew at TT, data slew
     - 27.1 ps, 0.268 ns
     - 27.1 ps, 0.268 ns
   * - Cells placed, hold cells
     - 68,956, 6,197
     - 68,956, 6,197
   * - Wire length, router violations
     - 489,159 um, 0
     - 489,159 um, 0
   * - IR drop (estimate), power
     - 2.58%, 126.5 mW
     - 2.58%, 126.5 mW
   * - Verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**

2 Final revision
================

The final revision's layout started once the base's final stage had ended
(01:16) and took the base's outline, pins and macros from its routed
database. Detailed routing took 46 min (peak 25.5 GB). The first ECO round
found no miss and repaired the hold at FF to its margin with 39 cells; its
route took 48 min. The second round read the first round's routed result
at sign-off's figures, found no miss and kept it, so its route was left
out:

.. code-block:: text

   eco: before    setup    11.9 ps  hold slow    9.6 typical    7.2 fast    1.5 ps  slew 0.319 ns  misses 0 setup, 0 hold, 0 slew
   eco: legalized setup    11.9 ps  hold slow    9.6 typical    9.1 fast    5.2 ps  slew 0.256 ns  misses 0 setup, 0 hold, 0 slew
   eco: before    setup    11.2 ps  hold slow   10.8 typical    9.0 fast    1.4 ps  slew 0.279 ns  misses 0 setup, 0 hold, 0 slew
   flow: the first ECO round's result has no miss and is kept

   PASS  frozen       3 of 3 items passed, 189 s
   PASS  slack        54 of 54 items passed, 301 s
   SIGNOFF PASS wds_int4: 30 passed; not applicable: antenna, levels, faults, record

The ``frozen`` check found the outline and every pin equal to the base
revision's, and the built abstracts and pin tables of both revisions equal
the committed ones. The final revision's own checks passed (SLVT 4.62%
routed and 9.19% synthesized, scan shift through all 16 chains, port-register
clocks, utilization 46.19%), except the region density, listed in
``signoff/pending`` (corner 57.6%). ``--record`` wrote the final revision's
rows of ``runs/signoff.csv``.

The worst hold is +1.35 ps at FF, in every mode. The first round's repair
estimated +5.2 ps after legalization, and the routed result lost 3.8 ps of
it; the second round's first line read that figure correctly (+1.4 ps) but
the flow keeps a result with no miss, even where its hold lies under the
repair's 5 ps margin. This is listed below as a weakness of the flow.

The following table gives the final revision's figures beside release
1.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17 (release 1.0)
     - Run 22 (d8348d3, clean)
   * - Setup at SS (TT, FF)
     - +11.5 ps (+175.5, +257.3)
     - +11.2 ps (+214.1, +280.4)
   * - Hold, worst of every mode (FF, SS, TT)
     - +11.8 ps (+11.8, +24.4, +16.5)
     - +1.35 ps (+1.35, +11.1, +9.0)
   * - Port skew from the mean arrival (sign-off)
     - 34.6 ps
     - 38.5 ps
   * - DMA and array read port registers at SS (FF)
     - 32.2 and 30.4 ps
     - 24.7 and 23.4 ps (21.6 and 12.7)
   * - Register skew at SS
     - 69.8 ps
     - 69.6 ps
   * - Clock slew at TT, data slew
     - 30.6 ps, 0.298 ns
     - 34.6 ps, 0.279 ns
   * - Cells synthesized, placed, hold cells
     - 65,553, 76,907, 9,988
     - 65,443, 73,407, 6,460
   * - Wire length, router violations
     - 528,279 um, 0
     - 519,344 um, 0
   * - IR drop (estimate), power
     - 2.60%, 130.0 mW
     - 2.59%, 129.7 mW
   * - Bench: half fill (INT4), read and ingress latency, S3
     - 512 (512), 3, 11, 42
     - 512 (512), 3, 11, 42
   * - Mutants, coverage
     - 93.3% and 95%; 99.76% and 99.66%
     - 93.3% and 95%; 99.76% and 99.66%
   * - Verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**

The picture of the final revision's GDS is ``runs/22_final_routed.png``.

3 Release runs
==============

The run's record and documents were committed (240ab09) and pulled into the
clone, whose flow and RTL files stayed those of d8348d3. ``signoff run
--release`` then ran on each revision there, over this run's build, both at
once with 7 jobs each, from 04:05 to 04:24:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wds: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wds_int4: 31 passed; not applicable: antenna, levels, faults

Commit 240ab09 is tagged v1.1 (release 1.1).

4 Open
======

- Both revisions' SIGNOFF PASS stands, but the project's own bar keeps the
  region density open (corner 57.3% base, 57.6% final, against the plan's
  50%).
- The final revision's hold at FF is +1.35 ps. The second ECO round is left
  out where the first round's result has no miss, even with less hold than
  the repair's margin. A gate that also asks for that margin would have
  run the second round here.
- The register skew is 51.3 ps (base) and 69.6 ps (final) against the
  plan's 30 ps.
