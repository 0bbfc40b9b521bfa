# ============================================================================
# csirx_top.toml: sign-off configuration of the receive front end top
# ============================================================================

# csirx_top_bumps.toml holds the supply bumps' feed points for the IR
# analysis; 'make bumps' writes it from the top's floorplan
# (scripts/bump_sources.tcl).
include  = ["signoff/csirx_top.limits.toml", "signoff/csirx_top_bumps.toml"]
design   = "designs/csirx_top.json"
# The top's runs take several times the default time-outs
patience = 3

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

# Word access on the ring host port
[[allow]]
what   = "unread_input"
names  = ["ring_req_addr[0]", "ring_req_addr[1]"]
reason = "byte address of 32-bit registers, whose bits 1:0 are ignored (interface specification, 6.1 Host port)"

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

# Clock-domain crossings (rtl/csirx_reg_handshake.v, rtl/csirx_reset_sync.v)
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_handshake.u_acknowledge_sync.async_in[0]", "u_regs.u_handshake.u_request_sync.async_in[0]"]
reason = "request and acknowledge toggles of the register access handshake, each into a two-stage csirx_sync of the other clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
reason = "raw core reset, asserted asynchronously and released through csirx_reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync_stage1", "u_ring_reset.sync_stage2"]
reason = "raw ring reset, asserted asynchronously and released through csirx_reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset.sync_stage2", "u_regs.u_handshake.u_ring_state_sync.async_in[0]"]
reason = "each side's synchronised reset state, into a csirx_sync of the other clock, so that a request is refused or answered with error while the other side is in reset"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_port*.rst_n", "u_port*.ring_rst_n"]
reason = "raw resets into each partition, where they reach only its own csirx_reset_sync chains; the partition's own run checks that crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_wdata"]
to     = ["u_regs.core_write", "u_regs.core_address", "u_regs.core_wdata"]
reason = "request bundle, held stable by the ring side from before the request toggle changes until the acknowledge returns; captured through a clock gate enabled by the synchronised toggle's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata", "u_regs.u_handshake.acknowledge_error"]
reason = "acknowledge bundle, which changes only together with the acknowledge toggle; the ring side takes it when the synchronised toggle completes the access"
