.. =============================================================================
.. 23_reset_read_abstract.rst  Both revisions on the mended register port
.. =============================================================================

#########################################################
Run 23: register port after a reset, and the L abstract
#########################################################

Two defects were found in both delivered revisions. A control read served
right after a reset returned the cfg-side copies of STATUS and TILES as the
crossing reset had cleared them, and the hand-off abstract obstructed the
notch on every layer. Commit 76bf7b3 mends both and freezes the RTL again,
and this run builds both revisions from it, from a fresh clone and an
empty build folder, with ``make signoff``. The final revision's last stages
ran in a second session on the same build folder (section 3).

1 Causes and fixes
==================

The cfg end of the status crossing cleared ``status_tiles``,
``status_owners``, ``status_idle`` and ``status_delivered`` while the
crossing reset was active, and the register port sampled a request on the
first edge on which that reset was low. No snapshot had arrived by then, so
a TILES read across a ``cfg_rst_n`` pulse went 5, 0, 5 and STATUS read 0
while the sequencer owned a half. The cfg end now keeps ``status_valid``,
which the crossing reset clears and the first arriving snapshot sets, and
the port samples no request until it is set. The new bench run
``test=reset_read`` reads TILES and STATUS in the first ``cfg_clk`` cycle
after each reset alone. On the previous RTL it failed on its first read:

.. code-block:: text

   BENCH FAIL TILES after cfg_rst_n: TILES reads 0, the core has written 5 (test reset_read, core cycle 533, time 500529)

With failures made non-fatal, six of its seven reads failed there. On the
mended RTL it passes, with the acknowledge on the fourth or fifth
``cfg_clk`` edge after the rise. The sign-off command allows twelve runs in
the main bench, which has twelve, so the run is an extra bench of both
revisions, which the coverage and mutant checks run.

``flow/handoff.tcl`` wrote a cover over the whole bounding box on M1 to M8
and copied the floorplan's notch obstruction to M9 and Pad. It now covers
the L alone on M1 to M8, less the pin shapes, writes nothing in the notch or
above M8, and gives the L as an OVERLAP polygon. ``scripts/check_abstract.py``
holds an abstract to that. On the previous abstract it failed:

.. code-block:: text

   FAIL  notch_free     obstructed in the notch: M1 9992.665 um2, M2 9992.665 um2, ... M9 9992.665 um2, Pad 9992.665 um2
   FAIL  overlap        OVERLAP 0.000 um2 in 0 shapes, L 32872.185 um2

The four-state reset check now runs on the final revision's RTL as well
(``make int4-xcheck``, and in ``make int4-own-checks``): 0 unknown output
samples and 0 errors. CI at 76bf7b3 passed in 25 min 40 s at three jobs,
beside this run.

2 Base revision
===============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS_BESIDE=8`` was started
at 14:33 in a fresh clone of commit 76bf7b3 with an empty build folder.
Detailed routing took 48 min (25.8 GB at the peak). The first ECO round
found one setup miss and 22 slew misses, and the second found one hold miss
at FF on the first round's routed result, so both rounds routed (59 min
each):

.. code-block:: text

   eco: before    setup   -24.5 ps  hold slow   18.2 typical    9.8 fast    1.4 ps  slew 0.330 ns  misses 1 setup, 0 hold, 22 slew
   eco: legalized setup    12.5 ps  hold slow   18.2 typical   11.9 fast    5.5 ps  slew 0.254 ns  misses 0 setup, 0 hold, 0 slew
   eco: before    setup     8.7 ps  hold slow   17.2 typical   11.1 fast   -0.6 ps  slew 0.286 ns  misses 0 setup, 1 hold, 0 slew
   eco: legalized setup    19.0 ps  hold slow   17.2 typical   11.1 fast    5.2 ps  slew 0.255 ns  misses 0 setup, 0 hold, 0 slew

The final stage ended at 18:00. The hand-off views were built and the
abstract check passed on the built abstract, which equals the committed
one:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 297 s
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1201 s
   SIGNOFF PASS wds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed: four-state reset (0 unknown samples), SLVT
share 4.45% routed and 9.12% synthesized, scan shift through all 16 chains,
port-register clocks (DMA 28.9 ps, array read 22.0 ps at SS) and the
floorplan check, except the region density (corner 57.6%), which stays
listed in ``signoff/pending``. The second ECO round estimated +19.0 ps of
setup and +5.2 ps of hold at FF after legalization, and sign-off measured
+18.6 and +1.31 ps. The first round's estimate of +12.5 ps of setup came
out at +8.7 ps once routed.

