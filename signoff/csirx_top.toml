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
name  = "csirx_port"
lef   = "build/csirx_port/csirx_port.lef"
gds   = "build/csirx_port/final.gds"
lib   = { slow = "build/csirx_port/csirx_port_slow.lib", fast = "build/csirx_port/csirx_port_fast.lib" }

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
