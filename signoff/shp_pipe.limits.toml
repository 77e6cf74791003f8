kind = "block"
kit = "asap7"

# twice the estimate of 70,000 cells a pipe
cells = 140000

[limits]
# 3% at 1.25 times power-virus power is 2.4% at virus power, shared as 1.4% top and 1.0% pipe
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.833

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# outline frozen at RTL freeze: 148.608 x 222.480 um, 1.5:1 at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33059
max = 33066