The following table gives the base revision's figures beside run 22's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22 (d8348d3)
     - Run 23 (76bf7b3)
   * - Setup at SS (TT, FF)
     - +5.2 ps (+215.5, +282.9)
     - +18.6 ps (+228.3, +289.1)
   * - Hold, worst of every mode (FF, SS, TT)
     - +3.7 ps (+3.7, +11.0, +9.5)
     - +1.31 ps (+1.31, +17.7, +10.8)
   * - Port skew from the mean arrival, func at SS (worst mode)
     - 21.2 ps (25.5)
     - 25.7 ps (50.9, shift)
   * - DMA and array read port registers at SS
     - 21.9 and 23.2 ps
     - 28.9 and 22.0 ps
   * - Register skew at SS
     - 51.3 ps
     - 88.3 ps
   * - Clock slew at TT, data slew
     - 27.1 ps, 0.268 ns
     - 30.5 ps, 0.264 ns
   * - Cells synthesized, placed, hold cells
     - 61,279, 68,956, 6,197
     - 61,997, 70,547, 6,684
   * - Cell area, wire length, router violations
     - 9,164 um2, 489,159 um, 0
     - 9,314 um2, 497,322 um, 0
   * - IR drop (estimate), power
     - 2.58%, 126.5 mW
     - 2.57%, 126.8 mW
   * - Bench: half fill, read and ingress latency, S3
     - 512, 3, 10, 41
     - 512, 3, 10, 41
   * - Mutants, coverage
     - 93.3% and 100%; 99.74% and 99.65%
     - 93.3% and 100%; 99.75% and 99.65%
   * - Verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**

The picture of the base revision's GDS is ``runs/23_base_routed.png``.

3 Final revision
================

The final revision's layout started at 18:02 from the base's routed
database and took its outline, pins and macros from it (908 pins, 12
macros). Detailed routing took 60 min (26.8 GB at the peak). The first ECO
round repaired two setup misses, and its routed result still missed setup
by 4.5 ps on one endpoint, so the second round repaired that and routed
again:

.. code-block:: text

   eco: before    setup    -9.9 ps  hold slow   16.0 typical   11.7 fast    3.8 ps  slew 0.286 ns  misses 2 setup, 0 hold, 0 slew
   eco: legalized setup    15.3 ps  hold slow   16.0 typical   11.7 fast    5.4 ps  slew 0.255 ns  misses 0 setup, 0 hold, 0 slew
   eco: before    setup    -4.5 ps  hold slow   16.4 typical   12.0 fast    2.0 ps  slew 0.271 ns  misses 1 setup, 0 hold, 0 slew
   eco: legalized setup    11.5 ps  hold slow   16.4 typical   12.0 fast    5.9 ps  slew 0.254 ns  misses 0 setup, 0 hold, 0 slew

The first session ended during the second round's route. The build folder
survived, and in the next session
``make signoff-final SIGNOFF_FLAGS=--record`` was run in a new clone of
commit d9d596a, which changes only records and documents after 76bf7b3,
with the same build folder. The content stamps left every stage up to the
first ECO round as it was. The base's final stage merged its GDS again from
the same DEF, which is not a sign-off input of the final revision. The
second round repeated its repair with the same lines as above (46 nets
routed again), and its route took 60 min (25.1 GB at the peak, 0 router
violations). The final stage, the hand-off and sign-off followed; the built
abstract and pin table equal the committed ones, and the abstract check
passed on the built abstract:

.. code-block:: text

   PASS  notch_free     no obstruction in the notch
   PASS  overlap        OVERLAP 32872.185 um2 in 1 shapes, L 32872.185 um2
   PASS  notch_pins     125 pins on the notch edges reachable from the notch
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 181 s
   PASS  slack        54 of 54 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1300 s
   SIGNOFF PASS wds_int4: 30 passed; not applicable: antenna, levels, faults, record

The second round estimated +11.5 ps of setup and +5.9 ps of hold at FF, and
sign-off measured +10.0 and +3.66 ps.

The project's own checks passed (four-state reset on the final revision's
RTL: 0 unknown samples, 0 errors; SLVT 4.20% routed and 8.97% synthesized;
scan shift through all 16 chains) except two. The region density (corner
57.7%) stays listed. The port-register clock check failed on the array read
port registers, which spread over 30.4 ps at SS and at FF against the plan's
30 ps:

