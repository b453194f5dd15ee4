.. =============================================================================
.. 20_base_refrozen.rst  Base revision on the RTL frozen again
.. =============================================================================

######################################################
Run 20: base revision laid out on the RTL frozen again
######################################################

This run lays out the base revision with every change made after release
1.0 that moves the layout:

* the fix of finding E2, which froze the RTL again at commit 2fc4678 (the
  lane masks the run overflow event of a block that failed its code or
  length check);
* run 19's two tree steps, which split overloaded branch buffers and
  downsize the first buffer below early port-register clock gates;
* hold repair margins of 10 ps in the flow, from run 18's measured 8 ps
  between the global route's estimate and extraction, and 5 ps in the ECO.

``make signoff SIGNOFF_FLAGS=--record`` was started in a fresh clone of
commit 0ae93b9 with an empty build folder (part A). The base revision's
final report showed a setup miss that the ECO stage had made, so the make
was stopped before the sign-off command ran, the cause was fixed in commit
9e8c58f together with two other changes, and ``make signoff-base`` was run
again in the same clone at that commit (part B). The stored hashes rebuilt
the clock tree stage and everything after it. The final revision was not
laid out, because its layout takes about 2.5 hours and the base's had to
be repeated first.

1 Part A: commit 0ae93b9
========================

Placement, the tree and the global route behaved as runs 18 and 19
predicted. Hold repair after the tree inserted 5,894 cells (9,269 in run
16), the global route had no overflow and setup there was +26.7 ps. The
tree steps split four branch buffers and downsized the first buffers of
read columns 3 and 2:

.. code-block:: text

   clock_branches: 164 branch buffers, 4 split, 4 copies added
   clock_trim: buffer.column[3].gate.gate, 128 registers, mean 309.1 ps to 324.4 ps against 323.6 ps, ... as BUFx5
   clock_trim: buffer.column[2].gate.gate, 128 registers, mean 318.4 ps to 322.7 ps against 323.6 ps, ... as BUFx6f
   clock_trim: buffer.column[1].gate.gate, 128 registers, mean 315.8 ps to 315.8 ps against 323.6 ps, ... as BUFx12

Detailed routing took 48 min (25.8 GB). On the extracted parasitics the
ECO stage found 144 hold misses at FF, as run 18 expected from the lower
margin, and repaired them with six delay cells. One of them went on the
``cfg_rst_n`` input, and the 937 ps bound from that pin lost 80.7 ps:

.. code-block:: text

   eco: before    setup     9.4 ps  hold slow    4.2 typical   -3.4 fast   -9.6 ps  ... misses 0 setup, 144 hold, 8 slew
   [INFO RSZ-0046] Found 190 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: hold      setup     1.1 ps  hold slow   11.3 typical    8.6 fast    5.0 ps  ... misses 0 setup, 0 hold, 0 slew

   finish report_wns
   wns max -9.54
   Startpoint: cfg_rst_n (input port clocked by core_clk)
   Endpoint: regs.ctrl_rdata[12]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by cfg_clk)
     hold17449/Y (HB4xp67_ASAP7_75t_R)    80.67   421.07 ^

The ECO stage times the nets that it changes on their global routes. On
this path it read 1.1 ps, and the routed block -9.5 ps, a difference of
10.6 ps (6.0 ps on the worst path of run 17). Hold repair keeps setup
above its ``-setup_margin``, which was zero. The routed database was kept
for the port-register figures below, and the make was stopped.

2 Part B: commit 9e8c58f
========================

Three changes were made before the base was laid out again from the tree.

ECO hold repair
   ``repair_timing -hold -hold_margin 5 -setup_margin 15``, so that hold
   repair keeps 15 ps of setup on its estimate, more than the 10.6 ps
   measured above.

Trim step
   The trim step stopped at the first smaller size that did not bring a
   group nearer the mean. Column 1 stayed at BUFx12 because BUFx10, which
   loads the gate less, arrives no later. The step now times every smaller
   size and keeps the best. The tree stage and global route with this
   change, run from part A's placement at 3 threads in a build folder of
   their own, took column 1 to BUFx4f (315.8 to 323.5 ps against 323.6
   ps) and gave the figures below. The two tree steps were also added to
   the tree stage's hook list, so that a change to them rebuilds the tree.

Cover abstract
   The abstract's obstructions traced the routed shapes, so every layout
   change gave a new abstract, which had to be committed from a first build
   before a clean ``make signoff`` could pass ``rebuilt``. The obstructions
   are now a cover of each layer up to M8 over the bounding box, less the
   pin shapes, and the notch obstruction on M9 and Pad. Written from run 17's
   base and final databases and from part A's, the abstracts are the same
   apart from the revision's name in the generator note, and they were
   committed before part B.

