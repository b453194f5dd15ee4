.. =============================================================================
.. 21_base_two_eco_rounds.rst  Base revision with a second ECO round
.. =============================================================================

#############################################
Run 21: base revision with a second ECO round
#############################################

Run 20 left the base revision on the RTL frozen again (commit 2fc4678) with
one miss: setup at SS of -1.2 ps on two endpoints of the offset loop. This
run adds a second ECO round to the flow.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS_BESIDE=8`` was started
in a fresh clone of commit f50f7a4 with an empty build folder (part A). It
built the base revision through the first ECO round and stopped in the
second round's repair with EST-0104. The cause was fixed in commit 7647c74,
and the same command was run again in the same clone at that commit (part
B). The stored hashes kept synthesis, placement, the tree, the global route
and detailed routing, and rebuilt both ECO rounds and everything after them,
since ``flow/eco.tcl`` had changed. Part B's verdict for the base revision
is SIGNOFF PASS. The same make then went on to lay out the final revision;
that layout was still running when this record was written, and its result
is not part of this run.

1 Cause of run 20's miss
========================

The failing path runs from ``aligner.issue_position[9]`` through the offset
loop's fan-out tree to lane 0's coarse register. One buffer on it,
``load_slew17234`` (BUFx24, 72 loads, 58 fF), was not in the routed
database before the ECO stage: the ECO stage's slew repair inserted it. The
ECO stage times the nets that it changes on their stored global routes, and
the net behind this buffer routed with 41.9 ps of wire delay and 134 ps of
slew at the far loads. Before the ECO stage the routed block had +0.5 ps of
setup; the ECO stage read +10.9 ps after its repair, and sign-off -1.2 ps.

A second ECO round on the first round's routed and extracted database starts
from the true figure, and its few changes leave little to estimate. Sizing
in place, the other change that run 20 proposed, would not reach a wire that
the first round built.

2 Changes
=========

Second ECO round (commit 8972a04)
   ``make flow-eco`` runs the same repair and route again on the first
   round's result (``5_4_eco.odb`` to ``5_6_eco2.odb``); the final stage
   reads the second round's result. The second round estimates the nets
   that it changes from the placement (commit 71fe624).

Extraction in a session of its own (commit f50f7a4)
   On run 20's routed database the second round stopped on its first
   repair with ``[ERROR EST-0104] inconsistent parasitics state``, with
   either estimate. Its input carried the first round's extraction:
   ``extract_parasitics`` had run in the repair session, which then wrote
   the database, and 69,471 of its nets were marked (``isRCgraph``,
   ``isWireOrdered``, ``isDisconnected``; 595,803 RC segments). Clearing
   the segments before repair (commit 5d1d91c), and in a scratch session
   the corner count and the ``isRCgraph`` marks too, left the error as it
   was. ``flow/eco_extract.tcl`` now extracts each round's input in a session
   that writes no database, and ``flow/eco.tcl`` reads its SPEF. Run on run
   20's routed database, the first round then printed the same lines as in
   run 20, to the last figure (before +0.5 ps, after +10.9 ps; hold 10.8,
   9.1 and 5.0 ps; 211 cells added, 5 resized), and wrote a database
   without the marks. This was not the cause of EST-0104, as part A showed.

Fillers removed before the estimate (commit 7647c74)
   In part A the second round stopped with EST-0104 again, on a database
   that had never held an extraction. ``flow/eco_route.tcl`` connects the
   fillers that it places to the supplies: the first round's routed
   database had 150,254 filler pins on VDD and VSS, where the flow's own
   routed database has 75,236 fillers with none connected. ``eco.tcl``
   removed the fillers after making its estimate, which marked the supply
   nets changed. With the fillers removed first, repair ran on that
   database with either estimate (a scratch session on part A's database
   and SPEF: ``repair_design done`` for both).

Second round only where needed (commit 5d1d91c)
   The second round's first line times the first round's result as
   sign-off does: on run 20's ECO result it read -1.2 ps of setup and
   10.0, 7.1 and 2.2 ps of hold, sign-off's figures. Where that line shows
   no setup, hold or slew miss, the first round's result is kept and the
   second round's route (about 45 minutes) is left out. The test on that
   line was run on run 20's line, which it rejects, and on one with no
   miss, which it accepts.

3 Results
=========

Part A's stages up to the first ECO round printed the same lines as run
20's: the tree steps' lines are equal, the global route's log differs only
in paths and times, and the first ECO round's lines are equal to the last
figure. The flow thus repeated itself from a clean checkout. Detailed routing took 34 min at 25.3
GB.

In part B the first round printed run 20's lines again. The second round
found the first round's result at sign-off's figures and repaired it with
14 cells and 5 resized cells, 44 nets routed again:

