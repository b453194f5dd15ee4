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
