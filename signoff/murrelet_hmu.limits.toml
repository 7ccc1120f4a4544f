# Murrelet-HMU top level: the specification's limits

kind = "block"
kit  = "asap7"
cells = 22000                  # ceiling: twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 1.5              # top's share of the 2% per rail; partitions hold 0.5

[routing]
top_layer        = "M7"        # signals and tree trunks; M8 and M9 carry power
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # bound on clk/ring_clk crossings and asynchronous resets

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode

[[timing.port]]
name      = "head*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "mig_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 3.2]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# SRAM power for drop analysis (estimate)

[power]
macro_mw.fakeram_256x64 = 4.0

# Throughput: sustained workload, 4,096-cycle epochs, 98% of the ideal 3,750

[[goal]]
figure = "bench_records_per_kcycle"
min    = 3675

# Outline fixed at RTL freeze: 286.848 x 200.880 um die, partitions and channels of 12 um or less

[[goal]]
figure = "die_area_um2"
min    = 57622
max    = 57623
