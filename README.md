# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with two decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks, and INT4 blocks in the final revision) and writes INT8 weights into a ping-pong buffer of
eight 256x128 banks that the MAC array reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`,
0.937 ns) with a 200 MHz register port on `cfg_clk`, on an L-shaped outline whose northeast notch is left to the
array's sequencer.

There are two revisions: the base revision, whose RTL is frozen at commit `2a8291f`, and the final revision, which
adds the INT4 block mode as a patch set in `eco/int4/` on a copy of the frozen RTL, in the same outline with the
same pins.

## Targets and results

The base revision's figures come from run 14 (`runs/14_eco_signoff.rst`): the placement and global route of run 13
continued in a copy of the build with the flow of commit `3997cf7` through detailed routing, the ECO stage, GDS,
the hand-off views, every sign-off check in the three modes and the project's own checks. Every sign-off check
passed but `record`, whose file still held the four-lane figures; the run repeated with `--record` wrote
`runs/signoff.csv` and gave **SIGNOFF PASS** for `wds`. The stages up to the global route ran at 6 threads, and
the layout has not yet been rebuilt by one `make signoff` from a clean checkout. The final revision's figures come from run 15 (`runs/15_final_revision.rst`): its patched RTL laid out in the base's outline, pins and macros, routed and judged by the sign-off command (**SIGNOFF PASS** for `wds_int4`, frozen outline and pins included), without its ECO stage, and its bench from `make bench-int4`.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | +5.5 ps (TT +191 ps, FF +270 ps) | +10.8 ps (TT +173 ps, FF +256 ps) | sign-off, runs 14 and 15 |
| Hold in func, shift and capture, SS to FF | no violation | +8.1 ps at the worst (shift, SS); func at FF +12.2 ps | +1.4 ps at the worst; func at FF +7.2 ps | sign-off, runs 14 and 15 |
| Port budgets (DMA 470 ps, array and handshakes 375 ps, control 2.2 ns) | met from the mean clock arrival | pass; port skew 38.7 ps | pass; port skew 33.8 ps | sign-off `clocks`, runs 14 and 15 |
| Port registers, skew among themselves | 30 ps (plan) | **DMA 33.3 ps, array read 30.5 ps**; offsets 31.3 and 21.8 ps against 46.9 | **DMA 32.2 ps, array read 30.1 ps** | `make port-clocks`, runs 14 and 15 |
| Register clock skew | 30 ps (plan) | **81.5 ps** (151 ps in run 11) | **68.1 ps** | `make port-clocks`, runs 14 and 15 |
| Clock slew at TT | at most 60 ps | 29.3 ps | 30.6 ps | sign-off, runs 14 and 15 |
| Data slew | at most 0.32 ns | 0.302 ns at SS, none over | 0.314 ns, none over | sign-off `electrical`, runs 14 and 15 |
| Half fill time (two lanes) | 512 cycles | 512 | 512 (INT4 tiles: 512) | `make bench`, `make bench-int4` |
| Array read latency | at most 4 cycles | 3 | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | 11 | bench, `test=latency` |
| Block queued behind its own beat (finding S3) | not bounded | 41 | 42 | bench, `ingress_queued_latency_cycles` |
| Block queued behind an earlier tile (finding L2) | not bounded | 38 (last block 69) | 39 (70) | extra bench `test=queued_tiles`, sign-off `coverage` |
| Flags of a block that fails two checks (finding E2) | the first failing check's alone | **length_mismatch and run_overflow** | **same** | extra bench `test=check_order`, `make bench-check-order` |
| Bench at 3 and 4 lanes | accepted range 2 to 4 | pass (352 and 256 cycles) | -- | `make bench-lanes` |
| Outline | L, notch about a quarter | 226.152 x 189.540 um, notch 110.808 x 90.180 um (23.3%) | same outline and pins, judged by sign-off `frozen` | run 13, goal `die_area_um2` |
| Utilization of the L core less macros | 43.5% base, about 47% final | 43.48% | 46.21% | floorplan check, runs 13 and 15 |
| Region density | at most 50% a region (plan) | **corner 57.3%** | **corner 57.6%** | floorplan check, runs 13 and 15 |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, 492,181 um | 0 router violations, 528,376 um | sign-off `routing`, runs 14 and 15 |
| Static IR drop | at most 3% per rail | 2.57% (18.0 mV) at 126.9 mW, an estimate with typical-only macros | 2.60% (18.2 mV) at 130.0 mW, an estimate | sign-off `ir`, runs 14 and 15 |
| DRC and LVS | clean | pass (no marker beyond stock blocks') | pass | sign-off, runs 14 and 15 |
| SLVT share | at most 35% of cells | 4.44% routed (9.42% synthesized) | 4.35% routed (9.30% synthesized) | `make vt-mix`, runs 14 and 15 |
| Cells | about 49,000 planned, ceiling 98,000 | 61,487 synthesized, 72,387 placed, 9,364 hold cells | 65,553 synthesized, 76,870 placed, 9,979 hold cells | sign-off `size`, runs 14 and 15 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 95% | sign-off, runs 14 and 15 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.65% of branches | 99.76%, 99.66% | sign-off, runs 14 and 15 |
| Scan shift through every chain | all 16 | 16 of 16 | 16 of 16 | `make scan-shift`, runs 14 and 15 |

## Status

Closed: two lanes (`LANES` = 2) set by the sizing rule, with write steering that picks each column's lane, a
payload queue and start lead sized from `LANES`, and the bench passing at two, three and four lanes; RTL frozen
again at `2a8291f`; the outline derived again from the two-lane scan netlist and held by a `die_area_um2` goal; the
two-lane review (`doc/design_review.rst`, findings L1 to L7); the base revision's layout through the ECO stage,
which is now on the path to GDS, with every sign-off check passing in run 14; the INT4 specification
(Kisangani-WDS Specification, section 15), RTL, model and bench as patches in `eco/int4/`, whose bench and mutants
pass; the final revision laid out in the base's outline with identical pins and judged SIGNOFF PASS (run 15); the
hand-off targets of both revisions, with both revisions' LEF and pin tables committed.

Open: the base revision's database of run 14 gives SIGNOFF PASS, but the block is **not signed off**: the layout
has not been rebuilt by one `make signoff` from a clean checkout, and three of the project's own checks miss, all listed in `signoff/pending`: the corner's density (57.3% against 50%,
because both extractors read the whole window ring and must stay beside it), the port registers' skew among
themselves (DMA 33.3 ps, array read 30.5 ps, against the plan's 30 ps), and the error flags of a zero-run block
that fails the length check, which also sets `run_overflow` (finding E2, in the frozen RTL of both revisions). The register skew is 81.5 ps against the
plan's 30 ps, and hold repair still inserts 9,364 cells at a 20 ps margin, where the measured difference between
the flow's estimate and the extracted figure is about 8 ps. The final revision gives SIGNOFF PASS
on run 15's database, which was routed without its ECO stage. Neither revision has been rebuilt by `make signoff`
from a clean checkout, so release 1.0 is not named. Finding S3 stays open.

## Use

The project needs the sign-off command `signoff` installed on the machine, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-test, bench, bench at 3 and 4 lanes, final revision's bench, the listed check-order miss, four-state check, mutants, coverage, flow to placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/wds.toml --only lock,design,bench` |
| `make bench-lanes` | the bench on the RTL at 3 and 4 lanes |
| `make bench-check-order` | the extra bench's `test=check_order` on both revisions, which passes while each run fails as its row in `signoff/pending` quotes |
| `make int4-src` | applies the patches of `eco/int4/` to a copy of the RTL, model and bench in `build/int4/src/` |
| `make bench-int4` | the final revision's bench, `signoff run signoff/wds_int4.toml --only lock,design,bench` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement in `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make flow-final` | the flow to GDS: clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO stage on the routed database: repair on extracted parasitics, then routing again; where a stored global route misses a pin (RSZ-0074), the repair runs again from the placement's estimate |
| `make int4-flow-<stage>` | a flow stage of the final revision in `build/int4/flow/`, on the base's outline, pins and macros |
| `make signoff` | both revisions to GDS with their ECO stages, their hand-off views, every sign-off check of each and the project's own checks (`make signoff-base` and `make signoff-final`, run as two jobs: the base's sign-off runs while the final revision is laid out) |
| `make own-checks` | the project's own checks: four-state reset simulation, SLVT share, scan shift through every chain, clock arrival at each interface's port registers, and the floorplan check (`make int4-own-checks` for the final revision) |
| `make handoff` | the hand-off views in `build/handoff/` |

`build/` is a link to a folder under `/var/cache` on the development machine; a fresh checkout makes it a plain
folder. Stages are rebuilt when their inputs' content changes (`scripts/stamps.py`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the register-file model |
| `tb/`, `model/`, `tests/cases/` | top-level bench, the error and queued-tile bench, reference model and generated vectors |
| `eco/int4/` | the final revision's patches (RTL, model, bench) and its design description |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | flow settings by stage, floorplan generators, scan scripts and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and their locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |
