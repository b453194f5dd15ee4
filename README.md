# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with four decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks) and writes INT8 weights into a ping-pong buffer of eight 256x128 banks that the MAC array
reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`, 0.937 ns) with a 200 MHz register port on
`cfg_clk`, on an L-shaped outline whose northeast notch is left to the array's sequencer.

![Routed design, metal M2 to M9 of the GDS](runs/routed.png)

The picture shows the routed GDS of run 08: the L with the notch at the northeast, the FIFO macros in the southwest
corner, bank columns 0 and 1 in the west arm and 2 and 3 in the south arm, under the M5 to M8 supply grid.

## Targets and results

The figures below come from the recorded full sign-off run (run 09, `make signoff SIGNOFF_FLAGS=--record`) on the
layout of run 08, from the RTL of commit `e881f99`, which is frozen as the base revision; the commit that adds
`runs/signoff.csv` holds the configuration of that run. The design is **not signed off**: the verdict is SIGNOFF
OPEN (25 checks pass; slack, clocks and electrical are open), and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | **WNS -67.4 ps**, 202 endpoints, TNS -3.60 ns (TT +150 ps, FF +243 ps) | sign-off, run 09 |
| Hold at SS and FF | no violation | **-10.4 ps at FF** (86 endpoints); test modes **-27.4 ps** on the reset pins | sign-off, run 09 |
| Port budgets (DMA 470 ps, array and handshakes 375 ps, control 2.2 ns) | as specified | set and judged from the mean clock arrival; **port registers 65.9 ps from the mean** against 46.9 ps | sign-off `clocks`, run 09 |
| Clock slew at TT | at most 60 ps | **183 ps** (272 register clock pins) | sign-off, run 09 |
| Half fill time (four lanes) | 256 cycles | 256 | bench, `test=workload` |
| Array read latency | at most 4 cycles | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | bench, `test=latency` |
| Utilization of the L core less macros | 43.5% | 43.47% (scan netlist) | run 06, floorplan check |
| SLVT share | at most 35% of cells | 5.5% routed (10.7% synthesized) | `make vt-mix`, run 09 |
| Outline | L, notch at the northeast | 284.256 x 189.540 um, notch 115.236 x 90.180 um | run 05 |
| Signal layers | M1 to M7 | M2 to M7, no router violation | sign-off `routing` |
| Static IR drop | at most 3% per rail | 2.56% (17.9 mV) at 143.3 mW, an estimate with abstract macros | sign-off `ir` |
| DRC and LVS | clean | pass (no marker beyond stock blocks') | sign-off, run 09 |
| Cells | about 49,000 (ceiling 98,000) | 96,855 synthesized, 108,477 placed | sign-off `size` |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 100% | sign-off, run 09 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.65% of branches | sign-off, in CI |

## Status

Closed: the full-size RTL (frozen at `e881f99`) with its reference model and self-checking bench (twelve runs,
passing on the RTL and the final netlist), mutants and coverage in CI, the four-state reset check, the constraints
of the three modes, the placed L floorplan with its own check, scan chains that shift in simulation on the routed
netlist (16 of 16), the clock trees, global and detailed routing without violation, the GDS with clean DRC and LVS,
static IR drop, and the hand-off views (`make handoff`).

Open, each in `signoff/pending`: setup at SS (-67.4 ps, the offset loop's fan-out to lane 3's extractor), hold at FF
and on the test-mode reset paths, the clock tree (skew 162 ps against the plan's 30 ps, port registers 65.9 ps from
the mean, clock slew 183 ps), the slew of `test_mode` (no buffer tree, 1.82 ns) and the missing buffers at the scan
outputs. The ECO stage repairs setup and hold in its estimate, but the routing of its result did not converge, so
the GDS is the router's (run 08). The three mutants that survive are equivalent. Finding S3 (ingress latency of a
block held behind its own tile) stays open. The final revision with the INT4 mode has not been started. The cell
count is about twice the first estimate (see `runs/01_first_synthesis.rst`), with `LANES` kept at 4.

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
