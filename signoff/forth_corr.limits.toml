# Forth-CORR top level: the specification's limits and goals

kind = "block"
kit  = "ihp-sg13g2"

# twice the top's own estimate of 14,000 cells
cells = 28000

# 24 mV at 1.25 times the virus power is 1.6% at the virus power,
# shared as 0.8% for the top and 0.8% inside a partition
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5

# clocks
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
name           = "jtag_tck"
modes          = ["func", "shift", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# sample input, west edge
[[timing.port]]
name     = "smp_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 3.4]

# code load, north edge
[[timing.port]]
name      = "code_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# dump output, north edge
[[timing.port]]
name      = "dump_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# register ring, east edge
[[timing.port]]
name     = "ring_in_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 9.0]

# test access port, south edge
[[timing.port]]
name     = "jtag_tms"
modes    = ["func", "shift", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name     = "jtag_tdi"
modes    = ["func", "shift", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "jtag_tdo"
modes     = ["func", "shift", "mbist"]
output_ns = [0.0, 10.0]

# scan, south edge
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# outline at RTL freeze, 4131.36 um x 1874.88 um (2.2:1): four partitions
# in a row with 25 um channels below the top's own strip
[[goal]]
figure = "die_area_um2"
max    = 7746000

# 64 channels x 64 samples every 256 cycles, from the workload run
[[goal]]
figure = "bench_channel_samples_per_kcycle"
min    = 16000

# last flush to new NCO words in the partition, from a run without contention
[[goal]]
figure = "bench_epoch_update_cycles"
max    = 100
