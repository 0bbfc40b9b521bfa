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
scheme = "qualified"
from   = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_wdata"]
to     = ["u_regs.core_write", "u_regs.core_address", "u_regs.core_wdata"]
reason = "request bundle, held stable by the ring side from before the request toggle changes until the acknowledge returns; captured through a clock gate enabled by the synchronised toggle's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata", "u_regs.u_handshake.acknowledge_error"]
reason = "acknowledge bundle, which changes only together with the acknowledge toggle; the ring side takes it when the synchronised toggle completes the access"
