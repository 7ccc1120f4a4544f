# ============================================================================
# hmu_ingress.toml : sign-off configuration of the ingress partition
# ============================================================================

include = "signoff/hmu_ingress.limits.toml"
design  = "designs/hmu_ingress.json"

[files]
synth = "build/hmu_ingress/1_synth.v"
odb   = "build/hmu_ingress/6_final.odb"
gds   = "build/hmu_ingress/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/hmu_ingress_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/hmu_ingress_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Unread inputs

[[allow]]
what   = "unread_input"
names  = ["head*_rec[0]", "head*_rec[1]", "head*_rec[2]", "head*_rec[3]", "head*_rec[4]", "head*_rec[5]", "head*_rec[6]", "head*_rec[7]", "head*_rec[8]", "head*_rec[9]", "head*_rec[10]", "head*_rec[11]", "head*_rec[42]", "head*_rec[43]", "head*_rec[44]", "head*_rec[45]"]
reason = "the byte offset (bits 11 to 0), the write flag (bit 45) and the reserved bits (44 to 42) of an access record are not used by the count (Murrelet-HMU Interface, section 3)"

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
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "upd*"
modes     = ["func"]
input_ns  = [-0.04, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "epoch_end"
modes     = ["func"]
input_ns  = [-0.04, 0.65]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.04, 0.65]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [-0.04, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [-0.04, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "upd*"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name      = "epoch_end"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [-0.04, 3.25]
output_ns = [0.0, 3.25]
