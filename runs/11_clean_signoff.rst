.. =============================================================================
.. 11_clean_signoff.rst  make signoff from a clean checkout, second layout pass
.. =============================================================================

##############################################################
Run 11: make signoff from a clean checkout, second layout pass
##############################################################

A fresh clone of commit ca5ec40, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record``: synthesis, scan swap, floorplan, placement
with the scan stitch, clock tree, global and detailed routing, the final
stage and GDS, then the sign-off command with every check in the three
modes (``func``, ``shift``, ``capture``) and the project's own checks. The
RTL is the frozen one of commit e881f99. It took 111 minutes at 8 threads,
with detailed routing at 12 (53 minutes, 38.8 GB at the peak). The
``runs/signoff.csv`` that it wrote is committed.

1 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL wds (not signed off): 24 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item that failed stood on the pending list. The verdict is FAIL, not
OPEN, because two rows of that list named items that now pass, and the
command asks for such rows to be removed:

.. code-block:: text

   clocks      pending/slew/*      nothing fails under the pending row wds:clocks:slew/*: remove the row
   electrical  pending/port_buffers  nothing fails under the pending row wds:electrical:port_buffers: remove the row

The list now holds this run's misses and their causes, and those two rows
are gone. The lock comparison had nothing to compare in the clone, which has
no copy of the locked limits beside it; the limits in ``signoff/`` are the
committed ones.

2 Results by check
==================

The checks and their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Result
     - Figure or first miss
   * - bench, gatesim
     - pass
     - 16 of 16 and 24 of 24 items; half fill 256, read latency 3, ingress
       latency 10
   * - coverage, mutants
     - pass
     - 99.74% of lines, 99.65% of branches, 90% and 100% of mutants
   * - equiv, rtl, structure, crossings
     - pass
     - no chain ends on a synchronizer's first stage
   * - placement, macros, grid, size
     - pass
     - 112,404 placed cells, 14,681 um2, 52.5% of the core with the macros
   * - routing, drc, lvs
     - pass
     - 880,383 um of wire, 0 router violations, 0 markers beyond the
       63,976 that stock blocks show
   * - power, ir
     - pass
     - 143.9 mW (macros 99.6 mW), drop 2.56% (17.9 mV) against 3%
   * - sdc, constrained, exceptions, corners, parasitics, goals
     - pass
     - as in run 09
   * - electrical
     - fail
     - 150 pins over the 0.32 ns slew limit at SS (0.386 ns at the worst),
       56 at TT; ``test_mode`` and the scan ports pass
   * - slack
     - open
     - setup -41.1 ps at SS (68 endpoints), hold -3.0 ps at FF
       (4 endpoints), -12.6 ps in the test modes on the reset pins
   * - clocks
     - fail
     - clock slew 35.5 ps at TT (limit 60 ps, passes); port registers
       52.7 ps from the mean against 46.9 ps; register skew 151 ps

The slack by corner in the functional mode is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - -41.1
     - +21.7
   * - TT
     - +174.6
     - +17.0
   * - FF
     - +257.4
     - -3.0

Against run 09, setup improved from -67.4 to -41.1 ps (202 to 68
endpoints), hold at FF from -10.4 to -3.0 ps, test-mode hold from -27.4 to
-12.6 ps, the port offset from 65.9 to 52.7 ps, and the clock slew at TT
from 183 to 35.5 ps. The design holds 13,465 hold cells by name (9,865 in
run 09), for the margin of 20 ps, and 2,166 clock buffers, 212 of them from
the split of the leaves.

3 Own checks
============

.. code-block:: text

   xcheck: PASS  0 unknown output samples, 0 errors
   vt_mix: PASS  SLVT 10.74% of 96855 cells; limit 35.0%
   vt_mix: PASS  SLVT 5.41% of 112404 cells; limit 35.0%
   scan_shift: PASS  16 of 16 chains pass, 0 flops in no chain
   port_clocks core_clk slow registers 12694 insertion_mean_ps 357.3 insertion_max_ps 459.0 skew_ps 151.0 budget_ps 300
   port_clocks dma slow registers 261 insertion_mean_ps 372.5 offset_ps 24.2 limit_ps 46.9 skew_ps 19.2 budget_ps 30 pass
   port_clocks read slow registers 523 insertion_mean_ps 365.5 offset_ps 52.7 limit_ps 46.9 skew_ps 84.2 budget_ps 30 fail
   port_clocks verdict fail 2

The DMA port registers now meet both the offset and the plan's 30 ps; the
array read registers, spread over both arms under the bank columns, do not.

4 Worst paths
=============

The worst setup path at SS is the offset loop's fan-out once more, now to
lane 0's coarse register. It launches from the ungated branch at 365.5 ps
and is caught behind lane 0's coarse clock gate at 322.4 ps, so 43 ps of the
miss is skew:

.. code-block:: text

   Startpoint: aligner.issue_position[8]$_DFF_P_
   Endpoint: lane[0].extract.coarse_bits[105]$_DFF_P_
                    0.0176    0.0007    0.3655 ^ aligner.issue_position[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    27   39.6205    0.0627    0.0434    0.5106 v place19426/Y (BUFx6f_ASAP7_75t_L)
    26   41.7369    0.0451    0.1147    0.6253 v place19420/Y (BUFx12f_ASAP7_75t_SL)
    49   42.6707    0.0617    0.0760    0.7013 v place19418/Y (BUFx6f_ASAP7_75t_SL)
                    0.0430    0.0014    1.2503 v lane[0].extract.coarse_bits[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1    1.0258    0.0200    0.0254    1.1747 ^ lane[0].extract.u_coarse_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
    12    6.8724    0.0165    0.0275    1.2594 ^ clkbuf_4_11__f_lane[0].extract.coarse_clk/Y (BUFx12_ASAP7_75t_L)
   -0.041 slack (VIOLATED)

The worst hold path at FF is a scan input, from the aligner to lane 3's
extractor (-3.0 ps); in the test modes it is the reset pin to
``core_reset_sync.first_q`` (-12.6 ps at SS). The second has a cause in the
constraints: the flow gave the reset pins an input delay, but the crossing
bounds of the functional constraints start at the clocks, so they dropped
the hold check of exactly these paths, and repair never saw them. The
constraints were mended after this run (commit 2473862).

The 150 slew misses are on ordinary logic nets, each a little over the
limit once extracted; the flow repairs slew to the limit with no margin.

5 Decision
==========

The ECO stage takes the remaining setup, hold and slew misses on a copy of
this run's routed database (run 12). Its repair, in its own estimate on the
extracted parasitics, met setup (+5.8 ps) and hold (+5.7 ps) with 48
resized cells, 2 clones, 51 buffers for 59 slew violations and 6 hold
buffers.
