kind = "block"
kit = "asap7"

# twice the estimate of 32,000 cells for the top's own logic
cells = 64000

[limits]
# 3% at 1.25 times power-virus power is 2.4% at virus power, shared as 1.4% top and 1.0% pipe
ir_drop_pct = 1.4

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

# descriptors from encapsulation, which abuts the north edge
[[timing.port]]
name = "desc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# releases to egress, across a channel
[[timing.port]]
name = "rel_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "scan_shift", "mbist"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# scan, test and the rest: half the period of their clock
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each pipe at 1.19 Gpps or more, every descriptor deferred once
[[goal]]
figure = "bench_release_per_kcycle"
min = 992

# conforming descriptor without contention, input to release
[[goal]]
figure = "bench_conform_latency_cycles"
max = 12

# outline frozen at RTL freeze: 725.760 x 241.920 um, 3:1 over the four partitions in a row
[[goal]]
figure = "die_area_um2"
min = 175558
max = 175594
