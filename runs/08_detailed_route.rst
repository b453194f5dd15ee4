.. =============================================================================
.. 08_detailed_route.rst  Detailed route, ECO attempt and GDS
.. =============================================================================

##########################################
Run 08: detailed route, ECO attempt and GDS
##########################################

This run routed the database of run 07 in detail, tried the scripted ECO on
it, and wrote the GDS of the routed database without the ECO. It is the
layout of the first full sign-off run. The RTL is that of commit e881f99,
the flow that of commit 7358a92.

.. image:: routed.png
   :width: 100%

1 Detailed route
================

The router converged in five iterations to no violation, in 70 minutes at
12 threads, with a peak of 38.7 GB.

.. code-block:: text

   detailedroute__route__drc_errors__iter:0 40900
   detailedroute__route__drc_errors__iter:1 6708
   detailedroute__route__drc_errors__iter:2 5366
   detailedroute__route__drc_errors__iter:3 169
   detailedroute__route__drc_errors__iter:4 10
   detailedroute__route__drc_errors__iter:5 0
   Total wire length = 875579 um.
   Total number of vias = 1236821.

2 Timing of the routed database
===============================

The final report, with the extracted parasitics read once for both
corners, gives the following. Sign-off's own figures, with a SPEF for each
corner, are in the sign-off record.

.. code-block:: text

   finish__timing__setup__ws -67.4488
   finish__timing__setup__tns -3519.41
   finish__timing__hold__ws -11.2349
   finish__timing__hold__tns -509.707

The worst setup path is the one of run 07. Launch is on the ungated branch
at 372 ps behind four delay buffers, capture behind lane 3's coarse clock
gate at 368 ps, and the data crosses the corner through a BUFx24 with 86
loads and two wires of 46 and 69 ps.

The worst hold path is a data path between two gate groups of the aligner.
The launching register is clocked at 173 ps, while the capturing register's
clock gate alone is reached at 207 ps. The capture clock passes ``clkbuf_1_0__f_core_clk``, which
drives six leaf buffers of the clock-gate tree over 53 fF, so the next
buffer's input sees 196 ps of slew after a 65 ps wire:

.. code-block:: text

        6   53.53   16.10   18.30   51.58 ^ clkbuf_1_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
                    48.42   11.72   63.30 ^ clkbuf_leaf_9_core_clk/A (BUFx12_ASAP7_75t_L)
                   196.14   65.26  124.39 ^ clkbuf_leaf_7_core_clk/A (BUFx12_ASAP7_75t_L)

The tree builder clusters the 52 clock gates like macros, in groups of four
within 168 um (``CTS-0029``), so their tree has long wires and few
buffers. That tree is the main cause of the skew between gate groups that
runs 06 and 07 measured. Smaller clusters alone
(``-macro_clustering_max_diameter 30``) made the skew worse at global route
(run 07, section 5).

3 ECO attempt
=============

``flow/eco.tcl`` extracts the routed database, reads the SPEF once for each
corner and repairs slew, setup and hold with 5 ps of margin. On this
database it inserted 40 buffers for 46 slew misses, resized 261 cells for
setup and inserted 219 hold buffers, and its own estimate met every check.

.. code-block:: text

   eco: before, 189 setup and 93 hold endpoints
   [INFO RSZ-0032] Inserted 219 hold buffers.
   eco: 1121 nets routed again

The first attempt routed the 1,121 changed nets in the same session and was
killed for memory (exit 137): the router's 38 GB and the parasitics of two
corners outgrew the machine's 47 GB. The second routed them in a session of
its own, which read the stored guides of every net and routed them all
again over the existing wires. It reached 2.6 million violations at 60% of
its first pass and was stopped. The ECO stage is therefore not on the path
to GDS, and the signed-off layout is the router's. The next attempt keeps
the repair and the routing in one session at eight threads.

4 Final stage
=============

The final report deletes every routing obstruction before it writes the
DEF, and stopped on the die's own obstructions over the notch:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The hook before the report now lets that clean-up pass by the system
obstructions, and the DEF, netlist, SPEF and GDS were written.
