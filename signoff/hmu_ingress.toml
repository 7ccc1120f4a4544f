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
