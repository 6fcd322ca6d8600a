kind = "block"
kit = "asap7"

# Twice the planned 11,300 cells, because synthesis settings alone move the count by half.
# The first synthesis gave 11,341 and the frozen RTL 11,261, against a first estimate of 22,000.
cells = 22600

# The 3% static drop of each rail is shared, 1% inside the partition and 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# Fixed at RTL freeze: 139.536 by 72.36 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10100
