kind = "block"
kit = "asap7"

# Twice the top's own planned 59,300 cells at 24 MSHRs, because synthesis settings alone move the
# count by half. The frozen RTL gave 59,296, against a first estimate of 18,000 at 16 MSHRs.
cells = 118600

# The 3% static drop of each rail is shared, 2% at the top and 1% inside each partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "l1_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "da_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ha_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Tester budget, 40% of the shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# BENCH FIGURES
[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_request_latency_cycles"
max = 9

[[goal]]
figure = "bench_probe_latency_cycles"
max = 10

# Under 6,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 5999

# OUTLINE
# Fixed at RTL freeze: the L in a 291.6 um square, whose bounding box this figure counts
[[goal]]
figure = "die_area_um2"
max = 85100
