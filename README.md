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

Layout figures of the two-lane design are being produced by run 13 (see `runs/13_two_lanes.rst`); until its
sign-off run is recorded, only the figures below that name a bench run or run 13's global route are measured on
the current design. The four-lane figures of runs 01 to 12 are history and are not repeated here.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| Half fill time (two lanes) | 512 cycles | 512 | 512 (INT4 tiles: 512) | `make bench`, `make bench-int4`, `test=workload` |
| Array read latency | at most 4 cycles | 3 | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | 11 | bench, `test=latency` |
| Block queued behind its own beat (finding S3) | not bounded | 41 | 42 | bench, `ingress_queued_latency_cycles` |
| Bench at 3 and 4 lanes | accepted range 2 to 4 | pass (352 and 256 cycles) | -- | `make bench-lanes` |
| Outline | L, notch about a quarter | 226.152 x 189.540 um, notch 23.3% | same outline by construction | run 13 |
| Utilization of the L core less macros | 43.5% (base), about 47% (final) | 43.48% | not yet placed | floorplan check, run 13 |
| Region density | at most 50% a region | **corner 57.3%** | -- | floorplan check, run 13 |
| core_clk setup at SS | 0.937 ns | 0 ps after repair at global route (estimate) | -- | run 13 |
| Register clock skew | 30 ps (plan) | **94.2 ps** at global route (estimate) | -- | `make port-clocks`, run 13 |
| Cells | about 49,000 planned, ceiling 98,000 | 61,499 synthesized | -- | run 13 |

## Status

Closed: two lanes (`LANES` = 2) set by the sizing rule, with write steering that picks each column's lane, a
payload queue and start lead sized from `LANES`, and the bench passing at two, three and four lanes; RTL frozen
again at `2a8291f`; the outline derived again from the two-lane scan netlist and held by a `die_area_um2` goal;
the two-lane review (`doc/design_review.rst`, findings L1 to L7); the INT4 specification (Kisangani-WDS
Specification, section 15), RTL, model and bench as patches in `eco/int4/`, whose bench passes (`make bench-int4`)
and whose mutants pass.

Open: the two-lane layout is between global and detailed routing; sign-off, the ECO stage on the path to GDS, the
final revision's layout, the hand-off views of both revisions and release 1.0 are not done. The floorplan check's
region density fails in the corner (57.3% against 50%), because both extractors read the whole window ring and
must stay beside it (run 13). The DMA port registers spread 36.9 ps among themselves at global route, against the
plan's 30 ps. Finding S3 stays open.

## Use

The project needs the sign-off command `signoff` installed on the machine, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-test, bench, bench at 3 and 4 lanes, final revision's bench, four-state check, mutants, coverage, flow to placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/wds.toml --only lock,design,bench` |
| `make bench-lanes` | the bench on the RTL at 3 and 4 lanes |
| `make int4-src` | applies the patches of `eco/int4/` to a copy of the RTL, model and bench in `build/int4/src/` |
| `make bench-int4` | the final revision's bench, `signoff run signoff/wds_int4.toml --only lock,design,bench` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement in `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make flow-final` | the flow to GDS: clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO stage on the routed database: repair on extracted parasitics, then routing again |
| `make int4-flow-<stage>` | a flow stage of the final revision in `build/int4/flow/`, on the base's outline, pins and macros |
| `make signoff` | the flow to GDS, every sign-off check, then the project's own checks (`make own-checks`) |
| `make own-checks` | the project's own checks: four-state reset simulation, SLVT share, scan shift through every chain, clock arrival at each interface's port registers |
| `make handoff` | the hand-off views in `build/handoff/` |

`build/` is a link to a folder under `/var/cache` on the development machine; a fresh checkout makes it a plain
folder. Stages are rebuilt when their inputs' content changes (`scripts/stamps.py`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the register-file model |
| `tb/`, `model/`, `tests/cases/` | top-level bench, reference model and generated vectors |
| `eco/int4/` | the final revision's patches (RTL, model, bench) and its design description |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | flow settings by stage, floorplan generators, scan scripts and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions and their locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |
