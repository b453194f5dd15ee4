# Kisangani-WDS

Kisangani-WDS is the compressed-weight decompression streamer of one NPU core. It takes compressed weight tiles
from the reordering DMA, 256 bits a cycle, expands them with four decoder lanes (dense, zero-run, bitmap-sparse and
4-bit palette blocks) and writes INT8 weights into a ping-pong buffer of eight 256x128 banks that the MAC array
reads 512 bits a cycle. It is built in ASAP7 at 1.067 GHz (`core_clk`, 0.937 ns) with a 200 MHz register port on
`cfg_clk`, on an L-shaped outline whose northeast notch is left to the array's sequencer.

![Placed design, cell density by 5 um bin, macros grey](runs/placed.png)

The picture shows the placed design of run 05: the FIFO macros in the southwest corner, bank columns 0 and 1 in
the west arm and 2 and 3 in the south arm, each pair facing its lane channel.

## Targets and results

The figures below come from the RTL of commit `e881f99`: the placement of run 05 and the bench and mutant runs of that commit. The design is
**not signed off**: it has been placed but not yet routed, and no full sign-off run has been made.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 0.937 ns | WNS -40.2 ps, TNS -0.43 ns | run 05, detailed placement, ideal clocks |
| Placed slack target before routing | WNS no worse than -47 ps | met (-40.2 ps) | run 05 |
| Hold at SS and FF | no violation | not run (no clock tree yet) | |
| Half fill time (four lanes) | 256 cycles | 256 | bench, `test=workload` |
| Array read latency | at most 4 cycles | 3 | bench, `test=latency` |
| Ingress to bank write, FIFO empty | at most 14 cycles | 10 | bench, `test=latency` |
| Utilization of the L core less macros | 43.5% | 43.47% | run 05, floorplan check |
| Region density | none above 50% | corner 48.3%, west arm 40.7%, south arm 34.7%, notch corner 41.2% | run 05, floorplan check |
| SLVT share | at most 35% of cells | 5.2% | run 05, floorplan check |
| Outline | L, notch at the northeast | 284.256 x 189.540 um, notch 115.236 x 90.180 um | run 05 |
| Signal layers | M1 to M7 | M2 to M7 set in the flow; not routed | |
| Static IR drop | at most 3% per rail | not run | |
| Cells | about 49,000 (ceiling 98,000) | 96,867 | run 04, synthesis |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (second draw 26 of 30, 17 of 20) | `signoff run --only mutants`, commit `c011b78` |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.65% of branches | `signoff run --only coverage`, commit `c011b78` (not yet in CI) |

## Status

Closed: the full-size RTL with its reference model and self-checking bench (eleven runs, all passing), mutants, the
four-state reset check, the constraints of the three modes (`signoff run --early` passes on the placed database),
and the placed L floorplan with its own check (outline, notch, macros, pins, utilization, region density, scan
chains, routing layers).

Open: the clock tree, routing, GDS and the full sign-off run; hold repair; the scan-enable buffer tree (its net
reports a slew of about 140 ns after placement); coverage in CI; the scan shift simulation; gate-level simulation.
Mutants that still survive and need a better test: a one-cycle delay in the aligner's shift carry
(`shift_carry`), the FIFO read prefetch (`fifo_read`, which only delays credits), the control-word start
(`control_start`, a crossing fault that zero-delay simulation cannot show) and a clock gate's test pin held low.
The only uncovered RTL is the carry into the upper half of the tile counter, which needs 65,536 tiles.
The cell count is about twice the first estimate (see `runs/01_first_synthesis.rst`), with `LANES` kept at 4.

## Use

The project needs the sign-off command `signoff` installed on the machine, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, bench, four-state check, mutants, flow to placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/wds.toml --only lock,design,bench` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement in `build/flow/` |
| `make flow-check` | the floorplan and scan check on the placed database |
| `make vectors` | writes the bench's vectors in `tests/cases/` from the reference model |
| `make signoff` | the flow to GDS and every sign-off check (not yet run) |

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
