# Murrelet-HMU ingress partition: the specification's limits

kind = "block"
kit  = "asap7"
cells = 38000                  # ceiling: twice the partition's 19,000-cell estimate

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

# Outline fixed at RTL freeze: 48.168 x 196.560 um die at 52% utilization

[[goal]]
figure = "die_area_um2"
min    = 9467
max    = 9468
