# ============================================================================
# hmu_slice.toml : sign-off configuration of the count slice
# ============================================================================

include = "signoff/hmu_slice.limits.toml"
design  = "designs/hmu_slice.json"

[files]
synth = "build/hmu_slice/1_synth.v"
odb   = "build/hmu_slice/6_final.odb"
gds   = "build/hmu_slice/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/hmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/hmu_slice_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Crossings between ring_clk and clk (Murrelet-HMU Plan, section 4)

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.u_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the ring bridge, each taken into the other clock by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ring_node.ring_down", "u_ring_node.u_bridge.settle[3]"]
reason = "each side's down flag, raised while that side is in reset, taken into the other clock by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_write", "u_ring_node.frame_address"]
to     = ["u_ring_node.u_bridge.reg_write", "u_ring_node.u_bridge.reg_addr"]
reason = "request fields held by the ring side from the request toggle until the acknowledge returns; the clk side takes them when the synchronized request toggle differs from its acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_bridge.ack_down", "u_ring_node.u_bridge.ack_error", "u_ring_node.u_bridge.ack_data"]
to     = ["u_ring_node.status", "u_ring_node.frame_data"]
reason = "acknowledge fields held by the clk side until the next request; the ring side takes them when the synchronized acknowledge toggle equals its request toggle"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# Port budgets, own to the partition

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.04, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [-0.04, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name      = "slice_id*"
modes     = ["func"]
input_ns  = [-0.04, 5.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]
output_ns = [0.0, 3.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
