# Tablan-VTLB bank partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 48000

[timing]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[limits]
# 3% per rail, shared out: 2.0% at the top, 1.0% in the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# outline at RTL freeze: 54% utilization on the routed partition gives
# 121.728 x 100.44 um
[[goal]]
figure = "die_area_um2"
max = 12226.4
