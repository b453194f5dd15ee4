.. =============================================================================
.. 06_clock_tree.rst  Clock tree with macros at leaf level
.. =============================================================================

###########################################
Run 06: clock tree with macros at leaf level
###########################################

This run placed the netlist of run 05 again (RTL of commit e881f99) with the
scan enable left free in the flow's constraints, and built the clock trees in
three attempts. It is the database that runs 07 and 08 route.

1 Placement with a free scan enable
===================================

The functional constraints held ``scan_en`` low by case analysis, so the
repair step saw a constant net and left 12,800 scan-enable pins on one
unbuffered port (about 140 ns of slew in run 05). The flow now reads the
constraints with ``WDS_SCAN_FREE=1``, which leaves the enable free, and
sign-off still holds it in each mode.

.. code-block:: text

   scan_en net scan_en iterms 3
     load_slew20227 BUFx12f_ASAP7_75t_R A
     wire20225 BUFx12f_ASAP7_75t_R A
     input564 BUFx12_ASAP7_75t_R A
   detailedplace__timing__setup__ws -10.49
   detailedplace__timing__setup__tns -71.68
   detailedplace__timing__hold__ws -3.08

The floorplan check first failed on the scan chains, because it looked for
the scan-enable gate at each chain's end on the port's own net. It now
traces the enable through buffers, and every item passes (utilization
43.47%, regions 48.6, 41.0, 34.5 and 41.4%, SLVT 5.2% of 95,210 cells).

2 Clock tree
============

The tree builder gives the 52 clock gates an H-tree of their own and the
2,118 ungated registers another, and balances them with 25 delay buffers.
The twelve macros' clock pins are taken off the tree before it is built.

.. list-table:: Clock-tree attempts, SS and FF with placement parasitics
   :header-rows: 1

   * - Attempt
     - Macro clock pins
     - Hold cells
     - Hold buffers
     - Worst hold after repair
   * - 1
     - on the nearest register leaf net, up to 109 um away
     - BUFx2
     - 5,689
     - -143 ps at a bank's address pin
   * - 2
     - on a buffer of their own beside the macro, fed where the nearest
       leaf buffer is fed
     - BUFx2
     - 17,050
     - -17.4 ps at a scan input
   * - 3
     - as attempt 2
     - BUFx2 and the HB delay cells
     - 8,371
     - met, with the 10 ps margin

In the first attempt a bank was clocked at 635 ps against 174 to 440 ps for
the registers, through the long leaf wire:

.. code-block:: text

   635.3 source latency buffer.column[3].half[1].bank.ram/clk ^
   buffer.column[3].half[1].bank.ram/addr_in[7] (fakeram_256x128)  -143.0   slack (VIOLATED)

With the macros at leaf level, hold repair reached the scan inputs, which
the free enable now times. Chains are stitched by location, so neighbours on
a chain often sit behind different clock gates, whose groups are clocked up
to 72 ps apart. The HB delay cells give about 40 ps at FF for 1.4 times the
area of a BUFx2, which gives 13 ps, and the platform's ``*xp*`` pattern had
barred them. From the clock tree on they are allowed, and hold repair took
half the cells (area +3.3%).

3 Latency and skew
==================

The project's port clock script (``make port-clocks``) on the tree's
database, with the flow's placement estimate:

.. code-block:: text

   port_clocks core_clk slow registers 12694 insertion_mean_ps 377.4 insertion_max_ps 438.7 skew_ps 128.0 budget_ps 300
   port_clocks core_clk fast registers 12694 insertion_mean_ps 233.1 insertion_max_ps 286.0 skew_ps 98.4 budget_ps 300
   port_clocks cfg_clk slow registers 98 insertion_mean_ps 101.8 insertion_max_ps 105.0 skew_ps 6.9 budget_ps 300
   port_clocks dma slow registers 261 insertion_mean_ps 416.8 offset_ps 52.4 limit_ps 46.9 skew_ps 34.8 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 377.0 offset_ps 31.1 limit_ps 46.9 skew_ps 52.4 budget_ps 30 fail
   port_clocks sequence slow registers 6 insertion_mean_ps 403.5 offset_ps 36.5 limit_ps 46.9 skew_ps 27.7 budget_ps 30 pass
   port_clocks control slow registers 43 insertion_mean_ps 101.2 offset_ps 3.6 limit_ps 250.0 skew_ps 5.4 budget_ps 30 pass

Insertion is 377 ps against the plan's 300 ps, and the skew of 128 ps is four
times the plan's 30 ps. Most of it lies between clock-gate groups: their
means range from 322 ps (lane 3's coarse extractor register) to 394 ps
(header beat 2), while a group spans 10 to 40 ps. The DMA port registers sit
52 ps after the mean, beyond the 5% (46.9 ps) that the port budgets allow.
These misses are open. The tree builder's option to balance levels is
obsolete in this release (``CTS-0132``) and had no effect.

Setup after the stage's repair was met in the flow's estimate (+0.13 ps).
