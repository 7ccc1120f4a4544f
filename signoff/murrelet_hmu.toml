# ============================================================================
# murrelet_hmu.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/murrelet_hmu.limits.toml", "signoff/murrelet_hmu.power.toml"]
design  = "designs/murrelet_hmu.json"
patience = 4

[files]
synth = "build/murrelet_hmu/1_synth.v"
odb   = "build/murrelet_hmu/6_final.odb"
gds   = "build/murrelet_hmu/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/sdc/murrelet_hmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/murrelet_hmu_shift.sdc"]

# Macros

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "hmu_ingress"
lef  = "build/hmu_ingress/abstract/hmu_ingress.lef"
gds  = "build/hmu_ingress/6_final.gds"
lib  = { slow = "build/hmu_ingress/abstract/hmu_ingress_slow.lib", typical = "build/hmu_ingress/abstract/hmu_ingress_typical.lib", fast = "build/hmu_ingress/abstract/hmu_ingress_fast.lib" }

[[macro]]
name = "hmu_slice"
lef  = "build/hmu_slice/abstract/hmu_slice.lef"
gds  = "build/hmu_slice/6_final.gds"
lib  = { slow = "build/hmu_slice/abstract/hmu_slice_slow.lib", typical = "build/hmu_slice/abstract/hmu_slice_typical.lib", fast = "build/hmu_slice/abstract/hmu_slice_fast.lib" }

# Crossings between ring_clk and clk (Murrelet-HMU Plan, section 4)

[[crossing]]
scheme = "synchroniser"
from   = ["u_node.request_toggle", "u_node.u_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the ring bridge, each taken into the other clock by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_node.ring_down", "u_node.u_bridge.settle[3]"]
reason = "each side's down flag, raised while that side is in reset, taken into the other clock by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_node.frame_write", "u_node.frame_address"]
to     = ["u_node.u_bridge.reg_write", "u_node.u_bridge.reg_addr"]
reason = "request fields held by the ring side from the request toggle until the acknowledge returns; the clk side takes them when the synchronized request toggle differs from its acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_node.u_bridge.ack_down", "u_node.u_bridge.ack_error", "u_node.u_bridge.ack_data"]
to     = ["u_node.status", "u_node.frame_data"]
reason = "acknowledge fields held by the clk side until the next request; the ring side takes them when the synchronized acknowledge toggle equals its request toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_clk_reset_sync.stage", "u_ring_reset_sync.stage"]
reason = "asynchronous reset pins, each synchronized once at the top by a two-stage reset synchronizer of its clock (Murrelet-HMU Plan, section 4)"

[[crossing]]
scheme = "qualified"
from   = ["u_node.frame_data"]
to     = ["u_node.u_bridge.reg_wdata"]
reason = "write data of a ring request, held by the ring side from the request toggle until the acknowledge returns; the clk side takes it with the request fields"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# Port budgets beyond the specification's

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "mig_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
