.. =============================================================================
.. 07_global_route.rst  Global route of the clock-tree database
.. =============================================================================

#########################
Run 07: global route
#########################

This run routed the database of run 06 globally on M2 to M7, with the
stage's own repair of slew, setup and hold on global-route parasitics. It
took 26 minutes at 8 threads and decided that detailed routing could start.

1 Congestion
============

No layer overflows, and the lower layers stay below half their derated
capacity.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              789221        374047           47.39%             0 /  0 /  0
   M3             1071309        505148           47.15%             0 /  0 /  0
   M4              824418        265718           32.23%             0 /  0 /  0
   M5              925509        194106           20.97%             0 /  0 /  0
   M6              706516        153854           21.78%             0 /  0 /  0
   M7              714626          9772            1.37%             0 /  0 /  0
   Total          5031599       1502645           29.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1065576 um

2 Timing
========

The repair met setup in its own estimate (+0.08 ps after fixing 369
endpoints) and left one hold endpoint at -2.5 ps. The report after the
incremental route that follows the repair is worse.

.. code-block:: text

   globalroute__timing__setup__ws -52.4281
   globalroute__timing__setup__tns -283.607
   globalroute__timing__drv__setup_violation_count 26
   globalroute__timing__hold__ws -2.49573
   globalroute__timing__drv__max_slew 99

The worst path is the offset loop's fan-out again: from the issue position
register of lane 3 through a BUFx24 with 86 loads to the coarse register of
lane 3's extractor, whose data pin sees 212 ps of slew after a 70 ps wire.
The launching register is on the ungated branch, clocked at 397 ps behind
four delay buffers, and the capturing one behind lane 3's coarse clock gate
at 361 ps, so 36 ps of the miss is skew.

.. code-block:: text

   396.92 ^ aligner.issue_position[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   641.79 v place19351/Y (BUFx24_ASAP7_75t_L)         fanout 86
   1281.70 ^ lane[3].extract.coarse_bits[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1298.58 ^ lane[3].extract.coarse_bits[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -52.43   slack (VIOLATED)

With global-route parasitics the clock spreads further than in the tree's
estimate:

.. code-block:: text

   port_clocks core_clk slow registers 12694 insertion_mean_ps 392.4 insertion_max_ps 486.7 skew_ps 166.3 budget_ps 300
   port_clocks dma slow registers 261 insertion_mean_ps 441.6 offset_ps 76.0 limit_ps 46.9 skew_ps 72.3 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 402.7 offset_ps 58.3 limit_ps 46.9 skew_ps 88.9 budget_ps 30 fail

3 Decision
==========

With no overflow and 26 endpoints within 53 ps, detailed routing started on
this database (run 08), and the remaining setup goes to the ECO on the
routed database. Routing the clock on M5 and up was tried and gave the same
result to the last track: the routing layers are set at the floorplan, so the
setting had no effect at this stage, and M4 has the same resistance as M5
in any case. The skew between clock-gate groups is the cause that is left,
and a balancing step after the tree is being tried for the next pass.

4 Balancing the clock-gate groups
=================================

A step after the tree measured each clock-gate group's mean latency with the
tree's own estimate (clock wires as M5, placement parasitics) and delayed the
early groups with BUFx2 cells in front of their gates, up to the latest
group's mean (91 buffers). It was run on a copy of run 06 at 3 threads and
routed globally there.

.. list-table:: Balancing step against run 06, SS
   :header-rows: 1

   * - Figure
     - Run 06 tree
     - Balanced tree
     - Run 07
     - Balanced, global route
   * - Register skew (ps)
     - 128.0
     - 124.8
     - 166.3
     - 242.0
   * - Mean insertion (ps)
     - 377.4
     - 406.6
     - 392.4
     - 423.7
   * - DMA port registers from the mean (ps)
     - 52.4
     - 41.8
     - 76.0
     - 73.0
   * - Setup WNS (ps)
     - +0.13
     - +0.22
     - -52.4
     - -28.9

At global route the balanced tree was worse. Measured against the extracted
parasitics of run 08, the global-route estimate of the 53 group means
correlates at 0.98 (7 ps standard deviation), the tree's M5 estimate at
only 0.23 (31 ps, up to 86 ps off), and about 13 groups on the east side are
70 to 93 ps later when routed than that estimate says. The step was dropped
and is not part of the flow. Any balancing has to be judged with
global-route parasitics.

5 Smaller clusters of clock gates
=================================

The tree of run 06 was built again on a copy with the clock gates clustered
in groups of up to four within 30 um instead of 168 um
(``-macro_clustering_max_diameter 30 -macro_clustering_size 4``), 20
clusters in place of 13, and routed globally at 8 threads. It made things
worse, so the flow keeps the stock clustering.

.. list-table:: Gate clusters of 30 um against run 07, SS, global-route parasitics
   :header-rows: 1

   * - Figure
     - Run 07
     - 30 um clusters
   * - Hold cells after the tree
     - 8,371
     - 7,782
   * - Setup WNS, TNS
     - -52.4 ps, -0.28 ns
     - -61.4 ps, -0.77 ns
   * - Hold WNS
     - -2.5 ps
     - -0.2 ps
   * - Register skew
     - 166.3 ps
     - 174.8 ps
   * - DMA port registers from the mean
     - 76.0 ps
     - 101.4 ps
