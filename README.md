# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with two decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks, and INT4 blocks in the final revision) and writes INT8 weights into a ping-pong buffer of
eight 256x128 banks that the MAC array reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`,
0.937 ns) with a 200 MHz register port on `cfg_clk`, on an L-shaped outline whose northeast notch is left to the
array's sequencer.

<img src="runs/22_final_routed.png" alt="Routed final revision" width="480">

*The final revision as routed in run 22 (`scripts/layout_picture.py` on its GDS).*

There are two revisions: the base revision, whose RTL is frozen at commit `2fc4678`, and the final revision, which
adds the INT4 block mode as a patch set in `eco/int4/` on a copy of the frozen RTL, in the same outline with the
same pins. The RTL was first frozen at two lanes at `2a8291f` (release 1.0), and frozen again at `2fc4678` to fix
finding E2 (release 1.1).

## Release 1.1: targets and results

Run 22 (`runs/22_clean_signoff.rst`) is one unattended `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit `d8348d3` with an empty build folder. It built both revisions on the RTL frozen again (`2fc4678`) to GDS with
their ECO stages, handed them off and judged them: **SIGNOFF PASS** for `wds` and for `wds_int4`, in `func`, `shift`
and `capture`, with the final revision's outline and pins equal to the base's. `signoff run --release` on each, in the same clone at
`240ab09` (release 1.1, tag `v1.1`), whose RTL and flow are those of `d8348d3`, passed too. The base revision's routed database
and final DEF are byte for byte those of run 21 (`runs/21_base_two_eco_rounds.rst`), which had first reached this
result from a make that rebuilt from the ECO stage. Run 20 (`runs/20_base_refrozen.rst`) had missed setup by 1.2 ps;
run 21's record traces that to the first ECO round's slew buffer on the offset loop's fan-out, whose wire only the
detailed route showed, and the second ECO round repairs it. The following table gives run 22's figures.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | +5.2 ps (TT +215.5 ps, FF +282.9 ps) | +11.2 ps (TT +214.1 ps, FF +280.4 ps) | sign-off `slack` |
| Hold in func, shift and capture, SS to FF | no violation | +3.7 ps at the worst (FF, every mode); SS +11.0 ps, TT +9.5 ps | **+1.35 ps** at the worst (FF, every mode); SS +11.1 ps, TT +9.0 ps | sign-off `slack` |
| Port budgets | met from the mean clock arrival | pass; port skew 25.5 ps (func at SS 21.2 ps) | pass; port skew 38.5 ps | sign-off `clocks` |
| Port registers, skew among themselves | 30 ps (plan) | DMA 21.9 ps, array read 23.2 ps at SS (15.4 and 28.3 ps at FF) | DMA 24.7 ps, array read 23.4 ps at SS (21.6 and 12.7 ps at FF) | `make port-clocks` |
| Register clock skew | 30 ps (plan) | **51.3 ps** | **69.6 ps** | sign-off `clocks`, `make port-clocks` |
| Clock slew at TT, data slew | 60 ps, 0.32 ns | 27.1 ps, 0.268 ns | 34.6 ps, 0.279 ns | sign-off `clocks`, `electrical` |
| Flags of a block that fails two checks (finding E2) | the first failing check's alone | length_mismatch alone | the same | error and queued-tile bench, `test=check_order` |
| Cells synthesized, placed, hold cells | ceiling 98,000 | 61,279, 68,956, 6,197 | 65,443, 73,407, 6,460 | sign-off `size`, `placement` |
| Wire length, router violations | M2 to M7 | 489,159 um, 0 | 519,344 um, 0 | sign-off `routing` |
| Static IR drop | at most 3% per rail | 2.58% at 126.5 mW, an estimate | 2.59% at 129.7 mW, an estimate | sign-off `ir` |
| Utilization of the L core less macros | 43.5% base, about 47% final | 43.36% | 46.19% | floorplan check |
| SLVT share | at most 35% of cells | 5.02% routed (9.83% synthesized) | 4.62% routed (9.19% synthesized) | `make vt-mix` |
| Half fill (INT4 tiles), read and ingress latency | 512, 4 and 14 cycles | 512, 3 and 10 cycles | 512 (512), 3 and 11 cycles | sign-off `bench` |
| Mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 93.3% and 100%; 99.74% and 99.65% | 93.3% and 95%; 99.76% and 99.66% | sign-off `mutants`, `coverage` |
| Scan shift through every chain | all 16 | 16 of 16 | 16 of 16 | `make scan-shift` |
| Region density | at most 50% a region (plan) | **corner 57.3%** | **corner 57.6%** | floorplan check |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** (frozen outline and pins pass) | `signoff run` |

