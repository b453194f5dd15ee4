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
this result was started; its outcome is given below once it is known.
