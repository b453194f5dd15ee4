.. =============================================================================
.. 19_port_register_clocks.rst  Port-register clocks rebalanced after the tree
.. =============================================================================

####################################################
Run 19: port-register clocks rebalanced after the tree
####################################################

The DMA port registers spread 31.7 ps at SS in run 16's routed base and the
array read port registers 30.5 ps, against the plan's 30 ps (listed in
``signoff/pending``). This run traces the cause in the tree and tries a fix
in the tree stage. It is an experiment at the global route: the change is
kept as ``runs/19_port_register_clocks.patch`` (for ``patch -p1`` on commit
44292cb) and is not in the flow.

The tree stage and the global route of the base were run again from run
16's detailed placement in a build folder of their own, at 3 threads beside
run 17. The tree stage without the patch gave run 16's database again (the
same hash, ``95936f6ffb5d441a36ef``), so run 16's databases are the
baseline. Every figure comes from ``scripts/port_clocks.tcl`` and
``flow/hold_histogram.tcl`` on the global route's estimate.

1 Cause
=======

All 261 DMA port registers sit in the west strip, on the ungated register
tree, below five branch buffers of its fourth level. The tree builder stops
dividing at 15 sinks a region, but in this dense strip it left one branch
buffer driving 20 leaf buffers over 55 um, whose leaves see 105 ps of input
slew at SS and clock their registers about 30 ps after the other branches:

.. code-block:: text

   clkbuf_4_4__f_core_clk_regs  L4 @22,25 out 295.8  loads buf 20 hpwl 55 | regs 223 lat 340.5..369.6 mean 362.5
     clkbuf_leaf_21_core_clk_regs L5 @9,39 in 322.8 (slew 105.3) out 368.5 ... lat 368.8..369.6
   clkbuf_4_2__f_core_clk_regs  fan 13, leaf-input slew 37-42 ps, regs 329.4..335.4

The DMA registers below that branch arrive at 365 to 369 ps, those below the
other four at 332 to 345 ps. Another branch (``clkbuf_4_7__f``, 22 leaf
buffers) is overloaded the same way.

The 512 array read data registers sit behind one clock gate a column. The
tree builder gave columns 0 and 3 one buffer level fewer below their gates
than columns 1 and 2, which left their mean arrivals at 318.0 and 318.6 ps
against 324.5 and 335.3 ps, and the all-register mean at 332.4 ps.

2 Change
========

Two steps follow the macro clock buffers in the tree stage's hook:

* ``flow/clock_branches.tcl`` gives each ungated branch buffer that drives
  more than 15 leaf buffers copies, fed from the branch's own input net and
  placed on it, each with a share of the loads halved at their median along
  the longer side. Four branches were split (10+10, 11+11, 8+8 and 8+8).
  Branches below a clock gate are left as built.
* ``flow/clock_trim.tcl`` downsizes the first buffer below a clock gate
  above port registers, one drive step at a time, while that brings the
  group's mean arrival at SS nearer the all-register mean. It took columns
  3 and 0 from BUFx12 to BUFx5 (307.2 to 321.9 ps and 306.3 to 320.2 ps,
  against 319.3 ps on the placement's estimate).

3 Figures
=========

The following table gives the figures at the global route, with the first
step alone and with both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 16
     - Branches split
     - Both steps
   * - DMA port skew at SS and FF
     - 36.9 and 31.6 ps
     - 25.0 and 22.8 ps
     - 19.5 and 17.8 ps
   * - DMA port offset at SS and FF
     - 36.5 and 35.4 ps
     - 25.7 and 27.3 ps
     - 21.1 and 23.4 ps
   * - Array read port skew at SS and FF
     - 26.7 and 19.5 ps
     - 26.0 and 19.2 ps
     - 17.1 and 12.8 ps
   * - Array read port offset at SS and FF
     - 18.9 and 12.7 ps
     - 17.5 and 11.7 ps
     - 9.3 and 7.0 ps
   * - Register skew at SS and FF
     - 94.2 and 74.8 ps
     - 94.1 and 74.8 ps
     - 94.2 and 74.8 ps
   * - Setup at SS
     - +22.8 ps
     - +25.1 ps
     - +25.0 ps
   * - Worst FF hold on the estimate
     - 19.1 ps
     - 19.7 ps
     - 19.8 ps
   * - Hold cells, by name
     - 9,366
     - 9,377
     - 9,378
   * - Clock slew at TT at the register pins
     - 39.1 ps
     - 39.5 ps
     - 39.1 ps
   * - Overflow, wire length
     - 0, 614,602 um
     - 0, 614,708 um
     - 0, 614,533 um

4 Open
======

Both port groups come inside 30 ps at the global route, where run 16 read
36.9 and 26.7 ps and then 31.7 and 30.5 ps routed. Detailed routing,
extraction and sign-off were not run, so the routed figures are unknown.
The weaknesses seen are these:

* The DMA figure moved from 25.0 to 19.5 ps between the two variants with
  the same DMA clock structure, because one long west-strip clock net was
  routed differently, so a few ps of it depend on the route. On the tree
  stage's placement estimate the DMA registers still spread 30.6 ps at SS
  (43.4 ps in run 16).
* The downsized column buffers raise their leaf buffers' input slew at TT
  to 57 and 61 ps (35 and 37 ps before), and one copy's loads see 60.5 ps,
  at the sign-off limit of 60 ps if that limit is read at buffer inputs.
  The register clock pins stay at 18 ps or less.
* Hold cells rise by 12, on scan links whose skew the moved groups change.
* The trim step finds its port registers from a port list of its own, the
  same as the port-register check's.

The change would also move the final revision's tree. It needs a routed
base and final revision, new abstracts and a clean ``make signoff``.

The change entered the flow, with the trim step keeping the best size, in
run 20.
