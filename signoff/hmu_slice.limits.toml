# Murrelet-HMU count slice partition: the specification's limits

kind = "block"
kit  = "asap7"
cells = 40000                  # ceiling: twice the partition's 20,000-cell estimate

[limits]
ir_drop_pct = 0.5              # partition's share of the 2% per rail; the top holds 1.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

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

# SRAM power for drop analysis (estimate)

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline fixed at RTL freeze: 89.424 x 92.880 um die at 54% utilization

[[goal]]
figure = "die_area_um2"
min    = 8305
max    = 8306