.. code-block:: text

   port_clocks dma slow registers 261 insertion_mean_ps 311.4 offset_ps 21.0 limit_ps 46.9 skew_ps 19.4 budget_ps 30 pass
   port_clocks read slow registers 523 insertion_mean_ps 298.4 offset_ps 24.4 limit_ps 46.9 skew_ps 30.4 budget_ps 30 fail
   port_clocks read fast registers 523 insertion_mean_ps 170.5 offset_ps 19.0 limit_ps 46.9 skew_ps 30.4 budget_ps 30 fail

The latest is ``buffer.read_zero`` (323.0 ps at SS, 193.4 ps at FF), 1.2 ps
behind ``buffer.read_half`` and ``buffer.read_valid`` on the same leaf
buffer, and the earliest are column output registers behind the column
clock gates (292.6 ps at SS, 163.1 ps at FF). The offsets from the mean
arrival, which sign-off's port budgets judge, pass. A change to the clock
tree would need another ECO route, which removes and routes every signal
wire again, so it was not tried. The miss is listed in ``signoff/pending``
as ``port_clocks/int4``; commit 7c6ece0 keys that row by revision, since
a plain row would fail the base revision's check, which has no miss. At
7c6ece0, ``make int4-own-checks`` in the same clone ends with the
port-register check open as listed and exit status 0. The check was seen
to fail with the row named for the base revision (no miss there) and with
no row for the final revision.

The following table gives the final revision's figures beside run 22's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22 (2fc4678)
     - Run 23 (76bf7b3)
   * - Setup at SS (TT, FF)
     - +11.2 ps (+214.1, +280.4)
     - +10.0 ps (+204.7, +271.9)
   * - Hold, worst of every mode (FF, SS, TT)
     - +1.35 ps at FF
     - +3.66 ps (+3.66, +16.2, +11.7)
   * - Port skew from the mean arrival (worst mode)
     - 38.5 ps
     - 24.4 ps (func at SS)
   * - DMA and array read port registers at SS
     - 24.7 and 23.4 ps
     - 19.4 and **30.4** ps
   * - Register skew at SS
     - 69.6 ps
     - 64.1 ps
   * - Clock slew at TT, data slew
     - 34.6 ps, 0.279 ns
     - 34.3 ps, 0.271 ns
   * - Cells synthesized, placed, hold cells
     - 65,443, 73,407, 6,460
     - 65,517, 73,385, 6,360
   * - Cell area, wire length, router violations
     - 9,743 um2, 519,344 um, 0
     - 9,711 um2, 520,791 um, 0
   * - IR drop (estimate), power
     - 2.59%, 129.7 mW
     - 2.59%, 129.5 mW
   * - Bench: half fill (INT4), read and ingress latency, S3
     - 512 (512), 3, 11, 42
     - 512 (512), 3, 11, 42
   * - Mutants, coverage
     - 93.3% and 95%; 99.76% and 99.66%
     - 93.3% and 95%; 99.76% and 99.66%
   * - Verdict
     - SIGNOFF PASS
     - **SIGNOFF PASS**

The picture of the final revision's GDS is ``runs/23_final_routed.png``.
``runs/signoff.csv`` holds both revisions' recorded figures from this run.

Release 1.2 (tag v1.2) is commit 624ae17, which holds these records. In the
same clone at 624ae17 and over this run's build, ``signoff run --release``
ran for both revisions side by side (six and three jobs, beside CI):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wds: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       3 of 3 items passed, 190 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wds_int4: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run`` with an empty HOME) passed at 7c6ece0 in 25 min 6 s at six
jobs.

4 Open
======

- The final revision's array read port registers spread over 30.4 ps
  against the plan's 30 ps (section 3, listed).
- The final revision was not built in one uninterrupted make: its second
  ECO round and what follows ran in a second session on the same build
  folder (section 3).
- The base revision's hold at FF is +1.31 ps, under the ECO stage's 5 ps
  margin: the second round's estimate lost 3.9 ps in its route. The register
  skew rose from 51.3 to 88.3 ps against the plan's 30 ps.
- The region density stays open (corner 57.6% against 50%).
- Weaknesses of the new bench run: a TILES read after a ``core_rst_n``
  pulse reads 0 on the old RTL too, so that read alone cannot tell them
  apart; STATUS ``delivered`` is not checked, because every window spans
  its clearing and its delivery; the bench's other STATUS checks are off
  for 100 ns after any reset.
- Error events raised while a ``cfg_rst_n`` pulse holds the crossings in
  reset are cleared with the core end's pending events and never reach
  ERROR. The documents do not say so.
- The ASAP7 technology LEF has no OVERLAP layer, so OpenROAD reads the
  abstract's L polygon with a warning (ODB-0176) and drops it.
