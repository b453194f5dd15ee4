# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with two decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks, and INT4 blocks in the final revision) and writes INT8 weights into a ping-pong buffer of
eight 256x128 banks that the MAC array reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`,
0.937 ns) with a 200 MHz register port on `cfg_clk`, on an L-shaped outline whose northeast notch is left to the
array's sequencer.

<img src="runs/23_base_routed.png" alt="Routed base revision" width="400"> <img src="runs/23_final_routed.png" alt="Routed final revision" width="400">

*The base revision (left) and the final revision (right) as routed in run 23 (`scripts/layout_picture.py` on each GDS).*

There are two revisions: the base revision, whose RTL is frozen at commit `76bf7b3`, and the final revision, which
adds the INT4 block mode as a patch set in `eco/int4/` on a copy of the frozen RTL, in the same outline with the
same pins. The RTL was first frozen at two lanes at `2a8291f` (release 1.0), frozen again at `2fc4678` to fix
finding E2 (release 1.1), and frozen again at `76bf7b3`, where the register port serves no request after a reset
until a status snapshot taken after the reset has arrived. The same commit gives the hand-off abstract the L
outline with the notch free on every layer.

## Targets and results

Run 23 (`runs/23_reset_read_abstract.rst`) is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
`76bf7b3` with an empty build folder. It built both revisions to GDS with both ECO rounds, handed them off and
judged them: **SIGNOFF PASS** for `wds` and for `wds_int4` in `func`, `shift` and `capture`. The final revision's
second ECO round and what follows ran in a second session, as `make signoff-final SIGNOFF_FLAGS=--record` in a new
clone of `d9d596a` (records and documents only after `76bf7b3`) on the same build folder. The rebuilt abstracts and
pin tables equal the committed ones. The project's own checks passed except the region density in both revisions
and, in the final revision, the skew among the array read port registers (30.4 ps against the plan's 30 ps); both
are listed in `signoff/pending`.

| Target | Specification | Base revision, run 23 | Final revision, run 23 | Source |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | +18.6 ps (TT +228.3 ps, FF +289.1 ps) | +10.0 ps (TT +204.7 ps, FF +271.9 ps) | sign-off `slack` |
| Hold in func, shift and capture, SS to FF | no violation | **+1.31 ps** at the worst (FF, every mode); SS +17.7 ps, TT +10.8 ps | **+3.66 ps** at the worst (FF, every mode); SS +16.2 ps, TT +11.7 ps | sign-off `slack` |
| Port budgets | met from the mean clock arrival | pass; port skew 50.9 ps in shift (func at SS 25.7 ps) | pass; port skew 24.4 ps (func at SS, every mode) | sign-off `clocks` |
| Port registers, skew among themselves | 30 ps (plan) | DMA 28.9 ps, array read 22.0 ps at SS (26.3 and 24.9 ps at FF) | DMA 19.4 ps, **array read 30.4 ps** at SS (15.8 and 30.4 ps at FF), listed | `make port-clocks` |
| Register clock skew | 30 ps (plan) | **88.3 ps** | **64.1 ps** | sign-off `clocks`, `make port-clocks` |
| Clock slew at TT, data slew | 60 ps, 0.32 ns | 30.5 ps, 0.264 ns | 34.3 ps, 0.271 ns | sign-off `clocks`, `electrical` |
| STATUS and TILES read in the first cycle after a reset | the core's state, at most 7 `cfg_clk` cycles to the acknowledge | pass, acknowledge on edge 4 or 5 | pass, acknowledge on edge 4 or 5 | `test=reset_read`, in sign-off `coverage` and `mutants` |
| No control output unknown after reset (four-state) | 0 | 0 unknown samples | 0 unknown samples (in `make int4-own-checks`) | `make xcheck`, `make int4-xcheck` |
| Abstract: L outline, notch free, notch pins reachable | every layer | pass (built and committed) | pass (built and committed) | `scripts/check_abstract.py` |
| Cells synthesized, placed, hold cells | ceiling 98,000 | 61,997, 70,547, 6,684 | 65,517, 73,385, 6,360 | sign-off `size`, `placement` |
| Wire length, router violations | M2 to M7 | 497,322 um, 0 | 520,791 um, 0 | sign-off `routing` |
| Static IR drop | at most 3% per rail | 2.57% at 126.8 mW, an estimate | 2.59% at 129.5 mW, an estimate | sign-off `ir` |
| Utilization of the L core less macros | 43.5% base, about 47% final | 43.73% | 46.12% | floorplan check |
| SLVT share | at most 35% of cells | 4.45% routed (9.12% synthesized) | 4.20% routed (8.97% synthesized) | `make vt-mix` |
| Half fill (INT4 tiles), read and ingress latency | 512, 4 and 14 cycles | 512, 3 and 10 cycles | 512 (512), 3 and 11 cycles | sign-off `bench` |
| Mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 93.3% and 100%; 99.75% and 99.65% | 93.3% and 95%; 99.76% and 99.66% | sign-off `mutants`, `coverage` |
| Scan shift through every chain | all 16 | 16 of 16 | 16 of 16 | `make scan-shift` |
| Region density | at most 50% a region (plan) | **corner 57.6%** | **corner 57.7%** | floorplan check |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff run` |

