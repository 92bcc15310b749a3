# Forth-CORR partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# twice the partition's estimate of 17,000 cells
cells = 34000

# the partition's share of the 1.6% at the virus power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5

# clocks; in shift mode both pins carry the 25 MHz test clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze, 990.24 um x 1288.98 um (1.3:1), sized for 52%
# utilization of the core less the SRAMs
[[goal]]
figure = "die_area_um2"
max    = 1277000
