.. =============================================================================
.. design_review.rst  Failing cases found in review and their fixes
.. =============================================================================

###########################
Kisangani-WDS Design Review
###########################

1 Scope
=======

The architecture was reviewed before any design work, by readers who had
only the requirements and the architecture as first written. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. Each fault was fixed
in the specification before design work began. A second set of cases, S1
and S2, was checked later against the pipeline and reset design, and fixed
in the same way. S3 was found by reasoning on the design as built and is
open. E1 was found by a probe of the bench, and E2 by the error and
queued-tile bench (``wds_queue_error_tb``), written from the specification
after the RTL freeze. E2 was fixed in the RTL after that freeze, which was
declared again at the fix. The two-lane plan was reviewed again (section 2.2).

A blocker stops a target from being met at all. A major fault breaks a
target or a function in a case that will occur. A minor fault costs margin
or effort. Bench runs are named by their ``test`` argument.

2 Findings
==========

2.1 Plan review
---------------

The findings, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every extractor, expansion crossbar and the header store in the
       corner, about 44,500 cells fall in about 8,850 um2 of free area, a
       density of 66% against 43.5%, while the arms stay nearly empty.
     - Blocker
     - The expansion stages and palette copy of each lane move into its
       bank column's channel. The corner keeps ingress, header parser,
       aligner and extractors. Each region gets a density budget of at most
       50%, measured per region.
     - Runs 05 and 06 (regions 48.6, 41.0, 34.5 and 41.4%), region density
       in the CI floorplan check (``make flow-check``).
   * - R2
     - Counting edges gives 13 for the ingress latency, and 14 with the INT4
       stage, which leaves no margin. Counted from ``dma_sot``, the header
       beats add three more.
     - Major
     - A FIFO bypass when FIFO and payload queue are empty, returning its
       credit. The header stage merges into the output register, and the
       column write register serves as the steering stage. The count starts
       at the beat holding the block's last bit. The planned count is 11
       at base and 12 with INT4. As built the count is 10, which the INT4
       stage brings to 11.
     - ``test=latency``, ``ingress_latency_cycles`` with the FIFO empty,
       limit 14
   * - R3
     - The four FIFO macros hold only the 256 data bits, so ``dma_eot`` and
       ``dma_last`` never reach the parser. A set of five tiles is then never
       handed over, and the sequencer waits for ``seq_fill_valid`` forever.
     - Major
     - The markers travel in a flop array on the FIFO's pointers.
     - ``test=sets`` (a set shorter than a half, a set across both halves)
       and ``test=backpressure`` (FIFO full)
   * - R4
     - A tile of 32 zero-run blocks of 28 bits and 32 palette blocks leaves
       the window empty for two edges at each tile boundary while the next
       header passes, so a half takes 288 to 304 cycles. Loading the window
       on the same edge from the parser would not meet timing (about
       1,005 ps).
     - Major
     - A payload queue between header parser and window, bypassed when
       empty and read from registered entries. Traced again, the case takes
       16 cycles a tile.
     - ``test=workload``, ``half_fill_cycles``
   * - R5
     - A design that loses one cycle every two tiles fills a half in 264
       cycles and still met the first throughput limit, although the
       requirement is 256.
     - Major
     - The limit is 256 cycles, from the first to the last bank write of a
       half, both counted.
     - ``test=workload``, goal ``bench_half_fill_cycles`` at most 256
   * - R6
     - With three lanes a half takes 352 cycles, and with two 512. Setting
       ``LANES`` from the cell count would then fail a limit locked for four
       lanes.
     - Major
     - The limit is written for four lanes and is recomputed as
       ``16 x ceil(64 / LANES)`` if the first synthesis sets fewer.
     - First synthesis run record, with the cell count and ``LANES``
   * - R7
     - After ``cfg_rst_n`` alone, the cfg side's request toggle can come out
       of reset equal to the acknowledge that the core side still holds. The
       core then keeps its old enable while a register read shows the reset
       value. After ``core_rst_n`` during a transfer, the cfg side
       takes as done a write that the core never applied.
     - Major
     - Each reset is also synchronized into the other domain, and both ends
       of every crossing stay in reset until both domains are out. The
       control value is then sent to the core and status back. The minimum
       reset length covers both synchronizers.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=both_resets``
   * - R8
     - A zero-run block's true size is known two edges after issue, and an
       early or late ``dma_eot`` is found after half the tile is written, so
       zeroing a whole bad tile would need a rewrite or a wait beyond 14
       cycles. A missing ``dma_sot``, a ``dma_sot`` inside a tile and an INT4
       enable changed during a tile had no outcome.
     - Major
     - Zeros from the first bad block to the end of the tile, earlier blocks
       kept, 16 words a tile. An early ``dma_eot`` or a ``dma_sot`` inside a
       tile ends it with zeros. Extra beats are dropped up to ``dma_eot``. A
       header beat without ``dma_sot`` is flagged. The INT4 enable is
       sampled at ``dma_sot``.
     - ``test=errors``, each malformed tile followed by a good one
   * - R9
     - The cfg_clk chain holds about 300 flops against about 515 on each core
       chain. A 5% balance across all 16 chains would need flops of both
       clocks in one chain, or filler flops.
     - Minor
     - The 15 core_clk chains are balanced to within 5%. The cfg_clk chain
       keeps its own length.
     - Scan shift simulation through every chain (``make scan-shift``, 16 of
       16 chains, 846 or 847 flops and 98). Chain lengths in the CI floorplan
       check.
   * - R10
     - The offset loop's 22 gate levels fit 700 ps only with LVT or SLVT
       cells, since an RVT full adder alone takes about 80 ps at SS.
     - Minor
     - The loop may use LVT and SLVT cells within the 35% SLVT limit.
     - Timing at SS in runs 05 to 08 and in sign-off, SLVT share in the CI
       floorplan check and ``make vt-mix``.
   * - S1
     - Tiles within the 13-beat limit, of 40 empty zero-run blocks and then
       24 dense blocks, take 333 cycles a half with a three-beat payload
       queue. The queue is full during the ten cycles of small blocks, and
       the dense blocks then need two beats a cycle.
     - Major
     - A window that advances on the edge that ends the issue cycle. As
       built, a payload queue of 12 beats and a window ring of 5, 17 beats
       in all, and a tile that follows another starts issue only with 8 of
       its beats buffered, or all of them.
     - ``test=workload``, ``half_fill_cycles`` with that tile
   * - S2
     - After a core-only reset, the first tile samples the control value
       before the cfg side has sent it again, and is decoded with the reset
       value (in the final revision, with the wrong INT4 enable).
     - Major
     - No DMA credit is returned until the control value has reached the
       core.
     - ``test=core_reset``
   * - S3
     - Blocks issue ``LANES`` a cycle, so a block queued behind earlier
       blocks of its own tile waits for them. At four lanes the last block
       of a 13-beat tile of many short blocks took about 18 edges from its
       beat to its bank write. At two lanes the worst case, a one-beat
       payload of 64 empty zero-run blocks, takes 41 edges (42 in the final
       revision), beyond the ingress bound of 14.
     - Minor
     - Open, listed. The bound is defined for a block whose issue is not
       held behind earlier blocks, and the specification states the limit
       of that definition and the queued wait.
     - ``test=latency``, ``ingress_queued_latency_cycles`` (41, base
       revision's bench; 42, final revision's bench)
   * - E1
     - A tile with two bad blocks of different kinds, for example a reserved
       code and then a dense block of the wrong length in the same issue
       cycle, sets both flags, where the interface said that blocks after
       the first bad block set no flag. The zero fill was right.
     - Minor
     - The interface states the outcome as built: the first bad block always
       sets its flag, and every later bad block of the tile that is wholly
       received sets its own.
     - ``test=bad_blocks`` of the error and queued-tile bench, seeds 1 and 2,
       in the coverage and mutant checks of both revisions. Tiles with two
       and three bad blocks at distances of 1 to 57 blocks, and with an early
       end, a cut, a missing ``dma_sot`` and an overrun, each followed by a
       good tile. A later bad block of another kind set its flag in 63 of the
       65 such groups that held one. In the other two it lay past an early
       ``dma_eot``.
   * - E2
     - A zero-run block whose stated length differs from the size that its
       count gives, and whose pairs reach beyond weight 15, sets both
       ``length_mismatch`` and ``run_overflow`` (ERROR reads 0x06), where the
       check order lets only ``length_mismatch`` set its flag. A block stated
       shorter than its count gives has its pairs read from the next block's
       bits, which can set ``run_overflow`` in the same way. The zeros are
       right.
     - Minor
     - Fixed at commit 2fc4678, which freezes the RTL again. The lane masks
       the run overflow event with the block's own bad flag, which holds its
       code and length failures.
     - ``test=check_order`` of the error and queued-tile bench, which failed
       in both revisions on its first such tile (3 of the run's 7 malformed
       tiles were affected) and passes in both since the fix. It is one of
       the sign-off benches of both revisions, so the coverage and mutant
       checks run it as well.