.. list-table:: Port registers at the global route, SS (part A's placement)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Part A
     - With the trim change
   * - DMA port skew, SS and FF
     - 22.5 and 15.9 ps
     - 22.5 and 15.9 ps
   * - Array read port skew, SS and FF
     - 29.9 and 26.6 ps
     - 22.0 and 25.7 ps
   * - Array read port offset, SS
     - 16.7 ps
     - 13.0 ps
   * - Setup at the global route
     - +26.7 ps
     - +25.7 ps
   * - Overflow
     - 0
     - 0

3 Results
=========

Part B gave a routed base with one class of miss. The ECO stage found 163
hold misses at FF and repaired them with three delay cells, none of which
cost setup. Its setup repair read +10.9 ps on its estimate, and sign-off
read -1.2 ps at SS on the offset loop's path from ``issue_position`` to
lane 0's coarse register, two endpoints missing by 1.6 ps in all:

.. code-block:: text

   eco: setup     setup    10.9 ps  hold slow    3.3 typical   -4.3 fast  -10.5 ps  ... misses 0 setup, 163 hold, 0 slew
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: hold      setup    10.9 ps  hold slow   10.8 typical    9.1 fast    5.0 ps  ... misses 0 setup, 0 hold, 0 slew

   FAIL  slack        53 of 54 items passed, 404 s
     setup/func/SS: -0.001187 ns (at least 0), aligner.issue_position[9]$_DFF_P_/QN to
     lane[0].extract.coarse_bits[15]$_DFF_P_/D; 2 of 19258 endpoints miss, by 0.001636 ns in all
   PASS  rebuilt      2 of 2 items passed, 0 s
   SIGNOFF FAIL wds (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed, ``rebuilt`` among them: the abstract built from
this layout equals the one committed before it. The sign-off command ran
with ``--record`` in the clone; its figures are kept in this record, and
``runs/signoff.csv`` keeps release 1.0's. The project's own checks passed
except the listed region density, and the port-register check, which
passed its figures but failed because ``signoff/pending`` still listed
it; the row was then removed.

The following table compares the base revision of release 1.0 with both
parts of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 17
     - Part A
     - Part B
   * - Setup at SS (TT, FF)
     - +5.2 ps (+188.5, +267.1)
     - -9.5 ps (final report)
     - **-1.2 ps** (+210.5, +282.3)
   * - Hold, worst of every mode (FF, SS, TT)
     - +11.0 ps (+11.0, +30.5, +20.1)
     - --
     - +2.2 ps (+2.2, +10.0, +7.1)
   * - DMA port registers, skew at SS and FF
     - 31.7 and 27.0 ps
     - 21.9 and 15.6 ps
     - 21.6 and 14.4 ps
   * - Array read port registers, skew at SS and FF
     - 30.5 and 16.4 ps
     - 25.8 and 26.2 ps
     - 20.5 and 25.5 ps
   * - Port skew from the mean arrival (sign-off)
     - 39.2 ps
     - --
     - 26.8 ps
   * - Register skew at SS
     - 80.6 ps
     - 50.3 ps
     - 50.8 ps
   * - Clock slew at TT
     - 29.5 ps
     - --
     - 27.3 ps
   * - Cells synthesized, placed, hold cells
     - 61,487, 72,391, 9,368
     - --, 68,935, 6,184
     - 61,279, 68,942, 6,188
   * - Wire length, vias
     - 492,165 um
     - 488,603 um (detailed route)
     - 489,213 um, 739,824
   * - IR drop, power
     - 2.57%, 126.9 mW
     - --
     - 2.58%, 126.5 mW
   * - Mutants, coverage of lines and branches
     - 93.3% and 100%, 99.74% and 99.65%
     - --
     - 93.3% and 100%, 99.74% and 99.65%
   * - Bench: half fill, read latency, ingress latency
     - 512, 3, 10
     - --
     - 512, 3, 10
   * - Region density, corner
     - 57.3%
     - 57.3%
     - 57.3% (notch corner 48.2%)

Part A's port-register figures come from ``make port-clocks`` on its routed
database and SPEF, part B's from the same script in ``make own-checks``.
Detailed routing took 48 min at 25.8 GB in both parts, and the ECO stage's
route 39 min.

4 Part C: larger ECO setup margins
==================================

Since the ECO stage read setup 12 ps better than sign-off in part B (6 ps
in run 17), its setup repair margin and its hold repair's setup margin
were both raised to 20 ps and the ECO stage and final report were run
again on part B's routed database, in a build folder of their own at 12
threads. This change was not committed. The ECO stage then read +20.6 ps,
and the final report, which gave sign-off's figure in run 17 and in part B
(+5.25 and -1.19 ps), gave -15.9 ps on the same path:

.. code-block:: text

   eco: legalized setup    20.6 ps  hold slow   10.8 typical    9.1 fast    5.0 ps  ... misses 0 setup, 0 hold, 0 slew
   eco: cells added                      211
   eco: cells resized                     11
   wns max -15.92
   Startpoint: aligner.issue_position[8]$_DFF_P_
   Endpoint: lane[0].extract.coarse_bits[15]$_DFF_P_
     160.35   52.36  521.13 v place10610/A (BUFx6f_ASAP7_75t_L)

The offset loop's fan-out tree lies in the corner whose density is over
50% (``signoff/pending``). The larger margin resized more cells (11
against 5), and one wire of the tree came out with 52 ps of delay and
160 ps of slew, where the ECO stage had estimated the net from its stored
global route. The likely cause is that legalization moved the resized
buffers in that dense region and the net was routed again around them;
the cell moves were not traced. More repair in the ECO stage thus made the
routed result worse, and a margin alone cannot close this path.

5 Open
======

The base revision is not signed off on the RTL frozen again: setup at SS
misses by 1.2 ps on two endpoints of the offset loop, and the final
revision has not been laid out on this RTL. Everything else that part B
judged passed, and the port registers now meet the plan's 30 ps (21.6 and
20.5 ps at SS), so their row left ``signoff/pending``.

The next attempt at the setup miss should work where the ECO stage's
estimate fails, not on its margin. Two changes follow from parts B and C
and neither has been tried: setup repair in the ECO stage by sizing
alone, to sizes that fit where each cell stands, so that no net of the
fan-out tree moves, and a second ECO round on the extracted parasitics of
the first one's route, which starts from the true figure. Both change the
routed database, and with the cover abstract a clean ``make signoff`` can
then pass ``rebuilt`` at its first build.

The ECO stage's hold repair left the worst hold at FF at +2.2 ps after
routing, where it read 5.0 ps. That is within its margin, but little is left.
The base's layout is shown in ``runs/20_base_routed.png``.