.. code-block:: text

   eco: before    setup    -1.2 ps  hold slow   10.0 typical    7.1 fast    2.2 ps  slew 0.296 ns  misses 2 setup, 0 hold, 0 slew
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   eco: setup     setup    11.8 ps  hold slow   10.0 typical    7.1 fast    2.2 ps  slew 0.256 ns  misses 0 setup, 0 hold, 0 slew
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: legalized setup    11.8 ps  hold slow   10.0 typical    7.1 fast    5.1 ps  slew 0.256 ns  misses 0 setup, 0 hold, 0 slew

   finish report_worst_slack
   worst slack max 5.21

   PASS  slack        54 of 54 items passed, 176 s
   SIGNOFF PASS wds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The second round's estimate was 6.6 ps better than sign-off on setup (12.1
ps in the first round) and 1.4 ps on hold at FF. Both rounds' routes took 36
and 35 min. The worst setup path is now ``issue_position[8]`` to lane 0's
coarse register bit 31 (+5.2 ps), and the worst hold a bank's write data at
FF (+3.7 ps). The project's own checks passed (four-state reset, SLVT share,
scan shift through all 16 chains, port-register clocks and the floorplan
check) except the region density, which stays listed in
``signoff/pending``. ``runs/signoff.csv`` holds the base revision's figures
from part B's ``--record``; its ``wds_int4`` rows are still release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 17 (release 1.0)
     - Run 20, part B
     - Run 21, part B
   * - Setup at SS (TT, FF)
     - +5.2 ps (+188.5, +267.1)
     - -1.2 ps (+210.5, +282.3)
     - **+5.2 ps** (+215.5, +282.9)
   * - Hold, worst of every mode (FF, SS, TT)
     - +11.0 ps (+11.0, +30.5, +20.1)
     - +2.2 ps (+2.2, +10.0, +7.1)
     - +3.7 ps (+3.7, +11.0, +9.5)
   * - DMA port registers, skew at SS and FF
     - 31.7 and 27.0 ps
     - 21.6 and 14.4 ps
     - 21.9 and 15.4 ps
   * - Array read port registers, skew at SS and FF
     - 30.5 and 16.4 ps
     - 20.5 and 25.5 ps
     - 23.2 and 28.3 ps
   * - Port skew from the mean arrival (sign-off; func at SS)
     - 39.2 ps
     - 26.8 ps (20.4)
     - 25.5 ps (21.2)
   * - Register skew at SS
     - 80.6 ps
     - 50.8 ps
     - 51.3 ps
   * - Clock slew at TT, data slew
     - 29.5 ps, 0.296 ns
     - 27.3 ps, 0.296 ns
     - 27.1 ps, 0.268 ns
   * - Cells synthesized, placed, hold cells
     - 61,487, 72,391, 9,368
     - 61,279, 68,942, 6,188
     - 61,279, 68,956, 6,197
   * - Wire length, vias
     - 492,165 um
     - 489,213 um, 739,824
     - 489,159 um, 739,532
   * - IR drop, power
     - 2.57%, 126.9 mW
     - 2.58%, 126.5 mW
     - 2.58%, 126.5 mW
   * - Mutants, coverage of lines and branches
     - 93.3% and 100%, 99.74% and 99.65%
     - the same
     - the same
   * - Bench: half fill, read latency, ingress latency, queued block (S3)
     - 512, 3, 10, 41
     - 512, 3, 10, 41
     - 512, 3, 10, 41
   * - SLVT share, synthesized and routed
     - 9.42%, 4.44%
     - --, 5.0%
     - 9.83%, 5.02%
   * - Region density, corner
     - 57.3%
     - 57.3%
     - 57.3% (notch corner 48.2%)

Hold cells are counted by name in the routed database. The routed base is
shown in ``runs/21_base_routed.png``.

4 Open
======

The base revision on the RTL frozen again passes sign-off, but not from a
single make in a clean checkout: part A stopped in the ECO stage, and part
B rebuilt from the ECO stage in the same clone. Every stage that part B
kept printed run 20's figures, so a clean run of commit 7647c74 is
expected to give part B's result; it has not been made.

The final revision has not been laid out to the end on this RTL. Part B's
make went on to it after the base's final stage; its detailed route took
37 min (25.4 GB), and the ECO stage's first line on the routed final
revision read no miss before repair:

.. code-block:: text

   eco: before    setup    11.9 ps  hold slow    9.6 typical    7.2 fast    1.5 ps  slew 0.319 ns  misses 0 setup, 0 hold, 0 slew
   eco: legalized setup    11.9 ps  hold slow    9.6 typical    9.1 fast    5.2 ps  slew 0.256 ns  misses 0 setup, 0 hold, 0 slew

The make was stopped during the first round's route, so these are the ECO
stage's figures, not sign-off's. Release 1.0 stays the latest release of
both revisions, and no release was cut from this run.

The corner's region density (57.3%), the register skew (51.3 ps against the
plan's 30) and finding S3 stay open, as in run 20. The worst hold is +3.7
ps at FF, within the ECO stage's 5 ps margin.
