# ============================================================================
# csirx_top.toml: sign-off configuration of the receive front end top
# ============================================================================

include = "signoff/csirx_top.limits.toml"
design  = "designs/csirx_top.json"

[files]
synth = "build/csirx_top/synth.v"
odb   = "build/csirx_top/final.odb"
gds   = "build/csirx_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "csirx_port"
lef  = "build/csirx_port/abstract/csirx_port.lef"
gds  = "build/csirx_port/final.gds"
lib  = { slow = "build/csirx_port/abstract/csirx_port_SS.lib", typical = "build/csirx_port/abstract/csirx_port_TT.lib", fast = "build/csirx_port/abstract/csirx_port_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/csirx_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csirx_top.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the scan ports with scan_out tied low"

# Port budgets in scan shift, as written for the functional mode
[[timing.port]]
name     = "port*_trio*"
modes    = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name      = "out*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "ring_req*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "ring_rsp*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Resets drive the internal resets directly in test mode
[[timing.port]]
name     = "*rst_n"
modes    = ["shift"]
input_ns = [0.0, 1.0]

# Scan data
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10
