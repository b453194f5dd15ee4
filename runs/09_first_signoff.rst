.. =============================================================================
.. 09_first_signoff.rst  First full sign-off run and RTL freeze
.. =============================================================================

##########################################
Run 09: first full sign-off run
##########################################

``make signoff`` ran the sign-off command with every check in the three
modes on the layout of run 08, then the project's own checks. The build was
that of commit 7358a92, with the RTL of commit e881f99; its stages had been
rebuilt as their inputs changed, not from an empty build folder. The run
took 22 minutes at 8 jobs. Its verdict was SIGNOFF FAIL, with structure,
slack, clocks, electrical and record failing.

Two of the failures were the project's own mistakes and were mended before
the recorded run:

* 27 control-port inputs are unread by design (``ctrl_addr[1:0]`` and
  ``ctrl_wdata[31:7]``, reserved by the register map). They are now listed
  under ``[[allow]]`` with that reason.
* In the test modes, each reset pin had input delays against both clocks,
  and the crossings' bounds started at a clock, so they caught the pins as
  well. Setup read -2.53 ns from ``cfg_rst_n`` to a reset synchronizer's
  first stage, and hold -0.21 ns into the core registers against the cfg
  tree's arrival. The pins are now timed against ``core_clk`` alone, since
  the tester drives both clocks from one, and the bounds start at the
  registers. Hold in the test modes then reads -27.4 ps on the reset
  synchronizers' first stages, and setup passes.

The run with ``--record`` that followed (``make signoff
SIGNOFF_FLAGS=--record``, 23 minutes) wrote ``runs/signoff.csv``. Every miss
stands in ``signoff/pending``, so its verdict is open:

.. code-block:: text

   SIGNOFF OPEN wds (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Verdict by check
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
     - 16 of 16 and 24 of 24 items, the bench on the RTL and on the final
       netlist
   * - coverage, mutants
     - pass
     - 99.74% of lines, 99.65% of branches, 90% and 100% of mutants
   * - equiv, rtl, crossings
     - pass
     - equivalence compared with ``scan_en`` at 0, scan outputs left out
   * - placement, macros, grid, routing
     - pass
     - 108,477 placed cells, 14,258 um2, no router violation
   * - drc, lvs
     - pass
     - no marker beyond the 64,219 that stock blocks also show
   * - power, ir
     - pass
     - 143.3 mW, drop 2.56% (17.9 mV) against 3%, an estimate with the
       macros' abstract models
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - 33 exceptions over 300 endpoints
   * - slack
     - fail
     - setup -67.4 ps at SS (202 endpoints), hold -10.4 ps at FF; test-mode
       hold -27.4 ps on the reset pins
   * - clocks
     - fail
     - port registers 65.9 ps from the mean against 46.9 ps, clock slew
       183 ps at TT against 60 ps
   * - electrical
     - fail
     - ``test_mode`` slew 1.82 ns at clock-gate SE pins, no buffer at the
       16 scan outputs

The slack by corner in the functional mode is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - -67.4
     - +11.8
   * - TT
     - +150.5
     - +9.2
   * - FF
     - +243.2
     - -10.4

2 Own checks
============

.. code-block:: text

   scan_shift: PASS  16 of 16 chains pass, 0 flops in no chain
   port_clocks dma slow registers 261 insertion_mean_ps 406.3 offset_ps 53.8 limit_ps 46.9 skew_ps 57.8 budget_ps 30 fail
   port_clocks read slow registers 523 insertion_mean_ps 379.6 offset_ps 65.9 limit_ps 46.9 skew_ps 105.1 budget_ps 30 fail
   port_clocks core_clk slow registers 12694 insertion_mean_ps 369.5 insertion_max_ps 462.8 skew_ps 162.2 budget_ps 300

The four-state reset check passes (0 unknown output samples), and the SLVT
share is 10.7% of the synthesized cells and 5.5% of the routed ones. The scan shift
passes on the routed netlist, with its 1,938 clock buffers and the hold
buffers in the chains.

3 Worst paths
=============

The worst setup path at SS, from sign-off's report (times in ns):

.. code-block:: text

   Startpoint: aligner.issue_position[42]$_DFF_P_
   Endpoint: lane[3].extract.coarse_bits[108]$_DFF_P_
                       0.0170    0.0010    0.3717 ^ aligner.issue_position[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       86   78.1169    0.0218    0.0396    0.6161 v place19351/Y (BUFx24_ASAP7_75t_L)
        1   24.2336    0.0567    0.0379    1.2656 ^ place13647/Y (BUFx6f_ASAP7_75t_L)
                       0.1087    0.0314    1.3052 ^ lane[3].extract.coarse_bits[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          -0.0674   slack (VIOLATED)

The worst hold path at FF. Its capture clock passes a leaf buffer of the
clock-gate tree that takes 102 ps over a 33 fF load:

.. code-block:: text

   Startpoint: aligner.issue_palette[8]$_DFF_P_
   Endpoint: aligner.g_ring[1].data[215]$_DFF_P_
                       0.0113    0.0015    0.1838 ^ aligner.issue_palette[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.6110    0.0139    0.0370    0.2524 ^ hold29035/Y (HB4xp67_ASAP7_75t_R)
        1    0.6861    0.0147    0.0368    0.2893 ^ hold23141/Y (HB4xp67_ASAP7_75t_R)
        2   32.5734    0.0209    0.1020    0.1627 ^ clkbuf_leaf_7_core_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0111    0.0008    0.2993 ^ aligner.g_ring[1].data[215]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          -0.0104   slack (VIOLATED)

4 Causes and next pass
=======================

Every miss goes back to the clock tree or to nets that the flow's
constraints hid from repair:

* The tree builder clusters the 52 clock gates like macros, up to four
  within 168 um, so the gate tree has long wires (196 ps of slew at a leaf
  buffer's input) and the gate groups' latencies spread. A step that
  balanced the groups by the placement estimate made global-route skew
  worse (166 to 242 ps), because that estimate misses the routed latency of
  the east groups by up to 93 ps, while global-route parasitics follow the
  extracted ones within 7 ps. Clusters of 30 um made it worse too (175 ps).
The next attempt balances the gate groups with global-route parasitics.
* ``test_mode`` is held by case analysis in the flow, as ``scan_en`` was,
  and gets no buffer tree. The flow will leave it free too.
* The scan-out gates are added after the ports are buffered. The stitch
  script will put a buffer behind each.
* The reset pins have no hold check in the flow's functional constraints,
  so the test-mode hold of the reset paths was never repaired.
* The ECO repair met setup and hold in its own estimate, but its routing did
  not converge (run 08).

5 RTL freeze
============

The RTL is frozen at commit e881f99 as the base revision. No report, review
or failing test of runs 06 to 09 calls for an RTL change: the misses above
are in the clock tree, the flow's constraints and the ECO. The outline that
the limits can take is the one of run 05, derived from the scan netlist's
standard-cell area of 12,650 um2 at 43.5% utilization of the L less the
macros. Its bounding box is 284.256 x 189.540 um (53,878 um2), with a notch
of 115.236 x 90.180 um at the northeast.
