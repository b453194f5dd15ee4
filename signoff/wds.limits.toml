# ==============================================================================
# wds.limits.toml  Kisangani-WDS sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 98000                        # ceiling: twice the planned 49,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128    = 5.0
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.937                 # crossings and asynchronous inputs

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "seq_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "ctrl_*"
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_half_fill_cycles"       # first to last bank write of a half, two lanes
max    = 512

[[goal]]
figure = "bench_read_latency_cycles"    # array read, address to data
max    = 4

[[goal]]
figure = "bench_ingress_latency_cycles" # DMA beat to bank write, FIFO empty
max    = 14
