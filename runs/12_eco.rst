.. =============================================================================
.. 12_eco.rst  ECO stage on the routed database of run 11
.. =============================================================================

###########################################
Run 12: ECO stage on run 11's database
###########################################

The ECO stage ran on a copy of run 11's build folder: ``flow/eco.tcl``
repairs on extracted parasitics in one session, and ``flow/eco_route.tcl``
routes the result in a session of its own, both at 12 threads. Two attempts
were made.

1 First attempt (commit d0ffb69)
================================

The repair read 68 setup and 4 hold misses on the extracted parasitics, the
same as sign-off's functional mode at SS and FF (-41.1 ps, -3.0 ps). It
fixed 59 slew violations with 51 buffers, resized 48 cells, cloned 2 and
added 6 hold buffers, and reported setup at +5.8 ps and hold at +5.7 ps in
its repair table. It took 3 minutes.

The routing session removed the wires of every signal net and routed again
from the incremental global route's guides. It converged as detailed routing
does, to 0 violations in 70 minutes, at 37.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41969.
   [INFO DRT-0199]   Number of violations = 6992.
   [INFO DRT-0199]   Number of violations = 5138.
   [INFO DRT-0199]   Number of violations = 200.
   [INFO DRT-0199]   Number of violations = 0.

In run 08 the same session, with the old wires kept, routed every net over
them and had reached 2.6 million markers when it was stopped, so removing
the wires first is what made the stage converge.

The session then stopped at the placement check, and its database was not
written:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (6).
    _124592_ (OA211x2_ASAP7_75t_R) overlaps _124591_ (NAND2x2_ASAP7_75t_SL)
    place19755 (BUFx6f_ASAP7_75t_L) overlaps _146445_ (OR2x2_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The repair script locked every cell that had existed before the repair
around its legalization, the resized ones too, so six cells that grew in
place could not move. It now locks only the cells that the repair left as
they were, restores their status afterwards, and checks the placement itself
before any routing, so that such a fault stops the stage three minutes in,
not seventy.

2 Second attempt (commit of this record)
========================================

The repair ran again with the mended script and with the functional
constraints of commit 2473862, which give the reset pins their hold check to
the reset synchronizers' first stages in implementation. On the extracted
parasitics it read:

.. code-block:: text

   worst slack max -41.1
   worst slack min -28.4
   eco: before, 68 setup and 6 hold endpoints
   [INFO RSZ-0038] Inserted 51 buffers in 59 nets.
   [INFO RSZ-0051] Resized 48 instances: 6 up, 0 up match, 0 down, 42 VT
   [INFO RSZ-0049] Cloned 2 instances.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   worst slack max -21.4
   worst slack min 5.7
   eco: after, 18 setup and 0 hold endpoints in the estimate
   max displacement           18.9 u
   eco: 269 nets routed again

Its own report after the repair reads setup at -21.4 ps on 18 endpoints,
although its repair table ended at +5.8 ps. The cause of that difference
was not traced. In the estimate the setup repair halves the miss and does
not meet it; hold is met, the reset pins' paths included. The routing of
this result converged to 0 violations in 87 minutes. The final stage, GDS
and a full sign-off run (``make signoff`` in the copy, its own output
folder; not the recorded run) followed:

.. code-block:: text

   SIGNOFF FAIL wds (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS   -17.7 ps, 15 endpoints, -0.114 ns in all (run 11: -41.1 ps, 68)
   hold/func/SS    -41.9 ps, 1 endpoint, aligner.issue_position[37] to lane[2].decode.palette_copy[49]/SI (run 11: met)
   hold/func/FF    -16.6 ps, 3 endpoints (run 11: -3.0 ps, 4)
   hold in shift and capture: the same path; the reset pins' paths now pass (run 11: -12.6 ps)
   slew/func/SS    10 pins over, 0.485 ns at lane[3].decode.palette_copy[47]/D (run 11: 150 pins, 0.386 ns)
   clocks          clock slew 33.9 ps at TT, port registers 52.9 ps from the mean
   routing, drc, lvs pass; 112,465 placed cells, 14,688 um2, 879,191 um of wire

The ECO took setup from -41.1 to -17.7 ps, mended the reset pins' hold in
the test modes, and cleared 140 of the 150 slew misses, but it left a new
hold miss of -41.9 ps at SS, and ten pins at 0.485 ns of slew, on the nets
from the aligner's issue position to the lanes' palette copies, which its
repair changed. Its verdict is FAIL, because the new hold miss at SS and TT
is not on the pending list. The ECO therefore stays off the path to GDS:
the GDS and the recorded figures remain run 11's. The new miss was not
analysed further; the slew on those nets points to a
repaired driver that now serves a long wire, which hold at SS then sees
through a slow transition.
