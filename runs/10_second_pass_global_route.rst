.. =============================================================================
.. 10_second_pass_global_route.rst  Second layout pass, judged at global route
.. =============================================================================

###########################################
Run 10: second layout pass at global route
###########################################

This run took the frozen RTL (commit e881f99) from an empty build folder to
global route with the flow of commit 8b2e67b, at 8 threads. It carried every
fix that run 09's misses had named, and was judged at global route, where
it decided two more changes before the sign-off run (run 11).

1 Changes
=========

* ``test_mode`` is left free in the flow, as ``scan_en`` already was, so
  that repair gives it a buffer tree. Run 09 read 1.82 ns of slew at the
  52 clock-gate SE pins. Sign-off still holds it low in the functional mode.
* The reset pins get the test modes' input delay in the flow, so that hold
  repair pads their paths to the reset synchronizers' first stages (-27.4 ps
  in the test modes in run 09).
* The stitch script puts a buffer at each scan output port, which the flow
  skips for an output that a tie cell drives (16 ports in run 09).
* Each leaf clock buffer whose registers spread beyond 20 um of their centre
  is split into copies at the groups' centres (``flow/clock_split.tcl``,
  sourced first in the clock tree's hook). Run 08's tree showed why: where a
  clock-gate group lies on both sides of the notch, the tree builder put a
  branch point inside the notch, and legalization moved its buffer to the
  notch's edge, up to 135 um from its registers:

  .. code-block:: text

     clkbuf_4_5_0_lane[3].decode.output_clk at (244.6, 96.4), 5 registers centred on (175.3, 118.3), farthest 134.9 um
     clkbuf_2_2_0_lane[3].decode.select_clk at (196.1, 48.1), 7 loads, farthest 131.0 um
     181 clock drivers with a load over 40 um away

  Tried on run 08's tree in the placement estimate at SS, splitting only the
  leaves took the worst register clock slew from 146.9 to 67.4 ps (207 pins
  over 60 ps to 4), with WNS from -142.3 to -149.8 ps and hold from -6.4 to
  -16.6 ps before repair. Splitting the buffers above the leaves as well made
  the latency 960 ps, since a clock gate's single output then fed several
  copies over long wires, so those keep their nets.
* Repair aims 25 ps past zero for setup and 20 ps for hold, more than the
  15 ps and 13 ps that routing took from the global route's estimate in
  runs 07 to 09.

2 Results
=========

The repair after the tree reported 1,035 buffers in its hold table and left
a few endpoints short of the 20 ps margin. Counted by name in the global
route's database, the design holds 13,569 hold cells, against 9,865 in
run 07: the larger margin costs about 3,700 cells. Global route has no
overflow:

.. code-block:: text

   M2              789273        373611           47.34%             0 /  0 /  0
   M3             1071309        502012           46.86%             0 /  0 /  0
   Total          5031651       1509309           30.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1073029 um

   globalroute__timing__setup__ws 9.80083
   globalroute__timing__hold__ws 6.43857
   globalroute__design__instance__area__stdcell 14849.5

Read with sign-off's functional constraints (scan enable, test_mode and scan
inputs held low) on the global-route parasitics, setup missed by 1.8 ps on
one endpoint and hold held 7.5 ps. The one miss is a DMA input that hold
repair padded with three delay cells against its port register's late
clock, 124 ps each at SS:

.. code-block:: text

   418.5  418.5   clock network delay (propagated)
   470.0  888.5 v input external delay
   115.1 1008.8 v hold33941/Y (HB4xp67_ASAP7_75t_R)
   124.0 1132.8 v hold22329/Y (HB4xp67_ASAP7_75t_R)
   111.2 1277.2 v hold22330/Y (HB4xp67_ASAP7_75t_R)
   1277.4   data arrival time
   387.4 1324.4   clock network delay (propagated)
    -1.8   slack (VIOLATED)

The clock tree improved at every interface, though it is still outside the
plan's budgets:

.. code-block:: text

   port_clocks core_clk slow registers 12694 insertion_mean_ps 380.7 insertion_max_ps 469.6 skew_ps 138.8 budget_ps 300
   port_clocks dma slow registers 261 insertion_mean_ps 411.3 offset_ps 43.0 limit_ps 46.9 skew_ps 39.6 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 366.5 offset_ps 40.0 limit_ps 46.9 skew_ps 61.7 budget_ps 30 fail

In run 07 the same figures were 166.3 ps of skew and port offsets of 76.0
and 58.3 ps. Eleven register clock pins still had more than 50 ps of slew
at SS, the worst 121.1 ps; each was a register that the tree builder had hung
on a net above the leaves, beside a dozen leaf buffers spread over 50 um.

Sixteen scan input nets broke the 320 ps slew limit (531 ps at the worst):
the stitch script had placed each input's buffer at its chain's first flop,
and the functional constraints held the inputs constant, so repair left the
long wire from the port alone.

3 Decision
==========

Two changes followed before the sign-off run, each small enough not to need
another pass to global route:

* The scan input buffers go to their ports, and implementation leaves the
  scan inputs free (commit ab1fbac).
* A register hung on a net above the leaves gets a leaf buffer of its own,
  fed from that net (commit ca5ec40). On run 08's tree in the placement
  estimate, no register clock pin was then over 60 ps (worst 49.6 ps).

The sign-off run (run 11) starts from a fresh clone of commit ca5ec40 with
an empty build folder.