## Release 1.0 (run 17)

The figures come from run 17 (`runs/17_release_rebuild.rst`): one unattended `make signoff` in a fresh clone of
commit `44292cb` (release 1.0, tag `v1.0`) with an empty build folder, which built both revisions to GDS with their
ECO stages, handed them off and judged them with the locked limits compared. Both verdicts were SIGNOFF PASS, and
`signoff run --release` on each, in the same clone at `44292cb`, passed too. Every figure equals that of run 16,
which first built this release.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | +5.2 ps (TT +188.5 ps, FF +267.1 ps) | +11.5 ps (TT +175.5 ps, FF +257.3 ps) | sign-off `slack` |
| Hold in func, shift and capture, SS to FF | no violation | +11.0 ps at the worst (FF, every mode); SS +30.5 ps, TT +20.1 ps | +11.8 ps at the worst (FF, every mode); SS +24.4 ps, TT +16.5 ps | sign-off `slack` |
| Port budgets (DMA 470 ps, array and handshakes 375 ps, control 2.2 ns) | met from the mean clock arrival | pass; port skew 39.2 ps (func at SS 28.8 ps) | pass; port skew 34.6 ps (func at SS 32.7 ps) | sign-off `clocks` |
| Port registers, skew among themselves | 30 ps (plan) | **DMA 31.7 ps, array read 30.5 ps** at SS; offsets 28.8 and 21.5 ps against 46.9 | **DMA 32.2 ps, array read 30.4 ps** at SS, DMA 31.8 ps at FF; offsets 32.7 and 22.7 ps | `make port-clocks` |
| Register clock skew | 30 ps (plan) | **80.6 ps** (151 ps in run 11) | **69.8 ps** | sign-off `clocks`, `make port-clocks` |
| Clock slew at TT | at most 60 ps | 29.5 ps | 30.6 ps | sign-off `clocks` |
| Data slew | at most 0.32 ns | 0.296 ns (FF), none over | 0.298 ns (SS), none over | sign-off `electrical` |
| Half fill time (two lanes) | 512 cycles | 512 | 512 (INT4 tiles: 512) | bench, `test=workload` |
| Array read latency | at most 4 cycles | 3 | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | 11 | bench, `test=latency` |
| Block queued behind its own beat (finding S3) | not bounded | 41 | 42 | bench, `ingress_queued_latency_cycles` |
| Block queued behind an earlier tile (finding L2) | not bounded | 38 (last block 69) | 39 (70) | error and queued-tile bench, `test=queued_tiles` |
| Flags of a block that fails two checks (finding E2) | the first failing check's alone | **length_mismatch and run_overflow** (fixed at `2fc4678`) | **the same** | error and queued-tile bench, `test=check_order` |
| Bench at 3 and 4 lanes | accepted range 2 to 4 | pass (352 and 256 cycles) | -- | `make bench-lanes` |
| Outline | L, notch about a quarter | 226.152 x 189.540 um, notch 110.808 x 90.180 um (23.3%) | the same outline and pins, judged by sign-off `frozen` | goal `die_area_um2`, run 13 |
| Utilization of the L core less macros | 43.5% base, about 47% final | 43.48% | 46.21% | floorplan check |
| Region density | at most 50% a region (plan) | **corner 57.3%** | **corner 57.6%, notch corner 50.2%** | floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, 492,165 um | M2 to M7, 0 router violations, 528,279 um | sign-off `routing` |
| Static IR drop | at most 3% per rail | 2.57% (17.96 mV) at 126.9 mW, an estimate with typical-only macros | 2.60% (18.17 mV) at 130.0 mW, an estimate | sign-off `ir` |
| DRC and LVS | clean | pass (no marker beyond stock blocks') | pass | sign-off `drc`, `lvs` |
| SLVT share | at most 35% of cells | 4.44% routed (9.42% synthesized) | 4.35% routed (9.30% synthesized) | `make vt-mix` |
| Cells | about 49,000 planned, ceiling 98,000 | 61,487 synthesized, 72,391 placed, 9,368 hold cells | 65,553 synthesized, 76,907 placed, 9,988 hold cells | sign-off `size`, `placement` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 95% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.65% of branches | 99.76% of lines, 99.66% of branches | sign-off `coverage` |
| Scan shift through every chain | all 16 | 16 of 16 | 16 of 16 | `make scan-shift` |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** from the clean make, and with `--release`, at `44292cb` | **SIGNOFF PASS** from the clean make, and with `--release`, at `44292cb` (frozen outline and pins pass) | `signoff run` |

## Status

Closed: two lanes (`LANES` = 2) set by the sizing rule, with the bench passing at two, three and four lanes; the
outline derived from the two-lane scan netlist and held by a `die_area_um2` goal; the two-lane review
(`doc/design_review.rst`, findings L1 to L7); the INT4 specification (Kisangani-WDS Specification, section 15), RTL,
model and bench as patches in `eco/int4/`; the error and queued-tile bench, which measures the waits behind an earlier
tile (finding L2) and covers tiles with several bad blocks (finding E1); and release 1.0 (tag `v1.0`, commit
`44292cb`), which one `make signoff` from a clean checkout (run 17) built and judged SIGNOFF PASS for `wds` and
`wds_int4` in `func`, `shift` and `capture`, and which `signoff run --release` passed too. Since the release, finding
E2 is fixed (RTL frozen again at `2fc4678`, the check-order run now among the sign-off benches), and both revisions on
that RTL get SIGNOFF PASS from one `make signoff` in a clean checkout (run 22, commit `d8348d3`), with the final
revision in the base's outline and pins, and with `signoff run --release` (release 1.1, tag `v1.1`, commit `240ab09`): the ECO stage has a second round on the first one's routed result, the port
registers meet the plan's 30 ps after routing, hold repair needs about 3,200 fewer cells, and the abstract is a cover
that follows from the outline, pins and grid alone, so a clean `make signoff` no longer needs a first build to commit
it. The project's own bar still has the region density open.

Open:

- The corner's density is 57.3% (final revision 57.6%) against the plan's 50%, because both extractors read the whole window ring and must
  stay beside it. Three placements were tried. It is listed in `signoff/pending`, so the block is not signed off by
  the project's own bar either.
- The register skew is 51.3 ps (final revision 69.6 ps) against the plan's 30 ps. The worst hold is +3.7 ps at FF in
  the base and +1.35 ps in the final revision, inside the ECO stage's own 5 ps margin: the second ECO round is left out
  where the first round's result has no miss, even with less hold than that margin, as in the final revision. The ECO stage's setup estimate was 6.6 ps (second round) and 12.1 ps (first round) better than
  sign-off. Finding S3 stays open.

The README's figures come from run 22 (release 1.1, built at commit `d8348d3`, tagged at `240ab09`) and run 17 (release
1.0, commit `44292cb`); later commits add only the run records and documents.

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
| `make flow-hold-histogram` | hold cells and the FF hold slack histogram on the global route's estimate |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make flow-final` | the flow to GDS: clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO stage on the routed database, in two rounds: each extracts its input in a session of its own, repairs on those parasitics and routes again; the second starts from the first one's routed result and is left out where that result shows no setup, hold or slew miss; where a stored global route misses a pin (RSZ-0074), the repair runs again from the placement's estimate |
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
