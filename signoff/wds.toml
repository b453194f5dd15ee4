# ==============================================================================
# wds.toml  Sign-off configuration of the wds block
# ==============================================================================

include = "signoff/wds.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/wds/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/wds/base/6_final.odb"
gds   = "build/flow/results/asap7/wds/base/6_final.gds"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# Tiles with several bad blocks, blocks that fail two checks, and tiles queued
# behind an earlier tile
[[extra_bench]]
top      = "wds_queue_error_tb"
files    = ["tb/wds_queue_error_tb.sv"]
plusargs = ["+test=bad_blocks", "+test=bad_blocks +seed=2", "+test=check_order", "+test=queued_tiles"]

# TILES and STATUS read in the first cycle after each reset alone. The main
# bench already has the twelve runs that the sign-off command allows.
[[extra_bench]]
top      = "wds_tb"
files    = ["tb/wds_tb.sv"]
plusargs = ["+test=reset_read"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit's model of the register file has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops before the floorplan and are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctrl_addr[0]", "ctrl_addr[1]", "ctrl_wdata[7]", "ctrl_wdata[8]", "ctrl_wdata[9]", "ctrl_wdata[10]", "ctrl_wdata[11]", "ctrl_wdata[12]", "ctrl_wdata[13]", "ctrl_wdata[14]", "ctrl_wdata[15]", "ctrl_wdata[16]", "ctrl_wdata[17]", "ctrl_wdata[18]", "ctrl_wdata[19]", "ctrl_wdata[20]", "ctrl_wdata[21]", "ctrl_wdata[22]", "ctrl_wdata[23]", "ctrl_wdata[24]", "ctrl_wdata[25]", "ctrl_wdata[26]", "ctrl_wdata[27]", "ctrl_wdata[28]", "ctrl_wdata[29]", "ctrl_wdata[30]", "ctrl_wdata[31]"]
reason = "the control port ignores the byte-address bits below a word, and no writable field reaches above bit 6 (ERROR), so the register map reserves the higher write-data bits"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized into both domains"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode passes each reset pin straight to its registers, and the tester drives it synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["*control_request", "*control_seen", "*status_request", "*status_seen"]
reason = "request and acknowledge toggles of the control and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["*control_held", "*status_held"]
reason = "words held from their request toggle until the acknowledge returns"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die's bounding box as fixed at RTL freeze, 226.152 x 189.540 um, held
# by both revisions.
[[goal]]
figure = "die_area_um2"
max    = 42866

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Abstract and pin table as committed, against those that make handoff builds.
[[rebuilt]]
committed = "handoff/base/wds.lef"
built     = "build/handoff/base/wds.lef"

[[rebuilt]]
committed = "handoff/base/wds_pins.csv"
built     = "build/handoff/base/wds_pins.csv"
