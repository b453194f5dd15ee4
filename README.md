# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with four decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks) and writes INT8 weights into a ping-pong buffer of eight 256x128 banks that the MAC array
reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`, 0.937 ns) with a 200 MHz register port on
`cfg_clk`, on an L-shaped outline whose northeast notch is left to the array's sequencer.

![Routed design, metal M2 to M9 of the GDS](runs/routed.png)

The picture shows the routed GDS of run 11: the L with the notch at the northeast, the FIFO macros in the southwest
corner, bank columns 0 and 1 in the west arm and 2 and 3 in the south arm, under the M5 to M8 supply grid.

## Targets and results

The figures below come from run 11: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `ca5ec40` with
an empty build folder, through the flow to GDS, every sign-off check in the three modes and the project's own checks,
in 111 minutes. The RTL is that of commit `e881f99`, frozen as the base revision. `runs/signoff.csv` is that run's
record. The design is **not signed off**: the verdict was SIGNOFF FAIL (24 checks pass; slack open; clocks and
electrical failed), where every failing item stood on the pending list and the two failures beyond it were rows of
that list whose items now pass (see `runs/11_clean_signoff.rst`). `signoff/pending` now lists this run's misses.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | **WNS -41.1 ps**, 68 endpoints, TNS -0.68 ns (TT +175 ps, FF +257 ps) | sign-off, run 11 |
| Hold at SS and FF | no violation | **-3.0 ps at FF** (4 endpoints); test modes **-12.6 ps** on the reset pins | sign-off, run 11 |
| Port budgets (DMA 470 ps, array and handshakes 375 ps, control 2.2 ns) | as specified | set and judged from the mean clock arrival; **array read registers 52.7 ps from the mean** against 46.9 ps; DMA 24.2 ps | sign-off `clocks`, run 11 |
| Clock slew at TT | at most 60 ps | 35.5 ps | sign-off, run 11 |
| Register clock skew at SS | 30 ps (plan) | **151 ps** | `make own-checks`, run 11 |
| Slew of data pins | at most 0.32 ns (Liberty) | **150 pins over at SS**, worst 0.386 ns | sign-off `electrical`, run 11 |
| Half fill time (four lanes) | 256 cycles | 256 | bench, `test=workload` |
| Array read latency | at most 4 cycles | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | bench, `test=latency` |
| Utilization of the L core less macros | 43.5% | 43.47% (scan netlist) | run 06, floorplan check |
| SLVT share | at most 35% of cells | 5.4% routed (10.7% synthesized) | `make vt-mix`, run 11 |
| Outline | L, notch at the northeast | 284.256 x 189.540 um, notch 115.236 x 90.180 um | run 05 |
| Signal layers | M1 to M7 | M2 to M7, no router violation, 880,383 um | sign-off `routing`, run 11 |
| Static IR drop | at most 3% per rail | 2.56% (17.9 mV) at 143.9 mW, an estimate with abstract macros | sign-off `ir`, run 11 |
| DRC and LVS | clean | pass (no marker beyond stock blocks') | sign-off, run 11 |
| Cells | about 49,000 (ceiling 98,000) | 96,855 synthesized, 112,404 placed | sign-off `size` |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 100% | sign-off, run 11 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.65% of branches | sign-off, in CI |

## Status

Closed: the full-size RTL (frozen at `e881f99`) with its reference model and self-checking bench (twelve runs,
passing on the RTL and the final netlist), mutants and coverage in CI, the four-state reset check, the constraints
of the three modes, the placed L floorplan with its own check, scan chains that shift in simulation on the routed
netlist (16 of 16), global and detailed routing without violation, the GDS with clean DRC and LVS, static IR drop,
the hand-off views (`make handoff`), and one `make signoff` from a clean checkout to a verdict in every mode
(run 11). Since run 09: `test_mode`, the scan inputs and the scan outputs are buffered (electrical passes for them),
and the clock slew at TT meets 60 ps after the leaf clock buffers were split by location (`flow/clock_split.tcl`).

Open, each in `signoff/pending`: setup at SS (-41.1 ps, the offset loop's fan-out to lane 0's extractor, 43 ps of it
skew), hold at FF (-3.0 ps) and on the test-mode reset paths (-12.6 ps; the constraints that hid these paths from
repair are mended since, in commit `2473862`, not yet through a layout), 150 data pins a little over the slew limit,
the array read port registers (52.7 ps from the mean arrival) and the register skew (151 ps against the plan's
30 ps). The ECO stage (`make flow-eco`) is not on the path to GDS (run 12): on a copy of run 11's database, once its
routing removed the old wires and its legalization let resized cells move, it routed to 0 violations and took setup
from -41.1 to -17.7 ps, mended the test-mode reset hold and cleared 140 of the 150 slew misses, but it left a new
hold miss of -41.9 ps at SS on one scan input (and 10 pins at 0.485 ns of slew) on the nets from the aligner's issue
position to the lanes' palette copies. The GDS and the figures above therefore remain run 11's. The three mutants that survive are equivalent.
Finding S3 (ingress latency of a block held behind its own tile) stays open. The final revision with the INT4 mode
has not been started. The cell count is about twice the first estimate (see `runs/01_first_synthesis.rst`), with
`LANES` kept at 4.

## Use

The project needs the sign-off command `signoff` installed on the machine, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, bench, four-state check, mutants, coverage, flow to placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/wds.toml --only lock,design,bench` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement in `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make flow-final` | the flow to GDS: clock tree, global and detailed routing, final report and GDS |
| `make flow-eco` | the ECO stage on the routed database: repair on extracted parasitics, then routing again (not yet on the path to GDS) |
| `make signoff` | the flow to GDS, every sign-off check, then the project's own checks (`make own-checks`) |
| `make own-checks` | the project's own checks: four-state reset simulation, SLVT share, scan shift through every chain, clock arrival at each interface's port registers |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, pin table and one Liberty view for each corner in `build/handoff/` |

`build/` is a link to a folder under `/var/cache` on the development machine; a fresh checkout makes it a plain
folder. Stages are rebuilt when their inputs' content changes (`scripts/stamps.py`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, and the register-file model |
| `tb/`, `model/`, `tests/cases/` | top-level bench, reference model and generated vectors |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | flow settings by stage, floorplan generator, scan scripts and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |
