# ============================================================================
# csirx_port.toml: sign-off configuration of the receive port partition
# ============================================================================

include = "signoff/csirx_port.limits.toml"
design  = "designs/csirx_port.json"

[files]
synth = "build/csirx_port/synth.v"
odb   = "build/csirx_port/final.odb"
gds   = "build/csirx_port/final.gds"

[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/csirx_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csirx_port.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the scan ports with scan_out tied low"

# Port budgets, derived from the top's budgets and wires
[[timing.port]]
name     = "trio*"
input_ns = [0.0, 0.360]

[[timing.port]]
name      = "stream_*"
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 2.6]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 2.6]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