2.2 Two-lane review
-------------------

The lane count was set to two after the first synthesis (section 13 of the
specification). The changed plan was reviewed again, by a reader who had no
part in it and had only the requirements, the specification and the
interface. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The corner holds the FIFO, aligner and both lanes with their
       extractors, and is only as wide as an arm. Counting every lane cell
       in it gives about 75% of its free area against the 50% limit of each
       region.
     - Blocker, as reported
     - Placement spreads the lanes' later stages into the arms, and the
       corner measured 51.6% of its free area. Narrower pin-edge strips (2
       um) let global placement spread further, and the corner now holds
       49.8%, the arms 38%.
     - Floorplan check ``region_density``, run 13
   * - L2
     - The ingress definition admitted a block waiting behind an earlier
       tile's blocks with the FIFO empty: a one-beat tile of 64 empty
       blocks followed right behind by a second one gives the second tile's
       first block 38 edges (39 in the final revision).
     - Major
     - The bound is defined for a block that arrives while no earlier block
       of any tile waits for issue. The specification states both queued
       waits.
     - Own-tile wait in ``test=latency``. The wait behind an earlier tile in
       ``test=queued_tiles`` of the error and queued-tile bench,
       ``ingress_queued_tile_latency_cycles`` (38, base revision; 39, final
       revision; coverage check of each revision), with no limit.
   * - L3
     - The interface still gave the four-lane half fill of 256 cycles.
     - Major
     - Set to 512, with the queued ingress figure added.
     - ``test=workload``, ``half_fill_cycles`` 512
   * - L4
     - The planned inside allowances of the port budgets (400 ps for the DMA
       input, 500 ps for ``rd_data``) left no room for setup, derate and the
       port register's clock offset.
     - Minor
     - Restated as what the period leaves (about 350 and 480 ps).
     - Sign-off ``clocks`` and ``slack`` in each run
   * - L5
     - The path from each lane's output register to the column registers of
       two columns, one in each arm, was not budgeted.
     - Minor
     - Budgeted at about 200 ps of wire and buffers.
     - Sign-off ``slack``
   * - L6
     - The plan said that macro pins are on a short edge, where they are on
       the 84 um edge, and did not say which side of the west arm the spare
       width lies on. Columns flush east would put a bank's obstruction
       against the notch's M4 pins.
     - Minor
     - The specification states the pin edge, and the west-arm columns sit
       flush with the west edge.
     - Floorplan check ``pin_sides``, sign-off ``routing``
   * - L7
     - A following tile cut by ``dma_eot`` on its first payload beat would,
       as the lead rule was written, wait for beats that never come.
     - Minor
     - The rule now starts such a tile once its end has arrived, as the
       aligner already did.
     - ``test=errors`` holds tiles cut by ``dma_eot``. A cut on the first
       payload beat of a following tile is not singled out.

3 Cases found sound
===================

The readers also checked the pin counts against the edge lengths (at most
13% of the tracks of an edge), the arm sizes for four upright banks and two
channels, the read path in three cycles (about 500 of 937 ps from the west
arm), macro hold with four or five buffers an input, the credit count
against the FIFO depth, reads of a half not owned by the sequencer, and the
first write after a release. Static IR drop was not judged at the time,
because the strap pitch was still open. It is derived in Kisangani-WDS
Specification, section 10.
