.. =============================================================================
.. 03_placement_descriptor_register.rst  Placement after the descriptor register
.. =============================================================================

##################################################
Run 03: placement with registered descriptors
##################################################

The RTL of this run registers the next descriptor group in the header store,
and the outline was re-derived from the scan netlist's cell area of
12,376 um2. The design was synthesized, swapped to scan flops, floorplanned
and placed at 8 threads (14 min 38 s to detailed placement).

1 Result
========

.. code-block:: text

   PASS  outline            die 6 vertices, bounding box 280.800 x 189.540 um
   PASS  utilization        43.49% = 12376 um2 of scan netlist (12751 scan flops) over 40818 - 12359 um2
   PASS  region_density     corner 48.2%, west_arm 40.6%, south_arm 34.3%, notch_corner 42.0%; limit 50.0%
   PASS  vt_mix             5.9% SLVT of 91521 cells; limit 35.0%
   global place report_wns
   wns max -44.95
   detailed place report_wns
   wns max -48.49
   detailed place report_tns
   tns max -1347.79

Global placement came within the 5% target (-46.9 ps) and detailed placement
missed it by 1.6 ps. The worst path now starts at the group read pointer and
runs through the group-load decision into the descriptor multiplexer's
address, since the register was addressed with the pointer's next value.

.. code-block:: text

   Startpoint: aligner.group_slot$_SDFF_PN0_
   Endpoint: header.read_descriptors[15]$_DFF_P_
   141.21 ^ aligner.group_slot$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   604.38 v place12596/Y (BUFx2_ASAP7_75t_L)
   911.24 ^ header.read_descriptors[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

2 Fix for the next run
======================

The header store now registers both the current group and the one after it,
addressed from the registered pointer alone, and the registered group-load
bit picks one of them. The group-load decision is then no longer ahead of the
32:1 multiplexer.

3 Not checked
=============

12,847 scan-enable pins report a slew of about 140 ns. The scan-enable net is
held by case analysis in the flow's constraints, and placement repair does not
buffer it. That net needs its own buffer tree before the clock tree is built.
The clock tree, routing and hold were not run.