Release 1.2 (tag `v1.2`, commit `624ae17`) is run 23's build: `signoff run --release` at `624ae17` over that build
gave SIGNOFF PASS for `wds` (30 passed, recorded figures compared) and for `wds_int4` (31 passed, frozen outline
and pins, recorded figures compared), with the rebuilt abstracts and pin tables equal to the committed ones.
Release 1.0 (tag `v1.0`, commit `44292cb`, run 17) and release 1.1 (tag `v1.1`, commit `240ab09`, run 22) carry the
register port defect and the abstract that covers the notch, which `76bf7b3` mends. Their figures are in their run
records.

## Status

Closed: two lanes (`LANES` = 2) set by the sizing rule, with the bench passing at two, three and four lanes; the
outline derived from the two-lane scan netlist and held by a `die_area_um2` goal; the two-lane review
(`doc/design_review.rst`); the INT4 specification (Kisangani-WDS Specification, section 15), RTL, model and bench
as patches in `eco/int4/`; findings E1, E2 and L2; releases 1.0, 1.1 and 1.2; on `76bf7b3`, the register port after a
reset, the L abstract with the notch free, the four-state check of the final revision, and SIGNOFF PASS of both
revisions on `76bf7b3` with their hand-off views rebuilt (run 23).

Open:

- In the final revision the 523 array read port registers spread over 30.4 ps at SS and FF against the plan's
  30 ps (`buffer.read_zero` is the latest). Their offsets from the mean arrival pass sign-off's port budgets. A
  clock-tree change would need another ECO route of every signal wire, and was not tried. It is listed in
  `signoff/pending` as `port_clocks/int4`.
- Run 23 is not one uninterrupted make: the final revision's second ECO round, final stage, hand-off and sign-off
  ran in a second session on the same build folder. A second clean `make signoff` of `76bf7b3` (about 6 hours)
  should reproduce both databases unaided; it was not run.
- The corner's density is 57.6% against the plan's 50%, because both extractors read the whole window ring and must
  stay beside it. Three placements were tried. It is listed in `signoff/pending`, so the block is not signed off by
  the project's own bar either.
- The register skew is 88.3 ps in the base revision and 64.1 ps in the final revision against the plan's 30 ps.
  The worst hold is +1.31 ps (base) and +3.66 ps (final) at FF, inside the ECO stage's own 5 ps margin: the second
  ECO rounds estimated +5.2 and +5.9 ps, and their routes lost 3.9 and 2.2 ps. Finding S3 stays open.
- The ASAP7 technology LEF has no OVERLAP layer, so a reader with that file drops the abstract's L polygon with a
  warning (ODB-0176); the obstructions still give the L on M1 to M8.
- Error events raised while a `cfg_rst_n` pulse holds the crossings in reset never reach ERROR (Kisangani-WDS
  Interface, sections 9 and 10); no bench run checks it.
- The `test=reset_read` run leaves STATUS `delivered` unchecked, and its TILES read after a `core_rst_n` pulse alone
  cannot tell the old RTL from the new.

The README's figures come from run 23 (commit `76bf7b3`; the final revision's last stages at `d9d596a`, which
changes only records and documents). Later commits add run records and documents, and `7c6ece0` keys a listed
port-register clock miss by revision. At `7c6ece0`, `make int4-own-checks` and the base revision's
`make port-clocks` were run again on run 23's databases, with the same figures.

## Use

The project needs the sign-off command `signoff` installed on the machine, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-test, bench, bench at 3 and 4 lanes, final revision's bench, four-state check of both revisions, check of the committed abstracts, mutants, coverage, flow to placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/wds.toml --only lock,design,bench` |
| `make bench-lanes` | the bench on the RTL at 3 and 4 lanes |
| `make int4-src` | applies the patches of `eco/int4/` to a copy of the RTL, model and bench in `build/int4/src/` |
| `make bench-int4` | the final revision's bench, `signoff run signoff/wds_int4.toml --only lock,design,bench` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement in `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make flow-hold-histogram` | hold cells and the FF hold slack histogram on the global route's estimate |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make flow-final` | the flow to GDS: clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO stage on the routed database, in two rounds: each extracts its input in a session of its own, repairs on those parasitics and routes again; the second starts from the first one's routed result and is left out where that result shows no setup, hold or slew miss; where a stored global route misses a pin (RSZ-0074), the repair runs again from the placement's estimate |
| `make int4-flow-<stage>` | a flow stage of the final revision in `build/int4/flow/`, on the base's outline, pins and macros |
| `make signoff` | both revisions to GDS with their ECO stages, their hand-off views, every sign-off check of each and the project's own checks (`make signoff-base` and `make signoff-final`, run as two jobs: the base's sign-off runs while the final revision is laid out) |
| `make own-checks` | the project's own checks: four-state reset simulation, SLVT share, scan shift through every chain, clock arrival at each interface's port registers, and the floorplan check (`make int4-own-checks` for the final revision, on its patched RTL and build) |
| `make int4-xcheck` | the four-state reset simulation on the final revision's patched RTL |
| `make abstract-check` | the committed abstracts held to the L outline, the free notch and the notch pins (`make handoff` checks each abstract it writes) |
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
